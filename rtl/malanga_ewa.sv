// Malanga-EWA elliptical weighted-average prefilter
module malanga_ewa #(
  parameter int ROWS = 8
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // footprint link, north
  input  logic        fp_valid,
  output logic        fp_ready,
  input  logic [17:0] fp_u,
  input  logic [17:0] fp_v,
  input  logic [15:0] fp_a,
  input  logic [15:0] fp_b,
  input  logic [15:0] fp_c,
  input  logic        fp_cr,
  input  logic [1:0]  fp_flags,

  // line link, west
  input  logic        ln_valid,
  output logic        ln_ready,
  input  logic [31:0] ln_data,
  input  logic        ln_sof,
  input  logic        ln_eol,

  // pixel link, east
  output logic        px_valid,
  input  logic        px_ready,
  output logic [19:0] px_data,
  output logic [1:0]  px_flags,

  // fill-and-key bypass, west to east
  input  logic [59:0] bypass_in,
  output logic [59:0] bypass_out,

  // APB, south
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

  // test, south
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Scan chains are stitched after placement; until then the outputs are tied.
  assign scan_out = '0;

endmodule
