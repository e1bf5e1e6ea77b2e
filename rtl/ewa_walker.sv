// Window state and column walk
//
// The walker owns the window: the write bank, the newest line and the field
// it belongs to. It moves the window on demand only, when the footprint at
// the head of the link needs a newer line, the writer holds that line, and
// no accepted footprint still reads the oldest bank. Each footprint walks in
// a fixed frame of six cycles, luma words in the first three and chroma words
// in the last three, with one dummy column for an empty kind. The bank read
// enables, the shared read address and the column token leave registered, in
// the cycle in which the banks take the address.
module ewa_walker
  import ewa_pkg::*;
#(
  parameter int ROWS = 7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // head of the footprint link
  input  logic                  head_start_of_field,
  input  logic                  need_newer,
  input  logic                  fp_accept,

  // footprints in setup
  input  logic                  pending,
  input  logic                  pending_known,
  input  logic [ROWS:0]         pending_banks,

  // line writer
  input  logic                  line_held,
  input  logic [1:0]            writer_field,
  output logic                  rotate,
  output logic                  drop_lines,

  // window
  output logic signed [12:0]    window_newest,
  output logic [3:0]            write_bank,
  output logic                  field_open,
  output logic                  field_ended,
  output logic                  field_ready,

  // walk of the next footprint
  input  logic                  walk_start,
  input  logic [1:0]            walk_flags,
  input  logic [3:0]            walk_write_bank,
  input  logic                  walk_luma_nonempty,
  input  logic [7:0]            walk_luma_first,
  input  logic [7:0]            walk_luma_last,
  input  logic [ROWS-1:0]       walk_luma_mask,
  input  logic                  walk_chroma_nonempty,
  input  logic [7:0]            walk_chroma_first,
  input  logic [7:0]            walk_chroma_last,
  input  logic [ROWS-1:0]       walk_chroma_mask,
  input  logic [2:0]            walk_chroma_shift,
  input  logic                  walk_chroma_kind,

  // banks
  output logic [ROWS:0]         read_enable,
  output logic [8:0]            read_address,

  // column token
  output logic                  col_valid,
  output logic                  col_first,
  output logic                  col_last,
  output logic                  col_kind,
  output logic                  col_box_empty,
  output logic                  col_chroma_kind,
  output logic                  col_word_parity,
  output logic [2:0]            col_shift,
  output logic [ROWS-1:0]       col_row_mask,
  output logic [3:0]            col_write_bank,
  output logic                  col_pixel_last,
  output logic [1:0]            col_flags
);

  // ------------------------------------------------------------------
  // walk frame
  // ------------------------------------------------------------------
  // phase 0 to 5 issues the columns, phase 6 covers the read of the last one
  logic                 walking;
  logic [2:0]           phase;
  logic [1:0]           flags;
  logic [3:0]           bank;
  logic                 luma_nonempty;
  logic [7:0]           luma_first;
  logic [7:0]           luma_last;
  logic [ROWS-1:0]      luma_mask;
  logic                 chroma_nonempty;
  logic [7:0]           chroma_first;
  logic [7:0]           chroma_last;
  logic [ROWS-1:0]      chroma_mask;
  logic [2:0]           chroma_shift;
  logic                 chroma_kind;
  logic                 walk_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      phase   <= '0;
    end else if (walk_start) begin
      walking <= 1'b1;
      phase   <= 3'd1;
    end else if (walking) begin
      walking <= phase != 3'd6;
      phase   <= phase + 3'd1;
    end
  end

  ewa_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_start),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (walk_start) begin
      flags           <= walk_flags;
      bank            <= walk_write_bank;
      luma_nonempty   <= walk_luma_nonempty;
      luma_first      <= walk_luma_first;
      luma_last       <= walk_luma_last;
      luma_mask       <= walk_luma_mask;
      chroma_nonempty <= walk_chroma_nonempty;
      chroma_first    <= walk_chroma_first;
      chroma_last     <= walk_chroma_last;
      chroma_mask     <= walk_chroma_mask;
      chroma_shift    <= walk_chroma_shift;
      chroma_kind     <= walk_chroma_kind;
    end
  end

  // Phase 0 comes straight from setup, so the first column leaves in the
  // cycle after walk_start.
  logic                 issue;
  logic [2:0]           issue_phase;
  logic [1:0]           issue_flags;
  logic [3:0]           issue_bank;
  logic                 issue_kind;
  logic                 issue_nonempty;
  logic [7:0]           issue_first;
  logic [7:0]           issue_last;
  logic [ROWS-1:0]      issue_mask;
  logic [1:0]           issue_step;
  logic [7:0]           issue_word;
  logic                 issue_valid;

  always_comb begin
    issue       = walk_start || (walking && phase < 3'd6);
    issue_phase = walk_start ? 3'd0 : phase;
    issue_kind  = issue_phase >= 3'd3;
    issue_step  = issue_kind ? 2'(issue_phase - 3'd3) : 2'(issue_phase);
    if (walk_start) begin
      issue_flags    = walk_flags;
      issue_bank     = walk_write_bank;
      issue_nonempty = walk_luma_nonempty;
      issue_first    = walk_luma_first;
      issue_last     = walk_luma_last;
      issue_mask     = walk_luma_mask;
    end else if (issue_kind) begin
      issue_flags    = flags;
      issue_bank     = bank;
      issue_nonempty = chroma_nonempty;
      issue_first    = chroma_first;
      issue_last     = chroma_last;
      issue_mask     = chroma_mask;
    end else begin
      issue_flags    = flags;
      issue_bank     = bank;
      issue_nonempty = luma_nonempty;
      issue_first    = luma_first;
      issue_last     = luma_last;
      issue_mask     = luma_mask;
    end
    issue_word = issue_first + 8'(issue_step);
    if (issue_nonempty) begin
      issue_valid = issue && issue_word <= issue_last && issue_word >= issue_first;
    end else begin
      issue_valid = issue && issue_step == 2'd0;
    end
  end

  function automatic logic [ROWS:0] banks_of(input logic [ROWS-1:0] rows, input logic [3:0] write);
    logic [ROWS:0] result;
    logic [ROWS:0] padded;
    // padded so that no select falls past the lane rows
    padded = {1'b0, rows};
    for (int index = 0; index <= ROWS; index++) begin
      if (index < int'(write)) begin
        result[index] = padded[index];
      end else if (index > int'(write)) begin
        result[index] = padded[index-1];
      end else begin
        result[index] = 1'b0;
      end
    end
    return result;
  endfunction

  // token and read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid   <= 1'b0;
      read_enable <= '0;
    end else begin
      col_valid   <= issue_valid;
      read_enable <= (issue_valid && issue_nonempty) ? banks_of(issue_mask, issue_bank) : '0;
    end
  end

  always_ff @(posedge clk) begin
    read_address    <= {issue_kind, issue_word};
    col_first       <= issue_step == 2'd0;
    col_last        <= !issue_nonempty || issue_word == issue_last;
    col_kind        <= issue_kind;
    col_box_empty   <= !issue_nonempty;
    col_chroma_kind <= walk_start ? walk_chroma_kind : chroma_kind;
    col_word_parity <= issue_word[0];
    col_shift       <= issue_kind ? chroma_shift : 3'd0;
    col_row_mask    <= issue_nonempty ? issue_mask : '0;
    col_write_bank  <= issue_bank;
    col_pixel_last  <= issue_kind && (!issue_nonempty || issue_word == issue_last);
    col_flags       <= issue_flags;
  end

  // banks still to be read by the walk in progress
  logic [ROWS:0]        walking_banks;

  assign walking_banks = walking ? banks_of(luma_mask | chroma_mask, bank) : '0;

  // ------------------------------------------------------------------
  // window
  // ------------------------------------------------------------------
  logic [1:0]           window_field;
  logic [3:0]           oldest_bank;
  logic                 oldest_in_use;
  logic                 field_start;
  logic                 window_clk;

  assign oldest_bank = (write_bank == 4'(ROWS)) ? 4'd0 : write_bank + 4'd1;

  // oldest bank's reads, by a loop so that no index falls past the banks
  logic                 oldest_walking;
  logic                 oldest_pending;

  always_comb begin
    oldest_walking = 1'b0;
    oldest_pending = 1'b0;
    for (int index = 0; index <= ROWS; index++) begin
      if (int'(oldest_bank) == index) begin
        oldest_walking = walking_banks[index];
        oldest_pending = pending_banks[index];
      end
    end
  end

  assign oldest_in_use = oldest_walking || (pending && (!pending_known || oldest_pending));
  assign field_ended = writer_field != window_field;

  // A start-of-field footprint at the head empties the window once every
  // older footprint has finished its reads, and takes the writer's field.
  assign field_start = head_start_of_field && !field_ready && field_ended && !walking && !pending;
  assign rotate = need_newer && line_held && field_open && !field_ended && !oldest_in_use;
  assign drop_lines = head_start_of_field && !field_ready && !field_ended;

  // The window registers change only when a line joins or a field starts.
  // field_ready also falls at every acceptance and stays on the core clock.
  // The gate also opens in reset, because a simulation that starts in reset
  // sees no falling reset edge and takes the reset values at a clock edge.
  ewa_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (field_start || rotate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_newest <= -13'sd1;
      write_bank    <= '0;
      window_field  <= '0;
      field_open    <= 1'b0;
    end else if (field_start) begin
      window_newest <= -13'sd1;
      window_field  <= window_field + 2'd1;
      field_open    <= 1'b1;
    end else if (rotate) begin
      window_newest <= window_newest + 13'sd1;
      write_bank    <= oldest_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_ready <= 1'b0;
    end else if (fp_accept) begin
      field_ready <= 1'b0;
    end else if (field_start) begin
      field_ready <= 1'b1;
    end
  end

endmodule
