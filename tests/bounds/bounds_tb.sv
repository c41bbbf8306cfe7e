// Cycle bounds of the input hold and of the configuration reloads, measured at the top's pins.
module bounds_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 8.47;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_START_NS = 13.7;         // odd offset against core_clk
  localparam real CORE_DRIVE_NS = 1.0;
  localparam real RING_DRIVE_NS = 3.0;
  localparam real RESET_DRIVE_NS = 1.0;         // reset pins move just after a ring_clk edge
  localparam real CORE_RESET_NS = 160.93;       // 160 ns and 19 core_clk cycles
  localparam real RING_RESET_NS = 160.0;
  localparam real POWER_RING_RESET_NS = 200.0;  // five ring_clk edges for the unreset command stages

  // BOUNDS
  localparam int HOLD_LIMIT = 512;              // core_clk cycles
  localparam int RELOAD_LIMIT = 80;             // ring_clk cycles
  localparam int CUT_RELOAD_LIMIT = 152;
  localparam int FULL_RATE = 256;
  localparam real BUSY_LIMIT = 0.5;

  // RUN LIMITS
  localparam int WAIT_LIMIT = 1000;             // ring_clk cycles for any reload to end
  localparam int RING_ATTEMPTS = 300;
  localparam int SETTLE_CYCLES = 24;            // ring_clk cycles of rest between resets
  localparam int MAX_OFFSET = 250;
  localparam int MESSAGE_LIMIT = 20;

  // REGISTER MAP
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] TB_RATE = 6'h02;
  localparam logic [5:0] HW_MARK = 6'h04;
  localparam logic [15:0] READ_FILL = 16'hc35a;
  localparam logic [15:0] NEVER_STALL_MARK = 16'd40;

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

  // RUN SETTINGS
  string check_name = "";
  string rate_condition = "on";
  int    tb_rate = FULL_RATE;
  int    traffic_cycles = 300000;
  int    phases = 4;

  // FINDINGS
  int    errors;
  string first_error;
  string summary;
  int    findings [string];                   // by kind: a figure, the hold, setup or coverage
  string first_finding [string];

  task automatic report(input string kind, input string message);
    string line;
    line = {kind, ": ", message};
    if (errors == 0) first_error = line;
    if (errors < MESSAGE_LIMIT) $display("BOUNDS ERROR %s", line);
    errors++;
    if (!findings.exists(kind)) begin
      findings[kind] = 0;
      first_finding[kind] = message;
    end
    findings[kind]++;
  endtask

  function automatic string at_ns(input realtime moment);
    return $sformatf("%0.1f ns", moment / 1ns);
  endfunction

  function automatic real ring_cycles(input realtime span);
    return span / (RING_PERIOD_NS * 1ns);
  endfunction

  // CLOCKS
  longint ring_edges;

  initial forever begin
    #(CORE_PERIOD_NS / 2.0 * 1ns) core_clk = 1'b1;
    #(CORE_PERIOD_NS / 2.0 * 1ns) core_clk = 1'b0;
  end

  initial begin
    #(RING_START_NS * 1ns);
    forever begin
      ring_clk = 1'b1;
      ring_edges++;
      #(RING_PERIOD_NS / 2.0 * 1ns);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 * 1ns);
    end
  end

  // RING MONITOR
  // A command captured at ring edge t leaves ring_out after edge t + 4, also through a ring
  // reset, so the value at the falling edge after edge n answers the capture at edge n - 4.
  localparam int RING_SLOTS = 16;
  logic       capture_valid [RING_SLOTS];
  logic       capture_write [RING_SLOTS];
  logic [5:0] capture_addr [RING_SLOTS];
  realtime    capture_time [RING_SLOTS];
  longint     checked_from_edge = 1 << 30;
  longint     response_edge = -1;             // capture edge of the last response
  logic       response_ack;
  logic [15:0] response_data;
  longint     probe_from_edge = 1 << 30;      // first capture that a probe counts
  longint     taken_edge;
  realtime    taken_time;

  always @(posedge ring_clk) begin
    capture_valid[ring_edges % RING_SLOTS] = ring_in_valid;
    capture_write[ring_edges % RING_SLOTS] = ring_in_write;
    capture_addr[ring_edges % RING_SLOTS] = ring_in_addr;
    capture_time[ring_edges % RING_SLOTS] = $realtime;
  end

  always @(negedge ring_clk) begin
    longint capture;
    int     slot;
    capture = ring_edges - 4;
    slot = int'(capture % RING_SLOTS);
    if (capture >= checked_from_edge) begin
      if (ring_out_valid !== capture_valid[slot]
          || (capture_valid[slot] && (ring_out_write !== capture_write[slot] || ring_out_addr !== capture_addr[slot]))) begin
        report("ring protocol", $sformatf("ring_out %b/%b/%h at %s does not answer the command %b/%b/%h captured at %s",
                         ring_out_valid, ring_out_write, ring_out_addr, at_ns($realtime), capture_valid[slot],
                         capture_write[slot], capture_addr[slot], at_ns(capture_time[slot])));
      end else if (capture_valid[slot]) begin
        response_edge = capture;
        response_ack = ring_out_ack;
        response_data = ring_out_data;
        if (ring_out_ack === 1'b1 && capture >= probe_from_edge && taken_edge < 0) begin
          taken_edge = capture;
          taken_time = capture_time[slot];
        end
      end
    end
  end

  // RING DRIVER
  task automatic ring_drive(input logic valid, input logic write, input logic [5:0] addr, input logic [15:0] data);
    ring_in_valid = valid;
    ring_in_write = write;
    ring_in_addr = addr;
    ring_in_data = data;
  endtask

  task automatic ring_command(input logic write, input logic [5:0] addr, input logic [15:0] data,
                              output logic ack, output logic [15:0] read_data);
    longint capture;
    @(posedge ring_clk);
    #(RING_DRIVE_NS * 1ns);
    ring_drive(1'b1, write, addr, data);
    capture = ring_edges + 1;
    @(posedge ring_clk);
    #(RING_DRIVE_NS * 1ns);
    ring_drive(1'b0, 1'b0, '0, '0);
    wait (response_edge >= capture);
    ack = response_ack;
    read_data = response_data;
  endtask

  task automatic ring_write(input logic [5:0] addr, input logic [15:0] data);
    logic        ack;
    logic [15:0] value;
    for (int attempt = 0; attempt < RING_ATTEMPTS; attempt++) begin
      ring_command(1'b1, addr, data, ack, value);
      if (ack) begin
        ring_command(1'b0, addr, READ_FILL, ack, value);
        if (!ack || value !== data) report("setup", $sformatf("register %h reads %h after a write of %h", addr, value, data));
        return;
      end
    end
    report("setup", $sformatf("the ring did not take a write of %h to register %h in %0d attempts", data, addr, RING_ATTEMPTS));
  endtask

  // Offers a command at every ring_clk edge from now until the ring takes one or until a
  // reset pin is due to move. A write goes to CTRL with [1:0] = 0, which does nothing.
  task automatic probe_ring(input logic write, input realtime from, input realtime stop, output real cycles);
    taken_edge = -1;
    probe_from_edge = ring_edges + 1;
    forever begin
      @(posedge ring_clk);
      if (taken_edge >= 0 || $realtime + RESET_DRIVE_NS * 1ns >= stop || ring_cycles($realtime - from) > WAIT_LIMIT) break;
      #(RING_DRIVE_NS * 1ns);
      ring_drive(1'b1, write, CTRL, write ? 16'h0000 : READ_FILL);
    end
    #(RESET_DRIVE_NS / 2.0 * 1ns);
    ring_drive(1'b0, 1'b0, '0, '0);
    probe_from_edge = 1 << 30;
    cycles = (taken_edge < 0) ? -1.0 : ring_cycles(taken_time - from);
  endtask

  // INPUT READY
  realtime ready_time;                        // last rise of all four s_axis_tready

  always @(s_axis_tready) begin
    if (s_axis_tready === 4'hf) ready_time = $realtime;
  end

  task automatic wait_ready(input realtime from, output real cycles);
    while (!(s_axis_tready === 4'hf && ready_time >= from) && ring_cycles($realtime - from) < WAIT_LIMIT) @(posedge ring_clk);
    cycles = (s_axis_tready === 4'hf && ready_time >= from) ? ring_cycles(ready_time - from) : -1.0;
  endtask

  // Both sides hold a valid configuration once the inputs are ready and the ring takes a read.
  task automatic wait_steady();
    real cycles;
    realtime start;
    start = $realtime;
    while (s_axis_tready !== 4'hf && ring_cycles($realtime - start) < WAIT_LIMIT) @(posedge ring_clk);
    if (s_axis_tready !== 4'hf) report("setup", $sformatf("s_axis_tready is %b at %s", s_axis_tready, at_ns($realtime)));
    probe_ring(1'b0, start, start + WAIT_LIMIT * RING_PERIOD_NS * 1ns, cycles);
    if (cycles < 0) report("setup", $sformatf("the ring takes no read at %s", at_ns($realtime)));
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
  endtask

  // POWER-ON RESET
  task automatic power_on();
    #(0.5ns);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(POWER_RING_RESET_NS * 1ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    checked_from_edge = ring_edges;
    wait_steady();
  endtask

  // HOLD CHECK
  // Every input offers a sample in every cycle once it has started, and input n starts 32n
  // cycles after input 0, so that the lanes work on different channels and meet at the banks.
  // Segments of eight frames repeat a cycle of four loads: twice about half the channels
  // extreme, then channels 0 to 3, then four random channels. An extreme channel alternates
  // between 0 and 65535 and is coded without compression. The others hold a constant or a
  // slow ramp.
  localparam int FRAME_SAMPLES = 512;
  localparam int SEGMENT_SAMPLES = 8 * FRAME_SAMPLES;
  localparam int INPUT_STAGGER = 32;
  localparam int HISTORY = 1024;
  int unsigned load_state [4];
  logic [31:0] extreme [4];
  int          sample_index [4];
  bit          taken [4];
  bit          traffic_on;
  bit          measuring;
  longint      traffic_cycle;
  longint      sent_words;
  longint      sent_history [HISTORY];

  function automatic int unsigned draw(input int lane);
    load_state[lane] = load_state[lane] * 1664525 + 1013904223;
    return load_state[lane] >> 8;
  endfunction

  function automatic logic [31:0] random_channels(input int lane, input int count);
    logic [31:0] mask;
    mask = '0;
    while ($countones(mask) < count) mask[draw(lane) % 32] = 1'b1;
    return mask;
  endfunction

  function automatic void next_load(input int lane);
    case ((sample_index[lane] / SEGMENT_SAMPLES) % 4)
      0, 1: extreme[lane] = random_channels(lane, 16);
      2: extreme[lane] = 32'h0000_000f;
      default: extreme[lane] = random_channels(lane, 4);
    endcase
  endfunction

  function automatic logic [15:0] sample_value(input int lane, input int index);
    int channel;
    channel = index % 32;
    if (extreme[lane][channel]) return ((index / 32) % 2 == 0) ? 16'h0000 : 16'hffff;
    if (channel % 2 == 1) return 16'h1234 + 16'(lane);
    return 16'h8000 + 16'(index / 32);
  endfunction

  always @(posedge core_clk) begin
    #(CORE_DRIVE_NS * 1ns);
    for (int i = 0; i < 4; i++) begin
      if (taken[i]) begin
        sample_index[i]++;
        if (sample_index[i] % SEGMENT_SAMPLES == 0) next_load(i);
      end
      s_axis_tvalid[i] = traffic_on && traffic_cycle >= INPUT_STAGGER * i;
      s_axis_tdata[16 * i +: 16] = sample_value(i, sample_index[i]);
      s_axis_tuser[7 * i +: 7] = 7'((sample_index[i] % 32) * 4 + i);
    end
  end

  // HOLD MONITOR
  // Sampled at the falling edge, where the values of the next rising edge are settled. A
  // hold is judged by the share of cycles in which m_axis sends a word over the hold and the
  // frame before it. m_axis_tready is high throughout.
  longint hold_start [4];
  realtime hold_time [4];
  longint hold_sent [4];                      // words sent before the hold
  longint window_start [4];
  longint window_sent [4];                    // words sent before the frame ahead of the hold
  int     hold_count;
  int     judged_count;
  int     longest_hold;
  real    longest_hold_busy;
  string  longest_hold_where;
  int     longest_judged;
  real    longest_judged_busy;
  string  longest_judged_where;
  int     long_count;                         // holds over HOLD_LIMIT, judged or not
  real    long_least_busy = 1.0;

  task automatic close_hold(input int lane);
    int  length;
    real hold_busy;
    real window_busy;
    length = int'(traffic_cycle - hold_start[lane]);
    hold_busy = real'(sent_words - hold_sent[lane]) / length;
    window_busy = real'(sent_words - window_sent[lane]) / (traffic_cycle - window_start[lane]);
    hold_count++;
    if (length > HOLD_LIMIT) begin
      long_count++;
      if (window_busy < long_least_busy) long_least_busy = window_busy;
    end
    if (length > longest_hold) begin
      longest_hold = length;
      longest_hold_busy = hold_busy;
      longest_hold_where = $sformatf("input %0d from %s", lane, at_ns(hold_time[lane]));
    end
    if ((tb_rate >= FULL_RATE || rate_condition == "off") && window_busy <= BUSY_LIMIT) begin
      judged_count++;
      if (length > longest_judged) begin
        longest_judged = length;
        longest_judged_busy = window_busy;
        longest_judged_where = $sformatf("input %0d from %s", lane, at_ns(hold_time[lane]));
      end
      if (length > HOLD_LIMIT)
        report("input hold", $sformatf("input %0d held for %0d cycles from %s at TB_RATE %0d, m_axis busy in %0.1f%% of the hold and the frame before it, over %0d",
                         lane, length, at_ns(hold_time[lane]), tb_rate, window_busy * 100.0, HOLD_LIMIT));
    end
  endtask

  always @(negedge core_clk) begin
    for (int i = 0; i < 4; i++) taken[i] = s_axis_tvalid[i] && s_axis_tready[i];
    if (measuring) begin
      sent_history[traffic_cycle % HISTORY] = sent_words;
      for (int i = 0; i < 4; i++) begin
        if (s_axis_tvalid[i] && !s_axis_tready[i] && hold_start[i] < 0) begin
          hold_start[i] = traffic_cycle;
          hold_time[i] = $realtime + CORE_PERIOD_NS / 2.0 * 1ns;
          hold_sent[i] = sent_words;
          window_start[i] = traffic_cycle > FRAME_SAMPLES ? traffic_cycle - FRAME_SAMPLES : 0;
          window_sent[i] = sent_history[window_start[i] % HISTORY];
        end else if (s_axis_tready[i] && hold_start[i] >= 0) begin
          close_hold(i);
          hold_start[i] = -1;
        end
      end
      if (m_axis_tvalid && m_axis_tready) sent_words++;
      traffic_cycle++;
    end
  end

  task automatic run_hold();
    ring_write(HW_MARK, NEVER_STALL_MARK);
    ring_write(TB_RATE, 16'(tb_rate));
    for (int i = 0; i < 4; i++) begin
      load_state[i] = 32'h9e37_79b9 * (i + 1);
      hold_start[i] = -1;
      next_load(i);
    end
    @(posedge core_clk);
    traffic_on = 1'b1;
    measuring = 1'b1;
    wait (traffic_cycle >= traffic_cycles);
    measuring = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (hold_start[i] >= 0) close_hold(i);
    end

    $display("BOUNDS input hold at TB_RATE %0d: %0d cycles, %0d samples on input 0, m_axis busy in %0.1f%% of them",
             tb_rate, traffic_cycles, sample_index[0], 100.0 * sent_words / traffic_cycles);
    $display("BOUNDS input hold: %0d holds, longest %0d cycles with m_axis busy in %0.1f%% of it, %s", hold_count,
             longest_hold, longest_hold_busy * 100.0, longest_hold_where);
    $display("BOUNDS input hold: %0d holds judged, longest %0d cycles with m_axis busy in %0.1f%% of it and the frame before, %s",
             judged_count, longest_judged, longest_judged_busy * 100.0, longest_judged_where);
    $display("BOUNDS input hold: %0d holds over %0d cycles, the least busy with m_axis busy in %0.1f%% of it and the frame before",
             long_count, HOLD_LIMIT, long_least_busy * 100.0);
    summary = $sformatf("TB_RATE %0d: %0d holds, longest %0d cycles (m_axis busy %0.1f%%); %0d judged, longest %0d cycles (busy %0.1f%%, bound %0d)",
                        tb_rate, hold_count, longest_hold, longest_hold_busy * 100.0, judged_count, longest_judged,
                        longest_judged_busy * 100.0, HOLD_LIMIT);
    if (hold_count == 0) report("coverage", "no input was held, so no block store filled");
    else if (judged_count == 0) report("coverage", "no hold met the stated condition, so the hold bound was not checked");
  endtask

  // RELOAD FIGURES
  // Each figure is kept as the largest value over its resets. A bound of 0 marks a figure
  // that is reported but not judged.
  string   figure_names [$];
  int      figure_bound [string];
  int      figure_count [string];
  real     figure_largest [string];
  string   figure_where [string];

  function automatic void add_figure(input string name, input int bound);
    figure_names.push_back(name);
    figure_bound[name] = bound;
    figure_count[name] = 0;
    figure_largest[name] = -1.0;
  endfunction

  task automatic record(input string name, input real cycles, input string what, input string where);
    figure_count[name]++;
    if (cycles < 0) begin
      report(name, $sformatf("%s not within %0d ring_clk cycles, %s", what, WAIT_LIMIT, where));
      cycles = WAIT_LIMIT;
    end
    if (cycles > figure_largest[name]) begin
      figure_largest[name] = cycles;
      figure_where[name] = where;
    end
    if (figure_bound[name] > 0 && cycles > figure_bound[name])
      report(name, $sformatf("%s %0.1f ring_clk cycles after the release, over %0d, %s", what, cycles, figure_bound[name], where));
  endtask

  // RESET PINS
  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic set_reset(input bit ring_side, input logic level);
    if (ring_side) ring_rst_n = level;
    else core_rst_n = level;
  endtask

  function automatic realtime reset_length(input bit ring_side);
    return (ring_side ? RING_RESET_NS : CORE_RESET_NS) * 1ns;
  endfunction

  function automatic string pin_name(input bit ring_side);
    return ring_side ? "ring_rst_n" : "core_rst_n";
  endfunction

  // A reset sequence starts RESET_DRIVE_NS after a ring_clk edge. The edge is chosen so that
  // the reset pin that moves `ahead` later does so in the given part of the core_clk cycle.
  task automatic align_phase(input int phase, input realtime ahead);
    real position;
    do begin
      @(posedge ring_clk);
      position = ($realtime + RESET_DRIVE_NS * 1ns + ahead - CORE_PERIOD_NS / 2.0 * 1ns) / (CORE_PERIOD_NS * 1ns);
      position = position - $floor(position);
    end while (int'($floor(position * phases)) != phase);
    #(RESET_DRIVE_NS * 1ns);
  endtask

  // RELOAD CHECK
  // The first reset of a pair, placed so that the second falls `offset` ring_clk edges after
  // its release in the chosen part of the core_clk cycle.
  task automatic first_reset(input bit ring_side, input int offset, input int phase,
                             output realtime first_rise, output realtime second_fall);
    realtime length;
    length = reset_length(ring_side);
    wait_steady();
    align_phase(phase, length + offset * RING_PERIOD_NS * 1ns);
    set_reset(ring_side, 1'b0);
    #(length);
    set_reset(ring_side, 1'b1);
    first_rise = $realtime;
    second_fall = first_rise - length + (4 + offset) * RING_PERIOD_NS * 1ns;
  endtask

  // One reset, then a second one on the same side that falls `offset` ring_clk edges after
  // the first release. The first release is judged as a lone reset where its reload ended
  // before the second reset, and the second release as a lone reset or a reset in the reload.
  task automatic same_side(input bit ring_side, input logic write, input int offset, input int phase, output bit first_done);
    realtime length;
    realtime first_rise;
    realtime second_fall;
    realtime second_rise;
    real     cycles;
    string   where;
    length = reset_length(ring_side);
    first_reset(ring_side, offset, phase, first_rise, second_fall);
    where = $sformatf("%s released at %s (phase %0d)", pin_name(ring_side), at_ns(first_rise), phase);

    if (ring_side) begin
      probe_ring(1'b0, first_rise, second_fall, cycles);
      first_done = cycles >= 0;
      if (first_done) record("ring reset", cycles, "first read taken", where);
    end else begin
      wait_until(second_fall);
      first_done = s_axis_tready === 4'hf && ready_time > first_rise;
      if (first_done) record("core reset", ring_cycles(ready_time - first_rise), "s_axis_tready high", where);
    end

    wait_until(second_fall);
    set_reset(ring_side, 1'b0);
    #(length);
    set_reset(ring_side, 1'b1);
    second_rise = $realtime;
    where = $sformatf("%s released at %s, %0d ring_clk edges after the release at %s (phase %0d)", pin_name(ring_side),
                      at_ns(second_rise), offset, at_ns(first_rise), phase);
    if (ring_side) begin
      probe_ring(write, second_rise, second_rise + WAIT_LIMIT * RING_PERIOD_NS * 1ns, cycles);
      record(first_done ? "ring reset" : "ring reset in the reload", cycles, write ? "first write taken" : "first read taken", where);
    end else begin
      wait_ready(second_rise, cycles);
      record(first_done ? "core reset" : "core reset in the reload", cycles, "s_axis_tready high", where);
    end
  endtask

  // A core reset and a ring reset that falls `shift` ring_clk cycles after it, both low at one time.
  task automatic overlapping(input int shift, input int phase);
    realtime core_rise;
    realtime ring_rise;
    realtime later;
    real     cycles;
    string   where;
    wait_steady();
    align_phase(phase, shift < 0 ? -shift * RING_PERIOD_NS * 1ns : 0);
    fork
      begin
        if (shift < 0) #(-shift * RING_PERIOD_NS * 1ns);
        core_rst_n = 1'b0;
        #(CORE_RESET_NS * 1ns);
        core_rst_n = 1'b1;
        core_rise = $realtime;
      end
      begin
        if (shift > 0) #(shift * RING_PERIOD_NS * 1ns);
        ring_rst_n = 1'b0;
        #(RING_RESET_NS * 1ns);
        ring_rst_n = 1'b1;
        ring_rise = $realtime;
      end
    join
    later = core_rise > ring_rise ? core_rise : ring_rise;
    where = $sformatf("ring_rst_n released at %s, core_rst_n at %s (phase %0d)", at_ns(ring_rise), at_ns(core_rise), phase);
    probe_ring(1'b1, later, later + WAIT_LIMIT * RING_PERIOD_NS * 1ns, cycles);
    record("overlapping resets", cycles, "first write taken", where);
    wait_ready(later, cycles);
    record("overlapping resets (inputs)", cycles, "s_axis_tready high", where);
  endtask

  // A reset of one side, then one of the other side that falls `offset` ring_clk edges after
  // the first release. The second release is the later one.
  task automatic other_side(input bit ring_first, input int offset, input int phase, output bit first_done);
    realtime first_rise;
    realtime second_fall;
    realtime second_rise;
    real     cycles;
    string   name;
    string   where;
    first_reset(ring_first, offset, phase, first_rise, second_fall);
    if (ring_first) begin
      probe_ring(1'b0, first_rise, second_fall, cycles);
      first_done = cycles >= 0;
    end else begin
      wait_until(second_fall);
      first_done = s_axis_tready === 4'hf && ready_time > first_rise;
    end
    wait_until(second_fall);
    set_reset(!ring_first, 1'b0);
    #(reset_length(!ring_first));
    set_reset(!ring_first, 1'b1);
    second_rise = $realtime;
    where = $sformatf("%s released at %s, %0d ring_clk edges after %s (phase %0d)", pin_name(!ring_first),
                      at_ns(second_rise), offset, pin_name(ring_first), phase);
    if (first_done && ring_first) begin
      wait_ready(second_rise, cycles);
      record("core reset", cycles, "s_axis_tready high", where);
    end else if (first_done) begin
      probe_ring(1'b1, second_rise, second_rise + WAIT_LIMIT * RING_PERIOD_NS * 1ns, cycles);
      record("ring reset", cycles, "first write taken", where);
    end else begin
      name = ring_first ? "core reset in the ring reload" : "ring reset in the core reload";
      probe_ring(1'b1, second_rise, second_rise + WAIT_LIMIT * RING_PERIOD_NS * 1ns, cycles);
      record(name, cycles, "first write taken", where);
      // The first side may finish its own reload while the second reset is still low.
      if (s_axis_tready === 4'hf && ready_time > first_rise && ready_time < second_rise) cycles = 0.0;
      else wait_ready(second_rise, cycles);
      record({name, " (inputs)"}, cycles, "s_axis_tready high", where);
    end
  endtask

  // Every sweep runs until the first reload has ended before the second reset twice in a row.
  task automatic sweep_same_side(input bit ring_side, input logic write, input int phase);
    bit first_done;
    int done_in_row;
    done_in_row = 0;
    for (int offset = 1; offset <= MAX_OFFSET && done_in_row < 2; offset++) begin
      same_side(ring_side, write, offset, phase, first_done);
      done_in_row = first_done ? done_in_row + 1 : 0;
    end
  endtask

  task automatic sweep_other_side(input bit ring_first, input int phase);
    bit first_done;
    int done_in_row;
    done_in_row = 0;
    for (int offset = 1; offset <= MAX_OFFSET && done_in_row < 2; offset++) begin
      other_side(ring_first, offset, phase, first_done);
      done_in_row = first_done ? done_in_row + 1 : 0;
    end
  endtask

  task automatic run_reload();
    add_figure("core reset", RELOAD_LIMIT);
    add_figure("core reset in the reload", CUT_RELOAD_LIMIT);
    add_figure("ring reset", RELOAD_LIMIT);
    add_figure("ring reset in the reload", CUT_RELOAD_LIMIT);
    add_figure("overlapping resets", RELOAD_LIMIT);
    add_figure("overlapping resets (inputs)", RELOAD_LIMIT);
    add_figure("ring reset in the core reload", RELOAD_LIMIT);
    add_figure("ring reset in the core reload (inputs)", RELOAD_LIMIT);
    add_figure("core reset in the ring reload", RELOAD_LIMIT);
    add_figure("core reset in the ring reload (inputs)", RELOAD_LIMIT);

    for (int phase = 0; phase < phases; phase++) begin
      sweep_same_side(1'b0, 1'b0, phase);
      sweep_same_side(1'b1, 1'b0, phase);
      sweep_same_side(1'b1, 1'b1, phase);
      for (int shift = -3; shift <= 4; shift++) overlapping(shift, phase);
      sweep_other_side(1'b0, phase);
      sweep_other_side(1'b1, phase);
    end

    summary = "";
    foreach (figure_names[k]) begin
      string name;
      name = figure_names[k];
      $display("BOUNDS %s: %0d releases, largest %0.1f ring_clk cycles%s, %s", name, figure_count[name],
               figure_largest[name], figure_bound[name] > 0 ? $sformatf(" (bound %0d)", figure_bound[name]) : "",
               figure_where[name]);
      if (figure_bound[name] > 0) begin
        summary = {summary, summary == "" ? "" : ", ", $sformatf("%s %0.1f of %0d", name, figure_largest[name], figure_bound[name])};
        if (figure_count[name] == 0) report("coverage", $sformatf("no release measured for %s", name));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("check=%s", check_name));
    void'($value$plusargs("tb_rate=%d", tb_rate));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("rate_condition=%s", rate_condition));
    $display("BOUNDS check %s", check_name);
    power_on();
    case (check_name)
      "hold": run_hold();
      "reload": run_reload();
      default: report("setup", $sformatf("no check named '%s'", check_name));
    endcase
    $display("BOUNDS SUMMARY %s", summary);
    if (errors == 0) begin
      $display("BOUNDS PASS");
    end else begin
      foreach (findings[kind]) $display("BOUNDS FINDINGS %s: %0d, first: %s", kind, findings[kind], first_finding[kind]);
      $error("%0d findings", errors);
      $display("BOUNDS FAIL %0d findings, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
