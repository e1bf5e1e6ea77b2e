// The kit's integrated clock gate as a black box, for the open prover's
// model of the whole block: formal/ungate_clocks.py replaces each instance
// by the enable that it stands for, so that no latch and no gated clock
// remains in the model
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule
