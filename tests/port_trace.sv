// Port trace of malanga_ewa in the testbench, one line per rising clock edge
`timescale 1ps/1ps
module port_trace;

  // Every port of the block, in the order of its declaration. The values
  // are taken in the preponed region, before anything moves at the edge,
  // so a line holds what the flops sample and no race decides it.
  localparam string PORT_NAMES = {
    "clk:1 rst_n:1 ",
    "fp_valid:1 fp_ready:1 fp_u:18 fp_v:18 fp_a:16 fp_b:16 fp_c:16 fp_cr:1 fp_flags:2 ",
    "ln_valid:1 ln_ready:1 ln_data:32 ln_sof:1 ln_eol:1 ",
    "px_valid:1 px_ready:1 px_data:20 px_flags:2 ",
    "bypass_in:60 bypass_out:60 ",
    "pclk:1 presetn:1 apb_psel:1 apb_penable:1 apb_pwrite:1 apb_paddr:8 apb_pwdata:32 ",
    "apb_prdata:32 apb_pready:1 apb_pslverr:1 ",
    "scan_en:1 test_mode:1 scan_in:9 scan_out:9"
  };

  wire [369:0] ports = {
    malanga_ewa_tb.dut.clk,
    malanga_ewa_tb.dut.rst_n,
    malanga_ewa_tb.dut.fp_valid,
    malanga_ewa_tb.dut.fp_ready,
    malanga_ewa_tb.dut.fp_u,
    malanga_ewa_tb.dut.fp_v,
    malanga_ewa_tb.dut.fp_a,
    malanga_ewa_tb.dut.fp_b,
    malanga_ewa_tb.dut.fp_c,
    malanga_ewa_tb.dut.fp_cr,
    malanga_ewa_tb.dut.fp_flags,
    malanga_ewa_tb.dut.ln_valid,
    malanga_ewa_tb.dut.ln_ready,
    malanga_ewa_tb.dut.ln_data,
    malanga_ewa_tb.dut.ln_sof,
    malanga_ewa_tb.dut.ln_eol,
    malanga_ewa_tb.dut.px_valid,
    malanga_ewa_tb.dut.px_ready,
    malanga_ewa_tb.dut.px_data,
    malanga_ewa_tb.dut.px_flags,
    malanga_ewa_tb.dut.bypass_in,
    malanga_ewa_tb.dut.bypass_out,
    malanga_ewa_tb.dut.pclk,
    malanga_ewa_tb.dut.presetn,
    malanga_ewa_tb.dut.apb_psel,
    malanga_ewa_tb.dut.apb_penable,
    malanga_ewa_tb.dut.apb_pwrite,
    malanga_ewa_tb.dut.apb_paddr,
    malanga_ewa_tb.dut.apb_pwdata,
    malanga_ewa_tb.dut.apb_prdata,
    malanga_ewa_tb.dut.apb_pready,
    malanga_ewa_tb.dut.apb_pslverr,
    malanga_ewa_tb.dut.scan_en,
    malanga_ewa_tb.dut.test_mode,
    malanga_ewa_tb.dut.scan_in,
    malanga_ewa_tb.dut.scan_out
  };

  clocking core_edge @(posedge malanga_ewa_tb.dut.clk);
    default input #1step;
    input ports;
  endclocking

  clocking apb_edge @(posedge malanga_ewa_tb.dut.pclk);
    default input #1step;
    input ports;
  endclocking

  // output files
  string  trace_prefix;
  int     core_file;
  int     apb_file;
  longint core_edges = 0;
  longint apb_edges = 0;

  initial begin
    if (!$value$plusargs("port_trace=%s", trace_prefix)) begin
      $fatal(1, "port trace: no +port_trace=PREFIX given");
    end
    core_file = $fopen({trace_prefix, ".clk"}, "w");
    apb_file = $fopen({trace_prefix, ".pclk"}, "w");
    if (core_file == 0 || apb_file == 0) begin
      $fatal(1, "port trace: cannot write %s.clk and %s.pclk", trace_prefix, trace_prefix);
    end
    $fdisplay(core_file, "ports %s", PORT_NAMES);
    $fdisplay(apb_file, "ports %s", PORT_NAMES);
  end

  // edge number, time in ps, port values
  always @(core_edge) begin
    core_edges++;
    $fdisplay(core_file, "%0d %0d %b", core_edges, $time, core_edge.ports);
  end

  always @(apb_edge) begin
    apb_edges++;
    $fdisplay(apb_file, "%0d %0d %b", apb_edges, $time, apb_edge.ports);
  end

  // The closing line gives the edge counts, with the testbench's own count
  // of core edges, so a cut or short trace can be told from a whole one.
  final begin
    $fdisplay(core_file, "end %0d %0d bench %0d", core_edges, $time, malanga_ewa_tb.edge_count);
    $fdisplay(apb_file, "end %0d %0d", apb_edges, $time);
    $fclose(core_file);
    $fclose(apb_file);
  end

endmodule
