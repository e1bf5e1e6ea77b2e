// APB register file of the configuration
//
// Writes take effect at the end of the access phase and mark a change for
// the next configuration load. Read data and the error response are
// registered while the access is selected, so the access phase needs no
// wait state and no path runs from the APB inputs to its outputs. The only
// wait comes after an APB reset, when apb_pready stays low until the
// synchronized reset is released. STATUS reads the synchronized core bits,
// and ones written to it travel to the core as a clear mask with the next
// load.
module ewa_apb_regs
  import ewa_pkg::*;
#(
  parameter int ROWS = 7
) (
  input  logic                   pclk,
  input  logic                   apb_rst_n,
  input  logic                   scan_en,

  // APB, whose address bits 1:0 and unused data bits are ignored
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]             apb_paddr,
  input  logic [31:0]            apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // to the configuration handshake
  output settings_t              register_settings,
  output logic                   register_write,
  output logic [STATUS_BITS-1:0] status_clear,
  input  logic [STATUS_BITS-1:0] status_sync,
  input  logic                   load_busy
);

  // word offsets
  localparam logic [5:0] ADDRESS_SHARPNESS  = 6'h00;
  localparam logic [5:0] ADDRESS_COLUMNS    = 6'h01;
  localparam logic [5:0] ADDRESS_LINES      = 6'h02;
  localparam logic [5:0] ADDRESS_BOX        = 6'h03;
  localparam logic [5:0] ADDRESS_LINE_WORDS = 6'h04;
  localparam logic [5:0] ADDRESS_STATUS     = 6'h05;
  localparam logic [5:0] ADDRESS_LOAD       = 6'h06;

  logic [7:0]  sharpness;
  logic [7:0]  column_first;
  logic [7:0]  column_last;
  logic [10:0] line_first;
  logic [10:0] line_last;
  logic [2:0]  box_rows_m1;
  logic [1:0]  box_words_m1;
  logic [8:0]  line_words;

  logic [5:0]  word_address;
  logic        address_valid;
  logic        access_phase;
  logic        write_access;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_error;
  logic        register_clk;

  assign word_address  = apb_paddr[7:2];
  assign address_valid = (word_address <= ADDRESS_LOAD);
  assign access_phase  = apb_psel && apb_penable;
  assign write_access  = access_phase && apb_pwrite && address_valid;

  // Register writes. The gate also opens in reset, because a simulation
  // that starts in reset sees no falling reset edge and takes the reset
  // values at a clock edge.
  ewa_clock_gate u_register_gate (
    .clk         (pclk),
    .enable      (write_access || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      sharpness    <= 8'h40;
      column_first <= 8'h00;
      column_last  <= 8'hEF;
      line_first   <= 11'h000;
      line_last    <= 11'h11F;
      box_rows_m1  <= 3'(ROWS - 1);
      box_words_m1 <= 2'h2;
      line_words   <= 9'h0F0;
    end else if (write_access) begin
      case (word_address)
        ADDRESS_SHARPNESS: begin
          sharpness <= apb_pwdata[7:0];
        end
        ADDRESS_COLUMNS: begin
          column_first <= apb_pwdata[7:0];
          column_last  <= apb_pwdata[23:16];
        end
        ADDRESS_LINES: begin
          line_first <= apb_pwdata[10:0];
          line_last  <= apb_pwdata[26:16];
        end
        ADDRESS_BOX: begin
          box_rows_m1  <= apb_pwdata[2:0];
          box_words_m1 <= apb_pwdata[9:8];
        end
        ADDRESS_LINE_WORDS: begin
          line_words <= apb_pwdata[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Every write but one to LOAD is a change that needs a load.
  assign register_write = write_access && (word_address != ADDRESS_LOAD);
  assign status_clear   = (write_access && (word_address == ADDRESS_STATUS))
                        ? apb_pwdata[STATUS_BITS-1:0] : '0;

  // The core takes three box words as two, and zero or more than 256 line
  // words as 256.
  always_comb begin
    register_settings.sharpness    = sharpness;
    register_settings.col_first    = column_first;
    register_settings.col_last     = column_last;
    register_settings.line_first   = line_first;
    register_settings.line_last    = line_last;
    register_settings.box_rows_m1  = box_rows_m1;
    register_settings.box_words_m1 = (box_words_m1 == 2'd3) ? 2'd2 : box_words_m1;
    register_settings.line_words   = (line_words == '0 || line_words > 9'd256) ? 9'd256 : line_words;
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (word_address)
      ADDRESS_SHARPNESS: begin
        read_value[7:0] = sharpness;
      end
      ADDRESS_COLUMNS: begin
        read_value[7:0]   = column_first;
        read_value[23:16] = column_last;
      end
      ADDRESS_LINES: begin
        read_value[10:0]  = line_first;
        read_value[26:16] = line_last;
      end
      ADDRESS_BOX: begin
        read_value[2:0] = box_rows_m1;
        read_value[9:8] = box_words_m1;
      end
      ADDRESS_LINE_WORDS: begin
        read_value[8:0] = line_words;
      end
      ADDRESS_STATUS: begin
        read_value[STATUS_BITS-1:0] = status_sync;
      end
      ADDRESS_LOAD: begin
        read_value[0] = load_busy;
      end
      default: begin
      end
    endcase
  end

  // Response, registered at every edge while the access is selected. These
  // flops have no reset: an access that waits out the APB reset must find
  // its response in the first cycle after the release, and the registers
  // hold their reset values while it waits. A write during the reset
  // changes nothing, because the registers and the handshake are held.
  always_ff @(posedge pclk) begin
    read_data  <= (apb_psel && !apb_pwrite) ? read_value : '0;
    read_error <= apb_psel && !address_valid;
  end

  assign apb_prdata  = read_data;
  assign apb_pslverr = read_error;

  // The synchronized reset comes from a register, so apb_pready is one too
  assign apb_pready  = apb_rst_n;

endmodule
