// Value change dump of the block's ports, for the layout's power test
module workload_ports;

  string path;

  initial begin
    if ($value$plusargs("port_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, malanga_ewa_tb.dut);
    end
  end

endmodule
