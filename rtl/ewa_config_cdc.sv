// Configuration handshake from pclk into the core, and status back
//
// A four-phase request and acknowledge carries a snapshot of the registers
// into the staged set of the core. The APB side raises the request only
// while it sees the acknowledge low, takes the snapshot at that edge and
// holds it until the request falls. The core copies the snapshot when it
// sees the request and then raises the acknowledge. Status bits are sticky
// in the core and cross to pclk as levels.
module ewa_config_cdc
  import ewa_pkg::*;
#(
  parameter int ROWS = 7
) (
  // scan
  input  logic                   scan_en,

  // APB side
  input  logic                   pclk,
  input  logic                   apb_rst_n,
  input  settings_t              register_settings,
  input  logic                   register_write,
  input  logic [STATUS_BITS-1:0] status_clear,
  output logic [STATUS_BITS-1:0] status_sync,
  output logic                   load_busy,

  // core side
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic [STATUS_BITS-1:0] status_event,
  output settings_t              settings,
  output logic                   config_load,
  output logic                   config_loaded
);

  localparam settings_t SETTINGS_DEFAULT = '{
    sharpness:    8'h40,
    col_first:    8'h00,
    col_last:     8'hEF,
    line_first:   11'h000,
    line_last:    11'h11F,
    box_rows_m1:  3'(ROWS - 1),
    box_words_m1: 2'h2,
    line_words:   9'h0F0
  };

  // APB side
  logic                   change_pending;
  logic [STATUS_BITS-1:0] clear_pending;
  logic                   request;
  logic                   request_start;
  logic                   acknowledge_n_sync;
  logic                   load_wanted_sync;
  settings_t              snapshot_settings;
  logic [STATUS_BITS-1:0] snapshot_clear;
  logic                   snapshot_clk;

  // core side
  logic                   request_sync;
  logic                   acknowledge_n;
  logic                   load_wanted;
  logic                   load;
  logic [STATUS_BITS-1:0] status;
  logic                   settings_clk;

  // The acknowledge crosses inverted, so that the synchronizer's reset
  // value means "not seen low". After an APB reset the request therefore
  // waits until the core has dropped the acknowledge of a cut handshake.
  ewa_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (acknowledge_n),
    .sync_out (acknowledge_n_sync)
  );

  ewa_sync u_load_wanted_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (load_wanted),
    .sync_out (load_wanted_sync)
  );

  ewa_sync #(
    .WIDTH (STATUS_BITS)
  ) u_status_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (status),
    .sync_out (status_sync)
  );

  ewa_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // request
  assign request_start = !request && acknowledge_n_sync && (change_pending || load_wanted_sync);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (request && !acknowledge_n_sync) begin
      request <= 1'b0;
    end
  end

  // An APB reset marks a change, so that the core loads the defaults. A
  // write in the cycle of the snapshot stays pending for the next load.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      change_pending <= 1'b1;
      clear_pending  <= '0;
    end else if (request_start) begin
      change_pending <= register_write;
      clear_pending  <= status_clear;
    end else begin
      change_pending <= change_pending || register_write;
      clear_pending  <= clear_pending | status_clear;
    end
  end

  // The snapshot has no reset. It changes only as the request rises, so a
  // handshake cut by a reset never loads a mix of old and new values.
  ewa_clock_gate u_snapshot_gate (
    .clk         (pclk),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (request_start) begin
      snapshot_settings <= register_settings;
      snapshot_clear    <= clear_pending;
    end
  end

  assign load_busy = change_pending || load_wanted_sync || (request && acknowledge_n_sync);

  // core load
  assign load = request_sync && acknowledge_n;
  assign config_load = load;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_n <= 1'b1;
      load_wanted   <= 1'b1;
      config_loaded <= 1'b0;
    end else if (load) begin
      acknowledge_n <= 1'b0;
      load_wanted   <= 1'b0;
      config_loaded <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_n <= 1'b1;
    end
  end

  // The staged set starts from the register defaults, so that nothing in
  // the core sees an unknown setting before the first load. Its gate also
  // opens in reset, because a simulation that starts in reset sees no
  // falling reset edge and takes the reset values at a clock edge.
  ewa_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settings <= SETTINGS_DEFAULT;
    end else if (load) begin
      settings <= snapshot_settings;
    end
  end

  // Sticky status. An event wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
    end else if (load) begin
      status <= (status & ~snapshot_clear) | status_event;
    end else begin
      status <= status | status_event;
    end
  end

endmodule
