// Packet scheduler with round-robin choice, token bucket, bank reads, releases and read buffer.
module scheduler #(
  parameter int BUFFER_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] ready_now,      // bank b in [16b +: 16]
  input  logic [127:0] ready_after,
  output logic [7:0]   rd_en,
  output logic [3:0]   rd_index,
  output logic [3:0]   rd_word,
  input  logic [255:0] rd_data,
  output logic [3:0]   lane_rel_valid,
  output logic [19:0]  lane_rel_chan,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [32:0]  out_data,       // {last, word}
  input  logic         out_taken,      // a word left on m_axis
  input  logic [8:0]   tb_rate,
  input  logic [7:0]   tb_depth,
  input  logic         sched_stop,
  output logic         sched_idle
);

  // The buffer and the output slice together hold every word in flight, so the two stages
  // between a read and the buffer never have to wait.
  localparam int IN_FLIGHT_LIMIT = BUFFER_DEPTH + 2;

  // Channel of the given rank, in ascending channel order, among those of one bank.
  function automatic logic [6:0] channel_at(input int bank_number, input int rank);
    int seen;
    channel_at = '0;
    seen       = 0;
    for (int c = 0; c < 128; c++) begin
      if (((c / 4) + 2 * (c % 4)) % 8 == bank_number) begin
        if (seen == rank) begin
          channel_at = 7'(c);
        end
        seen++;
      end
    end
  endfunction

  // Lowest set bit {found, position}, as a tree over groups of four.
  function automatic logic [4:0] first_set(input logic [15:0] bits);
    logic [3:0] group_any;
    logic [7:0] group_first;
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[4*g +: 4];
      if (bits[4*g]) begin
        group_first[2*g +: 2] = 2'd0;
      end else if (bits[4*g + 1]) begin
        group_first[2*g +: 2] = 2'd1;
      end else if (bits[4*g + 2]) begin
        group_first[2*g +: 2] = 2'd2;
      end else begin
        group_first[2*g +: 2] = 2'd3;
      end
    end
    if (group_any[0]) begin
      group = 2'd0;
    end else if (group_any[1]) begin
      group = 2'd1;
    end else if (group_any[2]) begin
      group = 2'd2;
    end else begin
      group = 2'd3;
    end
    return {|group_any, group, group_first[2*group +: 2]};
  endfunction

  logic        busy;
  logic [6:0]  current_channel;     // also the last channel served
  logic [3:0]  current_word;
  logic [2:0]  current_bank;
  logic [2:0]  next_bank;
  logic [7:0]  serving_bank;        // one-hot bank of the packet being read, zero when idle
  logic [15:0] serving_index;       // one-hot bank index of the current channel
  logic [3:0]  high_above;          // values of c[6:5] above the current channel's
  logic [3:0]  high_equal;
  logic        issue;
  logic        last_word;
  logic        finish;
  logic        start;
  logic [71:0] candidate;           // bank b in [9b +: 9], {valid, wrapped, channel}
  logic        best_valid;
  logic [6:0]  best_channel;
  logic        next_valid;
  logic [6:0]  next_channel;
  logic [15:0] tokens;              // 1/256 word
  logic [15:0] capacity;
  logic [16:0] filled;
  logic [16:0] drawn;
  logic [15:0] kept;
  logic [15:0] kept_drawn;
  logic [2:0]  in_flight;
  logic        room;
  logic        read_valid;
  logic [2:0]  read_bank;
  logic        read_last;
  logic        data_valid;
  logic [2:0]  data_bank;
  logic        data_last;
  logic [31:0] data_word;
  logic        pop;
  logic [BUFFER_DEPTH-1:0][32:0]     buffer;
  logic [$clog2(BUFFER_DEPTH)-1:0]   head;
  logic [$clog2(BUFFER_DEPTH)-1:0]   tail;
  logic [$clog2(BUFFER_DEPTH+1)-1:0] fill_count;
  logic        bucket_moving;
  logic        active;
  logic [1:0]  active_seen;
  logic        sched_clk;

  assign current_bank  = current_channel[4:2] + {current_channel[1:0], 1'b0};
  assign next_bank     = next_channel[4:2] + {next_channel[1:0], 1'b0};

  // CLOCK GATE
  // With no slot full the candidates and the choice settle to constants within two edges, so
  // the gate stays open for two edges after the last activity and after reset. It is also open
  // under reset, for a simulation that starts with rst_n already low. The bucket term compares
  // with the capacity, because the sum arrives too late for the gate.
  assign bucket_moving = (tb_rate == 9'd0) ? (tokens > capacity) : (tokens != capacity);

  assign active = (|ready_now) | (|ready_after) | next_valid | busy | read_valid | data_valid
                | (fill_count != '0) | (|lane_rel_valid) | out_taken | bucket_moving;

  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_seen <= '1;
    end else begin
      active_seen <= {active_seen[0], active};
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | (|active_seen) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sched_clk)
  );

  // POINTER DECODE
  // These registers follow current_channel and busy at the same edges. Decoding next_channel
  // ahead of the start keeps the wide fan-out of the pointer out of the candidate stage.
  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      serving_bank  <= '0;
      serving_index <= '0;
      high_above    <= '0;
      high_equal    <= 4'b1000;
    end else if (start) begin
      serving_bank  <= 8'b1 << next_bank;
      serving_index <= 16'b1 << {next_channel[1:0], next_channel[6:5]};
      high_above    <= 4'b1110 << next_channel[6:5];
      high_equal    <= 4'b1 << next_channel[6:5];
    end else if (finish) begin
      serving_bank  <= '0;
    end
  end

  // CANDIDATES PER BANK
  // Each bank offers its first ready channel after the last one served, or failing that its
  // lowest ready channel, marked as wrapped. The channel being read is seen through its other
  // slot, so that it comes last in the order and is never offered twice for one slot.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    // Rank r holds channel {r[3:2], LOWS[r[1:0]]}, since every c[6:5] gives the bank four channels.
    localparam logic [19:0] LOWS = {5'(channel_at(b, 3)), 5'(channel_at(b, 2)), 5'(channel_at(b, 1)), 5'(channel_at(b, 0))};

    logic [15:0] ready_view;
    logic [15:0] ranked;
    logic [15:0] above;
    logic [15:0] masked;
    logic [4:0]  masked_first;
    logic [4:0]  ranked_first;
    logic [6:0]  masked_channel;
    logic [6:0]  ranked_channel;
    logic [3:0]  low_above;         // rank r: LOWS[r] above the current channel's c[4:0]

    always_ff @(posedge sched_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_above <= '0;
      end else if (start) begin
        for (int r = 0; r < 4; r++) begin
          low_above[r] <= LOWS[5*r +: 5] > next_channel[4:0];
        end
      end
    end

    for (genvar i = 0; i < 16; i++) begin : g_view
      assign ready_view[i] = (serving_bank[b] && serving_index[i]) ? ready_after[16*b + i] : ready_now[16*b + i];
    end

    for (genvar p = 0; p < 16; p++) begin : g_rank
      localparam logic [6:0] CHANNEL = channel_at(b, p);
      localparam logic [3:0] INDEX   = {CHANNEL[1:0], CHANNEL[6:5]};

      assign ranked[p] = ready_view[INDEX];
      assign above[p]  = high_above[p / 4] | (high_equal[p / 4] & low_above[p % 4]);
    end

    assign masked         = ranked & above;
    assign masked_first   = first_set(masked);
    assign ranked_first   = first_set(ranked);
    assign masked_channel = {masked_first[3:2], LOWS[5*masked_first[1:0] +: 5]};
    assign ranked_channel = {ranked_first[3:2], LOWS[5*ranked_first[1:0] +: 5]};

    always_ff @(posedge sched_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate[9*b +: 9] <= '0;
      end else if (masked_first[4]) begin
        candidate[9*b +: 9] <= {2'b10, masked_channel};
      end else begin
        candidate[9*b +: 9] <= {ranked_first[4], 1'b1, ranked_channel};
      end
    end
  end

  // CHOICE ACROSS BANKS
  // The choice sees the slot flags as they were two cycles before it is taken. A packet takes at
  // least 16 cycles, so a choice made before the last start has been replaced long before the
  // next start uses it. Every pair of candidates is compared at once, which keeps the choice to
  // one comparator and a mux.
  always_comb begin
    logic [7:0] wins;
    wins = '0;
    for (int i = 0; i < 8; i++) begin
      wins[i] = candidate[9*i + 8];
      for (int j = 0; j < 8; j++) begin
        if (j > i && candidate[9*j + 8]) begin
          wins[i] = wins[i] & (candidate[9*i +: 8] < candidate[9*j +: 8]);
        end
        if (j < i && candidate[9*j + 8]) begin
          wins[i] = wins[i] & !(candidate[9*j +: 8] < candidate[9*i +: 8]);
        end
      end
    end
    best_valid   = |wins;
    best_channel = '0;
    for (int i = 0; i < 8; i++) begin
      best_channel = best_channel | ({7{wins[i]}} & candidate[9*i +: 7]);
    end
  end

  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      next_channel <= '0;
    end else begin
      next_valid   <= best_valid;
      next_channel <= best_channel;
    end
  end

  // PACKET READ
  assign room      = in_flight < 3'(IN_FLIGHT_LIMIT);
  assign issue     = busy & (|tokens[15:8]) & room;
  assign last_word = current_word == 4'd15;
  assign finish    = issue & last_word;
  assign start     = next_valid & ~sched_stop & (~busy | finish);

  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      current_channel <= '1;
      current_word    <= '0;
    end else begin
      busy <= start | (busy & ~finish);
      if (start) begin
        current_channel <= next_channel;
      end
      if (issue) begin
        current_word <= current_word + 4'd1;
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_read
    assign rd_en[b] = issue & serving_bank[b];
  end

  assign rd_index = {current_channel[1:0], current_channel[6:5]};
  assign rd_word  = current_word;

  // RELEASES
  for (genvar l = 0; l < 4; l++) begin : g_release
    always_ff @(posedge sched_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_rel_valid[l]      <= 1'b0;
        lane_rel_chan[5*l +: 5] <= '0;
      end else begin
        lane_rel_valid[l] <= finish & (current_channel[1:0] == 2'(l));
        if (finish && current_channel[1:0] == 2'(l)) begin
          lane_rel_chan[5*l +: 5] <= current_channel[6:2];
        end
      end
    end
  end

  // TOKEN BUCKET
  // Both outcomes of a read are capped ahead of the issue decision, which then only selects.
  assign capacity   = {(tb_depth == 8'd0) ? 8'd1 : tb_depth, 8'd0};
  assign filled     = {1'b0, tokens} + {8'd0, tb_rate};
  assign drawn      = filled - 17'd256;
  assign kept       = (filled > {1'b0, capacity}) ? capacity : filled[15:0];
  assign kept_drawn = (drawn > {1'b0, capacity}) ? capacity : drawn[15:0];

  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      tokens <= '0;
    end else if (issue) begin
      tokens <= kept_drawn;
    end else begin
      tokens <= kept;
    end
  end

  // WORDS IN FLIGHT
  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (issue && !out_taken) begin
      in_flight <= in_flight + 3'd1;
    end else if (out_taken && !issue) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  assign sched_idle = ~busy & (in_flight == 3'd0);

  // READ PIPELINE
  // The bank registers its read data at the SRAM pins; the mux follows and feeds the buffer.
  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank  <= '0;
      read_last  <= 1'b0;
      data_valid <= 1'b0;
      data_bank  <= '0;
      data_last  <= 1'b0;
    end else begin
      read_valid <= issue;
      read_bank  <= current_bank;
      read_last  <= last_word;
      data_valid <= read_valid;
      data_bank  <= read_bank;
      data_last  <= read_last;
    end
  end

  assign data_word = rd_data[32*data_bank +: 32];

  // BUFFER
  assign pop       = out_valid & out_ready;
  assign out_valid = fill_count != '0;

  always_comb begin
    out_data = buffer[0];
    for (int e = 1; e < BUFFER_DEPTH; e++) begin
      if (int'(head) == e) begin
        out_data = buffer[e];
      end
    end
  end

  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (data_valid) begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (int'(tail) == e) begin
          buffer[e] <= {data_last, data_word};
        end
      end
    end
  end

  always_ff @(posedge sched_clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      fill_count <= '0;
    end else begin
      if (data_valid) begin
        tail <= (int'(tail) == BUFFER_DEPTH - 1) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (int'(head) == BUFFER_DEPTH - 1) ? '0 : head + 1'b1;
      end
      if (data_valid && !pop) begin
        fill_count <= fill_count + 1'b1;
      end else if (pop && !data_valid) begin
        fill_count <= fill_count - 1'b1;
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
    data_valid |-> (int'(fill_count) < BUFFER_DEPTH) || pop);

  assert property (@(posedge clk) disable iff (!rst_n)
    int'(in_flight) <= IN_FLIGHT_LIMIT);

  assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> tokens >= 16'd256);

  assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !$past(start) && !$past(start, 2));

endmodule
