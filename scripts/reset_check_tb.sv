// Control outputs of a netlist after both resets, in four states
`timescale 1ns/1ps
module reset_check_tb;

  localparam realtime CORE_PERIOD = 12.35;
  localparam realtime APB_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;

  logic        fp_ready;
  logic        ln_ready;
  logic        px_valid;
  logic [19:0] px_data;
  logic [1:0]  px_flags;
  logic [59:0] bypass_out;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  malanga_ewa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fp_valid    (1'b0),
    .fp_ready    (fp_ready),
    .fp_u        (18'd0),
    .fp_v        (18'd0),
    .fp_a        (16'd0),
    .fp_b        (16'd0),
    .fp_c        (16'd0),
    .fp_cr       (1'b0),
    .fp_flags    (2'd0),
    .ln_valid    (1'b0),
    .ln_ready    (ln_ready),
    .ln_data     (32'd0),
    .ln_sof      (1'b0),
    .ln_eol      (1'b0),
    .px_valid    (px_valid),
    .px_ready    (1'b1),
    .px_data     (px_data),
    .px_flags    (px_flags),
    .bypass_in   (60'd0),
    .bypass_out  (bypass_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(APB_PERIOD / 2) pclk = !pclk;

  int errors = 0;
  bit checking = 0;

  // Sampled midway between rising edges, once each reset has acted
  always @(negedge clk) begin
    if (checking && $isunknown({fp_ready, ln_ready, px_valid})) begin
      errors++;
      $error("at %t: fp_ready %b, ln_ready %b, px_valid %b", $realtime, fp_ready, ln_ready, px_valid);
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      errors++;
      $error("at %t: apb_pready %b, apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    repeat (CHECK_CYCLES) @(posedge clk);
    repeat (CHECK_CYCLES) @(posedge pclk);
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d samples with an unknown control output", errors);
    end
    $finish;
  end

endmodule
