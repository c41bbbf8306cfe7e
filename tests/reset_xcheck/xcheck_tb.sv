// Four-state reset check that every control output of ldc_top is known after reset.
module xcheck_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 8.47;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_START_NS = 13.7;       // odd offset against core_clk
  localparam real RESET_START_NS = 0.5;
  localparam real CORE_RESET_NS = 161.0;      // 19 core_clk cycles, just over 160 ns
  localparam real RING_RESET_NS = 160.0;
  localparam real POWER_RING_RESET_NS = 200.0;  // five ring_clk edges for the unreset command stages
  localparam real RING_DRIVE_NS = 3.0;

  // LIMITS
  localparam int READY_LIMIT = 80;            // ring_clk cycles from core reset release
  localparam int RUN_CYCLES = 1500;           // core_clk cycles after each release
  localparam int READ_SPACING = 5;
  localparam int MESSAGE_LIMIT = 20;

  // DESIGN PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [27:0] s_axis_tuser = '0;
  logic [3:0]  s_axis_tvalid = '0;
  logic [3:0]  s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [5:0]  ring_in_addr = '0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [5:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_clk_top = 1'b0;
  logic        scan_clk_lane0 = 1'b0;
  logic        scan_clk_lane1 = 1'b0;
  logic        scan_clk_lane2 = 1'b0;
  logic        scan_clk_lane3 = 1'b0;
  logic [21:0] scan_in = '0;
  logic [21:0] scan_out;
  logic        bist_en = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  ldc_top dut (.*);

  // RUN STATE
  string  fault;
  bit     released;                       // both power-on resets released
  bit     armed;
  bit     ready_must_hold;
  string  phase = "power-on";
  int     errors;
  int     findings[string];               // by output or check
  string  first_error;
  longint core_checks;
  longint ring_checks;
  longint ring_responses;
  longint ring_edges;
  longint core_release_edge;
  int     ring_reset_edges;

  // CLOCKS
  initial forever #(CORE_PERIOD_NS / 2.0 * 1ns) core_clk = ~core_clk;

  initial begin
    #(RING_START_NS * 1ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0 * 1ns);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 * 1ns);
    end
  end

  // FINDINGS
  function automatic void report(string kind, string message);
    string line;
    line = $sformatf("%0.1f ns, %s, %s", $realtime / 1ns, phase, message);
    if (errors == 0) begin
      first_error = line;
    end
    if (errors < MESSAGE_LIMIT) begin
      $display("XCHECK ERROR %s", line);
    end
    errors++;
    if (findings.exists(kind)) begin
      findings[kind]++;
    end else begin
      findings[kind] = 1;
    end
  endfunction

  `define EXPECT_KNOWN(signal) \
    if ($isunknown(signal)) report(`"signal`", $sformatf("%s is %b at a %s edge", `"signal`", signal, edge_name));

  // OUTPUT CHECKS
  function automatic void check_outputs(string edge_name);
    `EXPECT_KNOWN(s_axis_tready)
    `EXPECT_KNOWN(m_axis_tvalid)
    `EXPECT_KNOWN(m_axis_tlast)
    `EXPECT_KNOWN(ring_out_valid)
    `EXPECT_KNOWN(ring_out_ack)
    `EXPECT_KNOWN(bist_done)
    `EXPECT_KNOWN(bist_fail)
    `EXPECT_KNOWN(scan_out)
    if (scan_out !== '0) begin
      report("scan_out", $sformatf("scan_out is %h, not tied low", scan_out));
    end

    if (m_axis_tvalid === 1'b1) begin
      `EXPECT_KNOWN(m_axis_tdata)
    end
    if (ring_out_valid === 1'b1) begin
      `EXPECT_KNOWN(ring_out_write)
      `EXPECT_KNOWN(ring_out_addr)
      `EXPECT_KNOWN(ring_out_data)
    end

    if (ready_must_hold && s_axis_tready !== 4'hf) begin
      report("s_axis_tready held", $sformatf("s_axis_tready is %b during a ring reset alone", s_axis_tready));
    end
  endfunction

  // Judging starts at the first ring_clk edge after the release, and that edge is checked too.
  always @(posedge core_clk) begin
    if (armed) begin
      check_outputs("core_clk");
      core_checks++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges++;
    end
    if (released) begin
      armed = 1'b1;
      check_outputs("ring_clk");
      ring_checks++;
      if (ring_out_valid === 1'b1) begin
        ring_responses++;
      end
    end
  end

  // FOUR-STATE START
  // A run that starts from known values would pass every check without testing anything,
  // so the registered outputs must still be unknown just before the reset falls.
  initial begin
    #(RESET_START_NS / 2.0 * 1ns);
    if (!$isunknown(s_axis_tready) || !$isunknown(m_axis_tvalid) || !$isunknown(ring_out_ack)
        || !$isunknown(bist_done)) begin
      report("four-state start", $sformatf("outputs known before reset (s_axis_tready %b, m_axis_tvalid %b, ring_out_ack %b, bist_done %b)",
                                           s_axis_tready, m_axis_tvalid, ring_out_ack, bist_done));
    end
  end

  // RING READS
  // Reads of every address, owned or not, raise ring_out_valid, so that the response
  // fields are checked too. The data path gets no traffic, and m_axis_tvalid stays low.
  initial begin
    wait (armed);
    forever begin
      for (int address = 0; address < 64; address++) begin
        @(posedge ring_clk);
        #(RING_DRIVE_NS * 1ns);
        ring_in_valid = 1'b1;
        ring_in_write = 1'b0;
        ring_in_addr = 6'(address);
        ring_in_data = 16'hc35a;
        @(posedge ring_clk);
        #(RING_DRIVE_NS * 1ns);
        ring_in_valid = 1'b0;
        repeat (READ_SPACING - 2) @(posedge ring_clk);
      end
    end
  end

  // RESETS
  task automatic pulse_resets(input bit core, input bit ring, input real ring_length_ns = RING_RESET_NS);
    fork
      if (core) begin
        core_rst_n = 1'b0;
        #(CORE_RESET_NS * 1ns);
        core_rst_n = 1'b1;
        core_release_edge = ring_edges;
      end
      // +fault=ring_reset never asserts ring_rst_n, for the run that must fail.
      if (ring && fault != "ring_reset") begin
        ring_rst_n = 1'b0;
        #(ring_length_ns * 1ns);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // The count runs from the release of core_rst_n, also where ring_rst_n rises later.
  task automatic wait_ready();
    int cycles;
    cycles = int'(ring_edges - core_release_edge);
    while (s_axis_tready !== 4'hf && cycles < READY_LIMIT) begin
      @(posedge ring_clk);
      cycles = int'(ring_edges - core_release_edge);
    end
    if (s_axis_tready === 4'hf) begin
      $display("XCHECK %s: s_axis_tready high %0d ring_clk edges after core_rst_n rose", phase, cycles);
    end else begin
      report({phase, " ready"}, $sformatf("s_axis_tready is %b %0d ring_clk edges after core_rst_n rose", s_axis_tready, cycles));
    end
  endtask

  // SEQUENCE
  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      $display("XCHECK fault %s", fault);
    end

    // Power-on reset from an all-X start
    // +fault=short_ring_reset keeps the 160 ns of a later ring reset, which spans only four
    // ring_clk edges and leaves the last command stage unknown at the first edge after it.
    #(RESET_START_NS * 1ns);
    pulse_resets(1'b1, 1'b1, fault == "short_ring_reset" ? RING_RESET_NS : POWER_RING_RESET_NS);
    released = 1'b1;
    $display("XCHECK power-on: ring_rst_n low across %0d ring_clk edges", ring_reset_edges);
    wait_ready();
    repeat (RUN_CYCLES) @(posedge core_clk);

    // Core reset alone, data path at rest
    phase = "core reset";
    @(posedge core_clk);
    #1ns;
    pulse_resets(1'b1, 1'b0);
    wait_ready();
    repeat (RUN_CYCLES) @(posedge core_clk);

    // Ring reset alone, the core runs on
    phase = "ring reset";
    @(posedge ring_clk);
    #(RING_DRIVE_NS * 1ns);
    ready_must_hold = 1'b1;
    pulse_resets(1'b0, 1'b1);
    repeat (RUN_CYCLES) @(posedge core_clk);
    ready_must_hold = 1'b0;

    $display("XCHECK checked %0d core_clk and %0d ring_clk edges, %0d ring responses",
             core_checks, ring_checks, ring_responses);
    if (ring_responses == 0) begin
      report("ring responses", "no ring response was seen");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      foreach (findings[kind]) begin
        $display("XCHECK %s: %0d findings", kind, findings[kind]);
      end
      $error("%0d findings", errors);
      $display("XCHECK FAIL %0d findings, first at %s", errors, first_error);
    end
    $finish;
  end

  `undef EXPECT_KNOWN

endmodule
