// Cuts the emission of one block record into chunks of up to 64 bits.
module block_coder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,              // first cycle of a new record
  input  logic         blk_is_ref,
  input  logic [15:0]  blk_ref_sample,
  input  logic         blk_zero,
  input  logic [3:0]   blk_opt,
  input  logic         blk_run_emit,
  input  logic [6:0]   blk_run_fs,
  input  logic         blk_run_ref,
  input  logic [15:0]  blk_run_ref_sample,
  input  logic [8:0]   blk_emit_len,
  input  logic [255:0] blk_resid,
  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [63:0]  chunk_data,         // first bit in bit 63, zero below the length
  output logic [6:0]   chunk_len,          // 1 to 64
  output logic         chunk_last,
  output logic         busy
);

  localparam logic [3:0] OPT_SECOND = 4'd14;
  localparam logic [3:0] OPT_NONE   = 4'd15;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_RUN_HEAD,
    PH_RUN_COUNT,
    PH_ID,
    PH_FS,
    PH_REM,
    PH_RAW
  } phase_t;

  logic [15:0] residual [16];
  logic        split;
  logic [3:0]  k;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      residual[i] = blk_resid[16*i +: 16];
    end
  end

  assign split = (blk_opt != OPT_SECOND) && (blk_opt != OPT_NONE);
  assign k     = blk_opt;

  // SEQUENCER STATE
  // The first chunk depends on the record alone, so it is loaded in the start
  // cycle itself.
  phase_t     phase;
  logic [1:0] index;
  phase_t     phase_now;
  logic [1:0] index_now;
  logic       load;

  always_comb begin
    phase_now = phase;
    index_now = index;
    if (start) begin
      index_now = '0;
      if (blk_emit_len == 9'd0) begin
        phase_now = PH_IDLE;
      end else if (blk_run_emit) begin
        phase_now = PH_RUN_HEAD;
      end else begin
        phase_now = PH_ID;
      end
    end
  end

  // FS GROUPS
  // The FS words go out in four groups: residuals 4g to 4g+3 (split sample) or
  // pairs 2g and 2g+1 (second extension). A group passes a length stage and a
  // prefix stage and is then cut into 64-bit windows. The first used slot of a
  // group is counted one short, so that the prefix sums give the position of
  // each terminating one.
  logic       fs_needed;
  logic [1:0] length_group;
  logic       length_pending;
  logic       length_valid;
  logic       length_final;
  logic       length_take;
  logic       prefix_valid;
  logic       prefix_final;
  logic       prefix_take;

  assign fs_needed = (blk_emit_len != 9'd0) && !blk_zero && (blk_opt != OPT_NONE);

  // Group 0 is taken in the start cycle itself. The uncoded chunks share the
  // group mux, since an uncoded block has no FS words.
  logic [1:0]  group_now;
  logic [1:0]  group_select;
  logic [15:0] group_residual [4];
  logic [7:0]  slot_length [4];
  logic [3:0]  slot_used;

  assign group_now    = start ? 2'd0 : length_group;
  assign group_select = (blk_opt == OPT_NONE) ? index_now : group_now;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      group_residual[s] = residual[{group_select, 2'(s)}];
    end
  end

  // Pair sums of a chosen second extension stay below 23, so five bits of each
  // residual are enough.
  always_comb begin
    logic       first_group_ref;
    logic       leading;
    logic [4:0] first;
    logic [4:0] second;
    logic [4:0] pair_sum;
    logic [7:0] triangle;
    logic [7:0] addend;
    logic [7:0] pair_term;
    first_group_ref = blk_is_ref && (group_now == 2'd0);
    for (int s = 0; s < 4; s++) begin
      triangle = '0;
      first    = '0;
      second   = '0;
      if (s < 2) begin
        first  = first_group_ref && (s == 0) ? 5'd0 : group_residual[2*s][4:0];
        second = group_residual[2*s+1][4:0];
      end
      pair_sum = first + second;
      for (int t = 0; t < 23; t++) begin
        if (pair_sum == 5'(t)) begin
          triangle = 8'(t * (t + 1) / 2);
        end
      end
      addend    = split ? 8'(group_residual[s] >> k) : triangle;
      pair_term = split ? 8'd0 : {3'd0, second};
      leading   = (s == 0) || (split && s == 1 && first_group_ref);
      slot_used[s]   = split ? !(s == 0 && first_group_ref) : (s < 2);
      slot_length[s] = slot_used[s] ? addend + pair_term + {7'd0, !leading} : 8'd0;
    end
  end

  // LENGTH STAGE
  logic [7:0] length_q [4];
  logic [3:0] length_used;

  assign length_take = length_valid && (!prefix_valid || prefix_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_group   <= '0;
      length_pending <= 1'b0;
      length_valid   <= 1'b0;
      length_final   <= 1'b0;
    end else if (start) begin
      length_group   <= 2'd1;
      length_pending <= fs_needed;
      length_valid   <= fs_needed;
      length_final   <= 1'b0;
    end else if (length_pending && (!length_valid || length_take)) begin
      length_group   <= length_group + 2'd1;
      length_pending <= (length_group != 2'd3);
      length_valid   <= 1'b1;
      length_final   <= (length_group == 2'd3);
    end else if (length_take) begin
      length_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        length_q[s] <= '0;
      end
      length_used <= '0;
    end else if (start || (length_pending && (!length_valid || length_take))) begin
      for (int s = 0; s < 4; s++) begin
        length_q[s] <= slot_length[s];
      end
      length_used <= slot_used;
    end
  end

  // PREFIX STAGE
  logic [7:0] position_q [4];
  logic [3:0] position_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
      prefix_final <= 1'b0;
    end else if (start) begin
      prefix_valid <= 1'b0;
    end else if (length_take) begin
      prefix_valid <= 1'b1;
      prefix_final <= length_final;
    end else if (prefix_take) begin
      prefix_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        position_q[s] <= '0;
      end
      position_used <= '0;
    end else if (length_take) begin
      position_q[0] <= length_q[0];
      position_q[1] <= length_q[0] + length_q[1];
      position_q[2] <= length_q[0] + length_q[1] + length_q[2];
      position_q[3] <= (length_q[0] + length_q[1]) + (length_q[2] + length_q[3]);
      position_used <= length_used;
    end
  end

  // FS CHUNKS
  logic [63:0] fs_chunk;
  logic [1:0]  fs_last_index;
  logic [6:0]  fs_last_len;

  always_comb begin
    fs_chunk = '0;
    for (int s = 0; s < 4; s++) begin
      if (position_used[s] && position_q[s][7:6] == index_now) begin
        fs_chunk[63 - position_q[s][5:0]] = 1'b1;
      end
    end
  end

  assign fs_last_index = position_q[3][7:6];
  assign fs_last_len   = {1'b0, position_q[3][5:0]} + 7'd1;

  // REMAINDER CHUNKS
  // One chunk holds the k low bits of 16 coded residuals for k up to 4, of 8
  // for k up to 8 and of 4 above that.
  logic [12:0] low_bits [16];
  logic [12:0] group_bits [16];
  logic [1:0]  rem_last_index;
  logic [4:0]  rem_count;
  logic [6:0]  rem_len;
  logic [63:0] rem_chunk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (!blk_is_ref) begin
        low_bits[i] = residual[i][12:0];
      end else if (i < 15) begin
        low_bits[i] = residual[i+1][12:0];
      end else begin
        low_bits[i] = '0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      group_bits[i] = low_bits[i];
    end
    if (k > 4'd8) begin
      for (int i = 0; i < 4; i++) begin
        group_bits[i] = low_bits[{index_now, 2'(i)}];
      end
    end else if (k > 4'd4) begin
      for (int i = 0; i < 8; i++) begin
        group_bits[i] = low_bits[{index_now[0], 3'(i)}];
      end
    end
  end

  always_comb begin
    rem_chunk = '0;
    for (int kk = 1; kk <= 13; kk++) begin
      if (k == 4'(kk)) begin
        for (int x = 0; x < 64; x++) begin
          if (x < kk * ((kk > 8) ? 4 : (kk > 4) ? 8 : 16)) begin
            rem_chunk[63-x] = group_bits[x / kk][kk - 1 - x % kk];
          end
        end
      end
    end
  end

  always_comb begin
    if (k > 4'd8) begin
      rem_last_index = 2'd3;
      rem_count      = 5'd4;
    end else if (k > 4'd4) begin
      rem_last_index = 2'd1;
      rem_count      = 5'd8;
    end else begin
      rem_last_index = 2'd0;
      rem_count      = 5'd16;
    end
    if (blk_is_ref && index_now == rem_last_index) begin
      rem_count = rem_count - 5'd1;
    end
    rem_len = 7'(rem_count * k);
  end

  // UNCODED CHUNKS
  logic [63:0] raw_chunk;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      raw_chunk[63 - 16*s -: 16] = group_residual[s];
    end
    if (blk_is_ref && index_now == 2'd0) begin
      raw_chunk[63:48] = blk_ref_sample;
    end
  end

  // ID AND RUN CHUNKS
  logic [63:0] id_chunk;
  logic [6:0]  id_len;
  logic [63:0] run_head_chunk;
  logic [63:0] run_count_chunk;

  always_comb begin
    if (blk_opt == OPT_NONE) begin
      id_chunk = {4'b1111, 60'd0};
      id_len   = 7'd4;
    end else if (blk_opt == OPT_SECOND) begin
      id_chunk = blk_is_ref ? {5'b00001, blk_ref_sample, 43'd0} : {5'b00001, 59'd0};
      id_len   = blk_is_ref ? 7'd21 : 7'd5;
    end else begin
      id_chunk = blk_is_ref ? {k + 4'd1, blk_ref_sample, 44'd0} : {k + 4'd1, 60'd0};
      id_len   = blk_is_ref ? 7'd20 : 7'd4;
    end
  end

  assign run_head_chunk  = blk_run_ref ? {5'b00000, blk_run_ref_sample, 43'd0} : '0;
  assign run_count_chunk = {1'b1, 63'd0} >> blk_run_fs[5:0];

  // SEQUENCER
  logic [63:0] next_data;
  logic [6:0]  next_len;
  logic        next_last;
  phase_t      next_phase;
  logic [1:0]  next_index;
  logic        body_done;
  logic        group_done;

  always_comb begin
    next_data  = '0;
    next_len   = 7'd64;
    next_last  = 1'b0;
    next_phase = phase_now;
    next_index = index_now;
    body_done  = 1'b0;
    group_done = 1'b0;
    unique case (phase_now)
      PH_RUN_HEAD: begin
        next_data  = run_head_chunk;
        next_len   = blk_run_ref ? 7'd21 : 7'd5;
        next_phase = PH_RUN_COUNT;
      end
      PH_RUN_COUNT: begin
        next_data  = run_count_chunk;
        next_len   = blk_run_fs + 7'd1;
        next_phase = blk_zero ? PH_IDLE : PH_ID;
        next_last  = blk_zero;
      end
      PH_ID: begin
        next_data  = id_chunk;
        next_len   = id_len;
        next_phase = (blk_opt == OPT_NONE) ? PH_RAW : PH_FS;
        next_index = '0;
      end
      PH_FS: begin
        next_data = fs_chunk;
        if (index_now == fs_last_index) begin
          next_len   = fs_last_len;
          next_index = '0;
          group_done = 1'b1;
          if (!prefix_final) begin
            next_phase = PH_FS;
          end else if (split && k != 4'd0) begin
            next_phase = PH_REM;
          end else begin
            body_done = 1'b1;
          end
        end else begin
          next_index = index_now + 2'd1;
        end
      end
      PH_REM: begin
        next_data = rem_chunk;
        next_len  = rem_len;
        if (index_now == rem_last_index) begin
          body_done = 1'b1;
        end else begin
          next_index = index_now + 2'd1;
        end
      end
      PH_RAW: begin
        next_data  = raw_chunk;
        body_done  = (index_now == 2'd3);
        next_index = index_now + 2'd1;
      end
      default: begin
      end
    endcase
    if (body_done) begin
      next_phase = PH_IDLE;
      next_last  = 1'b1;
    end
  end

  assign load = (phase_now != PH_IDLE)
              && (!chunk_valid || chunk_ready)
              && (phase_now != PH_FS || prefix_valid);

  assign prefix_take = load && group_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      index <= '0;
    end else if (load) begin
      phase <= next_phase;
      index <= next_index;
    end else begin
      phase <= phase_now;
      index <= index_now;
    end
  end

  // CHUNK REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (load) begin
      chunk_valid <= 1'b1;
    end else if (chunk_ready) begin
      chunk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_data <= '0;
      chunk_len  <= '0;
      chunk_last <= 1'b0;
    end else if (load) begin
      chunk_data <= next_data;
      chunk_len  <= next_len;
      chunk_last <= next_last;
    end
  end

  assign busy = (phase != PH_IDLE) || chunk_valid || length_valid || prefix_valid;

endmodule
