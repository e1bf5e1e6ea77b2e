// Behavioural model of the 512x32 two-port SRAM macro, quiet and cycle accurate
`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // The macro gives read data 3 ns after the falling edge and keeps the
  // old data for a short hold time after the rising edge.
  localparam realtime HOLD_NS = 0.5;
  localparam realtime DELAY_NS = 3.0;

  logic [31:0] memory [512];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;
  logic        collision;
  logic [31:0] garbage;

  initial garbage = 32'h5A3C_96E1;

  // input registers
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    collision <= !csb0 && !web0 && !csb1 && addr0 == addr1;
  end

  // outputs are unknown from shortly after the rising edge
  always @(posedge clk0) begin
    #(HOLD_NS) dout0 = 'x;
  end

  always @(posedge clk1) begin
    #(HOLD_NS) dout1 = 'x;
  end

  // write on port 0
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_reg[lane]) begin
          memory[addr0_reg][8 * lane +: 8] = din0_reg[8 * lane +: 8];
        end
      end
    end
  end

  // read on port 0
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(DELAY_NS) memory[addr0_reg];
    end
  end

  // Read on port 1. A read that meets a write to the same word returns
  // garbage, which is X in a four-state simulator and a changing pattern
  // in a two-state one.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (collision) begin
        garbage = {garbage[30:0], garbage[31] ^ garbage[21] ^ garbage[1] ^ garbage[0]};
        dout1 <= #(DELAY_NS) garbage ^ 32'bx;
      end else begin
        dout1 <= #(DELAY_NS) memory[addr1_reg];
      end
    end
  end

endmodule
