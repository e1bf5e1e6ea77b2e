// Behaviour of the kit's integrated clock gate, for the open prover
//
// The enable, or the test enable, is taken while CLK is low and held while
// it is high; the gated clock is CLK while the held enable is high. The
// prover reads this in place of the cell, which has no synthesizable view.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_held;

endmodule
