// The whole block, started from reset, for the open prover
//
// The resets are held low in the first cycle and free after it; every other
// input is free from the start.
module malanga_ewa_from_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fp_valid,
  output logic        fp_ready,
  input  logic [17:0] fp_u,
  input  logic [17:0] fp_v,
  input  logic [15:0] fp_a,
  input  logic [15:0] fp_b,
  input  logic [15:0] fp_c,
  input  logic        fp_cr,
  input  logic [1:0]  fp_flags,
  input  logic        ln_valid,
  output logic        ln_ready,
  input  logic [31:0] ln_data,
  input  logic        ln_sof,
  input  logic        ln_eol,
  output logic        px_valid,
  input  logic        px_ready,
  output logic [19:0] px_data,
  output logic [1:0]  px_flags,
  input  logic [59:0] bypass_in,
  output logic [59:0] bypass_out,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  malanga_ewa u_block (
    .rst_n   (rst_n && started),
    .presetn (presetn && started),
    .*
  );

endmodule
