// Switching activity of every net in the design under test, for power

module activity_dump;
  string file;

  initial begin
    if (!$value$plusargs("activity=%s", file)) begin
      file = "activity.saif";
    end
    $dumpfile(file);
    $dumpvars(2, malanga_ewa_tb.dut);
  end
endmodule

bind malanga_ewa_tb activity_dump activity_dump ();
