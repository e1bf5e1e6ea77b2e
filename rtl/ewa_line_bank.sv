// One line bank: a 512x32 SRAM with its read capture register
module ewa_line_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] sram_dout0;
  logic [31:0] sram_dout1;
  logic        read_pending;
  logic        write_clk;
  logic        read_clk;

  // Each port's clock pins draw the same energy on every edge, selected or
  // not, so a port is clocked only in the cycles in which it is selected.
  // The enables are the registered selects, and each gate opens exactly
  // the edge at which the macro samples its select.
  ewa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ewa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (write_clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (sram_dout0),
    .clk1   (read_clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (sram_dout1)
  );

  // Read data leaves the macro half a cycle after the edge, so it is
  // captured at the next edge by flops placed against its pins. A bank
  // that was not read gives zeros, so no stale word reaches the lanes.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_dout1;
    end else begin
      read_data <= '0;
    end
  end

endmodule
