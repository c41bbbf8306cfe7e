// Dumps the nets of the top and of each lane for the whole testbench run.
module activity_dump;
  string vcd;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd))
      $fatal(1, "activity_dump: +vcd is needed");
    $dumpfile(vcd);
    $dumpvars(1, ldc_tb.dut);
    $dumpvars(1, ldc_tb.dut.u_lane0);
    $dumpvars(1, ldc_tb.dut.u_lane1);
    $dumpvars(1, ldc_tb.dut.u_lane2);
    $dumpvars(1, ldc_tb.dut.u_lane3);
  end
endmodule
