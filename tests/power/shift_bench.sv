// Scan shift of the whole design with random data on every chain.
module shift_bench;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 20ns;

  int fill_cycles, window_cycles;
  string vcd;

  logic scan_clk_top = 1'b0;
  logic [3:0] scan_clk_lane = '0;
  logic [21:0] scan_in = '0;
  logic resets_n = 1'b1;

  ldc_top dut (
    .core_clk(1'b0), .core_rst_n(resets_n), .ring_clk(1'b0), .ring_rst_n(resets_n),
    .s_axis_tdata('0), .s_axis_tuser('0), .s_axis_tvalid('0), .s_axis_tready(),
    .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tready(1'b0), .m_axis_tlast(),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_addr('0), .ring_in_data('0),
    .ring_out_valid(), .ring_out_write(), .ring_out_ack(), .ring_out_addr(), .ring_out_data(),
    .test_mode(1'b1), .scan_en(1'b1),
    .scan_clk_top(scan_clk_top), .scan_clk_lane0(scan_clk_lane[0]), .scan_clk_lane1(scan_clk_lane[1]),
    .scan_clk_lane2(scan_clk_lane[2]), .scan_clk_lane3(scan_clk_lane[3]),
    .scan_in(scan_in), .scan_out(),
    .bist_en(1'b0), .bist_done(), .bist_fail()
  );

  // SCAN CLOCKS AND DATA
  // Group g (the top, then lanes 0 to 3) rises at 4g ns of each period, and its scan
  // inputs change 2 ns after its own edge.
  task automatic shift_group(int group);
    #(100ns + group * 4ns);
    forever begin
      if (group == 0) scan_clk_top = 1'b1;
      else scan_clk_lane[group - 1] = 1'b1;
      #2ns;
      if (group == 0) scan_in[21:16] = $urandom;
      else scan_in[4 * (group - 1) +: 4] = $urandom;
      #(PERIOD / 2 - 2ns);
      if (group == 0) scan_clk_top = 1'b0;
      else scan_clk_lane[group - 1] = 1'b0;
      #(PERIOD / 2);
    end
  endtask

  initial fork
    shift_group(0);
    shift_group(1);
    shift_group(2);
    shift_group(3);
    shift_group(4);
  join_none

  // RUN
  // Under test_mode the reset pins reach the registers directly, so a pulse before the
  // first edge clears them. The chains are then filled with random data before the window.
  initial begin
    if (!$value$plusargs("fill_cycles=%d", fill_cycles) || !$value$plusargs("window_cycles=%d", window_cycles)
        || !$value$plusargs("vcd=%s", vcd))
      $fatal(1, "shift_bench: +fill_cycles, +window_cycles and +vcd are needed");
    #10ns resets_n = 1'b0;
    #40ns resets_n = 1'b1;
    #(50ns + fill_cycles * PERIOD);
    $display("SHIFT window_start_ns %0.1f", $realtime);
    $dumpfile(vcd);
    $dumpvars(1, dut);
    $dumpvars(1, dut.u_lane0);
    $dumpvars(1, dut.u_lane1);
    $dumpvars(1, dut.u_lane2);
    $dumpvars(1, dut.u_lane3);
    #(window_cycles * PERIOD);
    $dumpflush;
    $display("SHIFT window_end_ns %0.1f", $realtime);
    $display("SHIFT PASS");
    $finish;
  end
endmodule
