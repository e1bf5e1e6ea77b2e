// Behavioural model of the 512x32 two-port SRAM macro, quiet and cycle accurate,
// with the read check of the line banks
`timescale 1ns/1ps

// Read check of the line banks. The specification's rules of the read ports
// (the table "Where requests meet"): the write bank is never read, and a
// window bank that a footprint does not need is not read for it. The
// testbench switches the check on (start), tells it each line start that it
// transfers on the line link and the lines of each footprint that it
// transfers on the footprint link (need), and compares the reads of each
// line with the reads that the reference model expects. Each macro reports
// its port-0 writes at address 0, where every line starts, and its port-1
// reads; a macro is known by its own instance path alone, so nothing names
// an instance inside the design. Writes and reads count from the release of
// rst_n, so that a netlist's random start state before the reset counts
// for nothing.
// Other simulations that use the model never start the check, and it then
// only returns.
package sram_read_check;

  bit      enabled = 1'b0;
  bit      counting = 1'b0;
  realtime period_ns = 0.0;
  // link time of each line start, by line number
  realtime start_time [$];
  // line last started in each macro, by instance path
  int      bank_line [string];
  bit      needed [int];
  int      luma_reads [int];
  int      chroma_reads [int];
  int      total_reads [2];
  // failures, for the testbench to report
  string   messages [$];

  function automatic void start(input realtime period);
    enabled = 1'b1;
    counting = 1'b0;
    period_ns = period;
    start_time.delete();
    bank_line.delete();
    needed.delete();
    luma_reads.delete();
    chroma_reads.delete();
    total_reads[0] = 0;
    total_reads[1] = 0;
    messages.delete();
  endfunction

  // the testbench transferred the first word of the next line at this time
  function automatic void line_start(input realtime now);
    if (enabled) begin
      start_time.push_back(now);
    end
  endfunction

  // an accepted footprint may read lines first to last
  function automatic void need(input int first, input int last);
    if (enabled) begin
      for (int line = first; line <= last; line++) begin
        needed[line] = 1'b1;
      end
    end
  endfunction

  // A write at address 0 starts a line in the bank. The macro takes it one
  // clock after the link transfer of its first word, so the line is the
  // last one whose first word was transferred half a clock or more before.
  function automatic void line_write(input string bank, input realtime now);
    int line;
    if (!enabled || !counting) begin
      return;
    end
    line = -1;
    for (int index = start_time.size() - 1; index >= 0; index--) begin
      if (start_time[index] <= now - period_ns / 2) begin
        line = index;
        break;
      end
    end
    if (line < 0) begin
      messages.push_back($sformatf("read check: %s starts a line at %0.2f ns before any line start was transferred",
                                   bank, now));
      return;
    end
    bank_line[bank] = line;
  endfunction

  // A port-1 read; address bit 8 selects the chroma half of the line.
  function automatic void bank_read(input string bank, input bit chroma, input realtime now);
    int line;
    if (!enabled || !counting) begin
      return;
    end
    total_reads[chroma]++;
    if (!bank_line.exists(bank)) begin
      messages.push_back($sformatf("read check: %s read at %0.2f ns before any line was written to it",
                                   bank, now));
      return;
    end
    line = bank_line[bank];
    if (chroma) begin
      chroma_reads[line] = chroma_reads.exists(line) ? chroma_reads[line] + 1 : 1;
    end else begin
      luma_reads[line] = luma_reads.exists(line) ? luma_reads[line] + 1 : 1;
    end
    if (!needed.exists(line)) begin
      messages.push_back($sformatf("read check: %s read at %0.2f ns while it receives line %0d, which no accepted footprint needs",
                                   bank, now, line));
    end
  endfunction

  function automatic int reads_of(input bit chroma, input int line);
    if (chroma) begin
      return chroma_reads.exists(line) ? chroma_reads[line] : 0;
    end
    return luma_reads.exists(line) ? luma_reads[line] : 0;
  endfunction

endpackage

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

  // read check: line starts on port 0, at the edge that takes them, and
  // reads on port 1, half a clock later
  always @(posedge clk0) begin
    if (sram_read_check::enabled && !csb0 && !web0 && addr0 == 9'd0) begin
      sram_read_check::line_write($sformatf("%m"), $realtime);
    end
  end

  always @(negedge clk1) begin
    if (sram_read_check::enabled && !csb1_reg) begin
      sram_read_check::bank_read($sformatf("%m"), addr1_reg[8], $realtime);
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
