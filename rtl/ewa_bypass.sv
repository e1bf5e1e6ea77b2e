// Fill-and-key bypass, two register stages, no reset
module ewa_bypass #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bypass_in,
  output logic [WIDTH-1:0] bypass_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // The bus keeps flowing through a core reset, so these flops have none.
  always_ff @(posedge clk) begin
    stage1 <= bypass_in;
    stage2 <= stage1;
  end

  assign bypass_out = stage2;

endmodule
