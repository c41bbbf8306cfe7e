// Steady full load: random full-range samples on every input and the output always ready.
/* verilator lint_off ZERODLY */
module fullload_bench;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUTS = 4;
  localparam int LANE_CHANNELS = 32;
  localparam int FRAME_SAMPLES = 512;
  localparam int PACKET_WORDS = 16;
  localparam int MAX_FRAMES = 64;
  localparam realtime RING_PERIOD = 40ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam realtime SAMPLE_LEAD = 0.5ns;
  localparam int STALL_LIMIT = 20000;         // core cycles without any transfer
  localparam int FRAME_LIMIT = 8192;          // core cycles a frame may take before the run is stopped

  real core_period_ns = 8.47;
  int  warmup_frames, window_frames;
  string vcd;
  real steady_percent = 2.0;                  // largest deviation of a window frame from the window's mean

  // DESIGN PORTS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        resets_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [27:0] s_axis_tuser = '0;
  logic [3:0]  s_axis_tvalid = '0;
  logic [3:0]  s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        bist_done, bist_fail;

  ldc_top dut (
    .core_clk(core_clk), .core_rst_n(resets_n), .ring_clk(ring_clk), .ring_rst_n(resets_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b1), .m_axis_tlast(m_axis_tlast),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_addr('0), .ring_in_data('0),
    .ring_out_valid(), .ring_out_write(), .ring_out_ack(), .ring_out_addr(), .ring_out_data(),
    .test_mode(1'b0), .scan_en(1'b0),
    .scan_clk_top(1'b0), .scan_clk_lane0(1'b0), .scan_clk_lane1(1'b0), .scan_clk_lane2(1'b0), .scan_clk_lane3(1'b0),
    .scan_in('0), .scan_out(),
    .bist_en(1'b0), .bist_done(bist_done), .bist_fail(bist_fail)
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

  // RANDOM SAMPLES
  // One xorshift stream per input, so that every lane gets its own full-range noise.
  logic [31:0] random_state [INPUTS];

  function automatic logic [15:0] next_sample(int input_index);
    logic [31:0] state;
    state = random_state[input_index];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[input_index] = state;
    return state[23:8];
  endfunction

  // COUNTERS
  longint cycle = 0;
  longint last_progress = 0;
  int     taken [INPUTS];
  longint words_out = 0;
  int     packet_word = 0;
  bit     running = 1'b0;
  bit     transferred [INPUTS];

  longint frame_cycle [MAX_FRAMES + 1];
  realtime frame_time [MAX_FRAMES + 1];
  longint frame_words [MAX_FRAMES + 1];
  int     frame_taken [MAX_FRAMES + 1][INPUTS];
  int     frames_seen = 0;

  task automatic stop(string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $fatal(1, "fullload_bench stopped");
  endtask

  // Input 0's frame boundaries mark the window. Each is the edge at which it takes the
  // first sample of a frame.
  task automatic mark_frame();
    frame_cycle[frames_seen] = cycle;
    frame_time[frames_seen] = $realtime + SAMPLE_LEAD;
    frame_words[frames_seen] = words_out;
    for (int i = 0; i < INPUTS; i++) frame_taken[frames_seen][i] = taken[i];
    frames_seen++;
  endtask

  // CORE CYCLE
  // Ports are sampled just before each edge and driven just after it.
  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    for (int i = 0; i < INPUTS; i++) begin
      if (!running) begin
        s_axis_tvalid[i] = 1'b0;
      end else if (!s_axis_tvalid[i] || transferred[i]) begin
        s_axis_tvalid[i] = 1'b1;
        s_axis_tdata[16 * i +: 16] = next_sample(i);
        s_axis_tuser[7 * i +: 7] = 7'(4 * (taken[i] % LANE_CHANNELS) + i);
      end
    end
    #(core_period_ns * 1ns - DRIVE_DELAY - SAMPLE_LEAD);
    cycle++;
    if (cycle > longint'(warmup_frames + window_frames + 2) * FRAME_LIMIT)
      stop($sformatf("watchdog: %0d core cycles and only %0d frame boundaries", cycle, frames_seen));
    if (running) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) stop($sformatf("s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      for (int i = 0; i < INPUTS; i++) begin
        transferred[i] = s_axis_tvalid[i] && s_axis_tready[i];
        if (transferred[i]) begin
          if (i == 0 && taken[0] % FRAME_SAMPLES == 0 && frames_seen <= MAX_FRAMES) mark_frame();
          taken[i]++;
          last_progress = cycle;
        end
      end
      if (m_axis_tvalid) begin
        if (m_axis_tlast !== (packet_word == PACKET_WORDS - 1)) stop($sformatf("m_axis_tlast is %b on word %0d", m_axis_tlast, packet_word));
        if ($isunknown(m_axis_tdata)) stop("unknown m_axis_tdata");
        packet_word = (packet_word + 1) % PACKET_WORDS;
        words_out++;
        last_progress = cycle;
      end
      if (cycle - last_progress > STALL_LIMIT) stop($sformatf("no transfer for %0d cycles", STALL_LIMIT));
    end
  end

  // RUN
  initial begin
    int last_frame;
    real mean, cycles, worst;
    int  verdicts;
    if (!$value$plusargs("warmup_frames=%d", warmup_frames) || !$value$plusargs("window_frames=%d", window_frames))
      stop("+warmup_frames and +window_frames are needed");
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("steady_percent=%f", steady_percent));
    if (warmup_frames < 1 || window_frames < 1 || warmup_frames + window_frames > MAX_FRAMES)
      stop($sformatf("%0d warm-up and %0d window frames do not fit", warmup_frames, window_frames));
    for (int i = 0; i < INPUTS; i++) begin
      random_state[i] = 32'h2545_F491 ^ (32'(i + 1) * 32'h9E37_79B9);
      taken[i] = 0;
      transferred[i] = 1'b0;
    end
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(1, dut);
      $dumpvars(1, dut.u_lane0);
      $dumpvars(1, dut.u_lane1);
      $dumpvars(1, dut.u_lane2);
      $dumpvars(1, dut.u_lane3);
    end

    // Both resets together; with neither side valid the ring takes its reset values and
    // the core loads them, so every channel is enabled and the bucket gives a word a cycle.
    #0.5ns resets_n = 1'b0;
    #400ns resets_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait (s_axis_tready === 4'b1111);
    @(posedge core_clk);
    running = 1'b1;
    $display("fullload_bench: inputs start at %0.1f ns, core period %0.3f ns", $realtime, core_period_ns);

    last_frame = warmup_frames + window_frames;
    wait (frames_seen > last_frame);
    running = 1'b0;

    // FRAMES
    for (int f = 1; f <= last_frame; f++)
      $display("FRAME %0d cycles %0d words %0d taken %0d %0d %0d %0d%s", f - 1, frame_cycle[f] - frame_cycle[f - 1],
               frame_words[f] - frame_words[f - 1],
               frame_taken[f][0] - frame_taken[f - 1][0], frame_taken[f][1] - frame_taken[f - 1][1],
               frame_taken[f][2] - frame_taken[f - 1][2], frame_taken[f][3] - frame_taken[f - 1][3],
               f > warmup_frames ? " window" : "");

    // WINDOW
    begin
      longint span, samples, words;
      span = frame_cycle[last_frame] - frame_cycle[warmup_frames];
      samples = 0;
      for (int i = 0; i < INPUTS; i++) samples += frame_taken[last_frame][i] - frame_taken[warmup_frames][i];
      words = frame_words[last_frame] - frame_words[warmup_frames];
      mean = real'(span) / window_frames;
      worst = 0.0;
      for (int f = warmup_frames + 1; f <= last_frame; f++) begin
        cycles = real'(frame_cycle[f] - frame_cycle[f - 1]);
        if ((cycles > mean ? cycles - mean : mean - cycles) > worst) worst = cycles > mean ? cycles - mean : mean - cycles;
      end
      $display("FIGURE fullload_start_ns %0.1f", frame_time[warmup_frames] / 1ns);
      $display("FIGURE fullload_end_ns %0.1f", frame_time[last_frame] / 1ns);
      $display("FIGURE fullload_cycles %0d", span);
      $display("FIGURE fullload_frames %0d from frame %0d", window_frames, warmup_frames);
      $display("FIGURE fullload_samples_per_1000_cycles %0d", samples * 1000 / span);
      $display("FIGURE fullload_words_per_1000_cycles %0d", words * 1000 / span);
      $display("FIGURE fullload_words_per_sample %0.3f", real'(words) / samples);
      $display("FIGURE fullload_frame_spread_percent %0.2f", 100.0 * worst / mean);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) stop($sformatf("bist_done %b, bist_fail %b", bist_done, bist_fail));

      // STEADY STATE
      // The window counts only when its frames take equal times, the output moves a word
      // in nearly every cycle and every sample costs a whole word (no block compressed).
      verdicts = 0;
      if (100.0 * worst / mean > steady_percent) begin
        $display("ERROR: a window frame is %0.2f%% off the mean of %0.1f cycles (at most %0.2f%%), not a steady state",
                 100.0 * worst / mean, mean, steady_percent);
        verdicts++;
      end
      if (real'(words) / span < 0.99) begin
        $display("ERROR: the output moved %0d words in %0d cycles, so it is not saturated", words, span);
        verdicts++;
      end
      if (real'(words) / samples < 0.99) begin
        $display("ERROR: %0d words for %0d samples, so blocks were compressed or still held in the pipeline", words, samples);
        verdicts++;
      end
      if (verdicts > 0) begin
        $display("BENCH FAIL");
        $fatal(1, "fullload_bench: not a steady full load");
      end
    end
    $dumpflush;
    $display("BENCH PASS");
    $finish;
  end
endmodule
