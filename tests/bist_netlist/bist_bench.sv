// March BIST of all 20 macros on the routed netlists of the top and the lanes.
/* verilator lint_off ZERODLY */
module bist_bench;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 20;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime RING_DRIVE = 3ns;
  localparam int STATUS_DELAY = 30;           // ring cycles for a status snapshot
  localparam int RING_ATTEMPTS = 300;
  localparam longint RUN_LIMIT = 100000;      // core cycles from bist_en to bist_done
  localparam longint WATCHDOG = 200000;       // core cycles for the whole run
  localparam int STUCK_BIT = 3;               // B_DOUT bit forced on the broken macro
  localparam logic [5:0] BIST_STATUS = 6'h10;
  localparam logic [5:0] BIST_RESULT_LO = 6'h11;
  localparam logic [5:0] BIST_RESULT_HI = 6'h12;

  real core_period_ns = 8.47;
  int  stuck_macro = -1;
  int  stuck_value = 1;
  int  expect_macro;                          // the macro that must fail, -1 for none

  // DESIGN PORTS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        resets_n = 1'b1;
  logic [3:0]  s_axis_tready;
  logic        ring_in_valid = 1'b0;
  logic [5:0]  ring_in_addr = '0;
  logic        ring_out_valid, ring_out_write, ring_out_ack;
  logic [5:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic        bist_en = 1'b0;
  logic        bist_done, bist_fail;

  ldc_top dut (
    .core_clk(core_clk), .core_rst_n(resets_n), .ring_clk(ring_clk), .ring_rst_n(resets_n),
    .s_axis_tdata('0), .s_axis_tuser('0), .s_axis_tvalid('0), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tready(1'b1), .m_axis_tlast(),
    .ring_in_valid(ring_in_valid), .ring_in_write(1'b0), .ring_in_addr(ring_in_addr), .ring_in_data(16'hC35A),
    .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write), .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .test_mode(1'b0), .scan_en(1'b0),
    .scan_clk_top(1'b0), .scan_clk_lane0(1'b0), .scan_clk_lane1(1'b0), .scan_clk_lane2(1'b0), .scan_clk_lane3(1'b0),
    .scan_in('0), .scan_out(),
    .bist_en(bist_en), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  // CLOCKS
  initial forever begin
    #(core_period_ns * 0.5 * 1ns) core_clk = 1'b1;
    #(core_period_ns * 0.5 * 1ns) core_clk = 1'b0;
  end

  initial begin
    #13.7ns;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  longint cycle = 0;
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG) stop($sformatf("watchdog: the run passed %0d core cycles", WATCHDOG));
  end

  // MACROS
  // Macro 3n, 3n+1 and 3n+2 are lane n's even store, odd store and context macro, and
  // macro 12+b is bank b.
  function automatic string macro_name(int macro);
    if (macro >= 12) return $sformatf("bank %0d", macro - 12);
    case (macro % 3)
      0: return $sformatf("u_lane%0d even store", macro / 3);
      1: return $sformatf("u_lane%0d odd store", macro / 3);
      default: return $sformatf("u_lane%0d context", macro / 3);
    endcase
  endfunction

  // Each wrapper's sticky fail flop, read beside the result registers. The data-path reset
  // at the end of the run clears these flops, so the bench keeps every bit seen high.
  logic [MACROS-1:0] sticky;
  assign sticky = {
    dut.\u_store.u_bank7.u_sram.u_ctrl.bist_fail , dut.\u_store.u_bank6.u_sram.u_ctrl.bist_fail ,
    dut.\u_store.u_bank5.u_sram.u_ctrl.bist_fail , dut.\u_store.u_bank4.u_sram.u_ctrl.bist_fail ,
    dut.\u_store.u_bank3.u_sram.u_ctrl.bist_fail , dut.\u_store.u_bank2.u_sram.u_ctrl.bist_fail ,
    dut.\u_store.u_bank1.u_sram.u_ctrl.bist_fail , dut.\u_store.u_bank0.u_sram.u_ctrl.bist_fail ,
    dut.u_lane3.bist_fail, dut.u_lane2.bist_fail, dut.u_lane1.bist_fail, dut.u_lane0.bist_fail};

  logic [MACROS-1:0] sticky_seen = '0;
  bit march = 1'b0;
  always @(posedge core_clk)
    if (march)
      for (int macro = 0; macro < MACROS; macro++)
        if (sticky[macro] === 1'b1) sticky_seen[macro] = 1'b1;

  // STUCK DATA-OUT BIT
  // The force goes on the model's read port B, which the first March pass reads.
  task automatic break_macro(int macro);
    case (macro)
      0:  force dut.u_lane0.\u_store_even.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      1:  force dut.u_lane0.\u_store_odd.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      2:  force dut.u_lane0.\u_context.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      3:  force dut.u_lane1.\u_store_even.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      4:  force dut.u_lane1.\u_store_odd.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      5:  force dut.u_lane1.\u_context.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      6:  force dut.u_lane2.\u_store_even.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      7:  force dut.u_lane2.\u_store_odd.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      8:  force dut.u_lane2.\u_context.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      9:  force dut.u_lane3.\u_store_even.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      10: force dut.u_lane3.\u_store_odd.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      11: force dut.u_lane3.\u_context.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      12: force dut.\u_store.u_bank0.u_sram.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      13: force dut.\u_store.u_bank1.u_sram.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      14: force dut.\u_store.u_bank2.u_sram.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      15: force dut.\u_store.u_bank3.u_sram.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      16: force dut.\u_store.u_bank4.u_sram.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      17: force dut.\u_store.u_bank5.u_sram.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      18: force dut.\u_store.u_bank6.u_sram.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      19: force dut.\u_store.u_bank7.u_sram.u_macro .B_DOUT[STUCK_BIT] = stuck_value[0];
      default: stop($sformatf("+stuck_macro=%0d is not a macro", macro));
    endcase
  endtask

  task automatic stop(string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("BIST BENCH FAIL");
    $fatal(1, "bist_bench stopped");
  endtask

  // RING READ
  // A command captured at ring edge t leaves the ring after edge t + 4. A read that no
  // node takes (ack 0) is sent again.
  task automatic ring_read(input logic [5:0] addr, output logic [15:0] value);
    for (int attempt = 0; attempt < RING_ATTEMPTS; attempt++) begin
      @(posedge ring_clk);
      #(RING_DRIVE);
      ring_in_valid = 1'b1;
      ring_in_addr = addr;
      @(posedge ring_clk);
      #(RING_DRIVE);
      ring_in_valid = 1'b0;
      repeat (4) @(posedge ring_clk);
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b1 || ring_out_write !== 1'b0 || ring_out_addr !== addr)
        stop($sformatf("no ring response to the read of %h", addr));
      if (ring_out_ack === 1'b1) begin
        value = ring_out_data;
        return;
      end
    end
    stop($sformatf("the read of %h was not acknowledged after %0d attempts", addr, RING_ATTEMPTS));
  endtask

  // RUN
  initial begin
    longint start, finish;
    logic [15:0] status, result_low, result_high;
    logic [MACROS-1:0] result, expected;
    int errors;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    expect_macro = stuck_macro;
    void'($value$plusargs("expect_macro=%d", expect_macro));
    if (expect_macro >= MACROS) stop($sformatf("+expect_macro=%0d is not a macro", expect_macro));
    expected = '0;
    if (expect_macro >= 0) expected[expect_macro] = 1'b1;
    if (stuck_macro >= 0) begin
      break_macro(stuck_macro);
      $display("bist_bench: B_DOUT[%0d] of macro %0d (%s) held at %0d", STUCK_BIT, stuck_macro, macro_name(stuck_macro),
               stuck_value[0]);
    end

    #0.5ns resets_n = 1'b0;
    #400ns resets_n = 1'b1;
    wait (s_axis_tready === 4'b1111);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) stop($sformatf("bist_done %b, bist_fail %b after reset", bist_done, bist_fail));

    // MARCH
    // bist_en rises and bist_done is sampled at falling edges, so the duration counts the
    // rising edges from the first that sees bist_en high to the one that raises bist_done.
    @(negedge core_clk);
    bist_en = 1'b1;
    start = cycle;
    march = 1'b1;
    while (bist_done !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > RUN_LIMIT) stop($sformatf("bist_done did not rise within %0d cycles", RUN_LIMIT));
    end
    finish = cycle;
    march = 1'b0;
    bist_en = 1'b0;
    $display("BIST duration %0d core cycles (%0.1f us at %0.2f ns), bist_done at %0.1f ns, bist_fail %b",
             finish - start, (finish - start) * core_period_ns / 1000.0, core_period_ns, $realtime, bist_fail);

    // RESULTS
    repeat (STATUS_DELAY) @(posedge ring_clk);
    ring_read(BIST_STATUS, status);
    ring_read(BIST_RESULT_LO, result_low);
    ring_read(BIST_RESULT_HI, result_high);
    result = {result_high[3:0], result_low};
    $display("BIST_STATUS %h (done %b, fail %b, running %b), BIST_RESULT_HI %h, BIST_RESULT_LO %h",
             status, status[0], status[1], status[2], result_high, result_low);
    errors = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("BIST macro %2d (%s): result bit %b, wrapper fail flop seen high %b, %s", macro, macro_name(macro),
               result[macro], sticky_seen[macro], result[macro] ? "FAIL" : "pass");
      if (result[macro] !== expected[macro] || sticky_seen[macro] !== expected[macro]) errors++;
    end
    if (status[2:0] !== {1'b0, |expected, 1'b1}) errors++;
    if (bist_fail !== |expected || bist_done !== 1'b1) errors++;
    if (status[15:3] !== '0 || result_high[15:4] !== '0) errors++;
    if (errors > 0) begin
      $display("ERROR: result bits %b, bist_fail %b, expected %b", result, bist_fail, expected);
      $display("BIST BENCH FAIL");
      $fatal(1, "bist_bench: unexpected result");
    end
    if (expect_macro >= 0)
      $display("BIST BENCH PASS: exactly macro %0d (%s) failed, and bist_fail is high", expect_macro, macro_name(expect_macro));
    else
      $display("BIST BENCH PASS: all %0d macros pass, bist_fail low", MACROS);
    $finish;
  end
endmodule
