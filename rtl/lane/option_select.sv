// Option lengths accumulated over a block, the choice of option and the zero-block run decision.
module option_select #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // RESIDUALS
  input  logic                            resid_valid,
  input  logic [3:0]                      resid_index,
  input  logic                            resid_tag,
  input  logic [16*SAMPLES_PER_CYCLE-1:0] resid_data,

  // WORD 0 DECODE, TAKEN WITH THE FIRST RESIDUALS
  input  logic                            head_is_ref,
  input  logic                            head_end_seg,
  input  logic [5:0]                      head_pending,
  input  logic                            head_run_ref,

  // RESULT, ONE CYCLE
  output logic                            result_valid,
  output logic                            result_tag,
  output logic                            result_zero,
  output logic [3:0]                      result_opt,
  output logic [8:0]                      result_code_len,
  output logic                            result_run_emit,
  output logic [6:0]                      result_run_fs,
  output logic                            result_run_ref,
  output logic [6:0]                      result_run_len,
  output logic [8:0]                      result_emit_len,
  output logic [5:0]                      result_carry_len,
  output logic                            result_carry_ref,
  output logic                            result_new_run,  // the block's sample 0 is the run's reference

  output logic                            busy
);

  localparam int N          = SAMPLES_PER_CYCLE;
  localparam int BEATS      = 16 / N;
  localparam int SPLITS     = 14;
  localparam int LIMIT      = 261;
  localparam int UNCODED    = 260;
  localparam int OPT_SECOND = 14;
  localparam int OPT_NONE   = 15;

  // TERM FUNCTIONS
  // A term of 255 or more already takes any length past the limit, so terms are clamped there.
  function automatic logic [7:0] split_term(input logic [15:0] residual, input int k);
    logic [15:0] shifted;
    shifted = residual >> k;
    return shifted[15:8] != 8'd0 ? 8'hff : shifted[7:0];
  endfunction

  function automatic logic [7:0] triangle(input logic [4:0] sum);
    return 8'(({5'd0, sum} * ({5'd0, sum} + 10'd1)) >> 1);
  endfunction

  function automatic logic [8:0] saturate(input logic [9:0] length);
    return length >= 10'(LIMIT) ? 9'(LIMIT) : length[8:0];
  endfunction

  // TERMS OF ONE BEAT
  logic                       term_valid;
  logic                       term_first;
  logic                       term_last;
  logic                       term_tag;
  logic [8:0]                 split_sum [SPLITS];
  logic                       pair_valid;         // a second-extension pair is complete in this beat
  logic                       pair_over;          // the pair sum is 23 or more
  logic [7:0]                 pair_triangle;
  logic [4:0]                 pair_second;
  logic                       term_nonzero;
  logic                       param_is_ref;
  logic                       param_end_seg;
  logic [5:0]                 param_pending;
  logic                       param_run_ref;
  logic [15:0]                pair_first;
  logic [15:0]                pair_last;
  logic                       pair_complete;
  logic [5:0]                 pair_sum;
  logic                       beat_first;
  logic                       beat_last;

  assign beat_first = resid_index == 4'd0;
  assign beat_last  = resid_index == 4'(BEATS - 1);

  if (N == 2) begin : g_pair_dual
    assign pair_first    = resid_data[15:0];
    assign pair_last     = resid_data[31:16];
    assign pair_complete = 1'b1;
  end else begin : g_pair_single
    logic [15:0] held_first;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_first <= '0;
      end else if (resid_valid && !resid_index[0]) begin
        held_first <= resid_data[15:0];
      end
    end

    assign pair_first    = held_first;
    assign pair_last     = resid_data[15:0];
    assign pair_complete = resid_index[0];
  end

  assign pair_sum = {1'b0, pair_first[4:0]} + {1'b0, pair_last[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid    <= 1'b0;
      term_first    <= 1'b0;
      term_last     <= 1'b0;
      term_tag      <= 1'b0;
      pair_valid    <= 1'b0;
      pair_over     <= 1'b0;
      pair_triangle <= '0;
      pair_second   <= '0;
      term_nonzero  <= 1'b0;
    end else begin
      term_valid <= resid_valid;
      if (resid_valid) begin
        term_first    <= beat_first;
        term_last     <= beat_last;
        term_tag      <= resid_tag;
        pair_valid    <= pair_complete;
        pair_over     <= pair_first[15:5] != 11'd0 || pair_last[15:5] != 11'd0 || pair_sum >= 6'd23;
        pair_triangle <= triangle(pair_sum[4:0]);
        pair_second   <= pair_last[4:0];
        term_nonzero  <= resid_data != '0;
      end
    end
  end

  for (genvar k = 0; k < SPLITS; k++) begin : g_split_term
    logic [8:0] beat_sum;

    always_comb begin
      beat_sum = '0;
      for (int lane = 0; lane < N; lane++) begin
        beat_sum = beat_sum + {1'b0, split_term(resid_data[16*lane +: 16], k)};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        split_sum[k] <= '0;
      end else if (resid_valid) begin
        split_sum[k] <= beat_sum;
      end
    end
  end

  // The block's context fields are taken with its first residuals and handed on with its last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_is_ref  <= 1'b0;
      param_end_seg <= 1'b0;
      param_pending <= '0;
      param_run_ref <= 1'b0;
    end else if (resid_valid && beat_first) begin
      param_is_ref  <= head_is_ref;
      param_end_seg <= head_end_seg;
      param_pending <= head_pending;
      param_run_ref <= head_run_ref;
    end
  end

  // ACCUMULATION
  logic [8:0]  split_length [SPLITS];
  logic [8:0]  second_length;
  logic        block_nonzero;
  logic        sums_valid;
  logic        sums_tag;
  logic        sums_is_ref;
  logic        sums_end_seg;
  logic [5:0]  sums_pending;
  logic        sums_run_ref;
  logic [8:0]  second_base;
  logic [9:0]  second_sum;

  for (genvar k = 0; k < SPLITS; k++) begin : g_split_length
    logic [8:0] base;

    assign base = param_is_ref ? 9'(35 + 15 * k) : 9'(20 + 16 * k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        split_length[k] <= '0;
      end else if (term_valid) begin
        split_length[k] <= saturate({1'b0, term_first ? base : split_length[k]} + {1'b0, split_sum[k]});
      end
    end
  end

  assign second_base = term_first ? (param_is_ref ? 9'd21 : 9'd5) : second_length;
  assign second_sum  = {1'b0, second_base} + {2'b00, pair_triangle} + {5'd0, pair_second} + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_length <= '0;
    end else if (term_valid) begin
      if (!pair_valid) begin
        second_length <= second_base;
      end else if (pair_over) begin
        second_length <= 9'(LIMIT);
      end else begin
        second_length <= saturate(second_sum);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_nonzero <= 1'b0;
    end else if (term_valid) begin
      block_nonzero <= (block_nonzero & ~term_first) | term_nonzero;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid   <= 1'b0;
      sums_tag     <= 1'b0;
      sums_is_ref  <= 1'b0;
      sums_end_seg <= 1'b0;
      sums_pending <= '0;
      sums_run_ref <= 1'b0;
    end else begin
      sums_valid <= term_valid & term_last;
      if (term_valid && term_last) begin
        sums_tag     <= term_tag;
        sums_is_ref  <= param_is_ref;
        sums_end_seg <= param_end_seg;
        sums_pending <= param_pending;
        sums_run_ref <= param_run_ref;
      end
    end
  end

  // CHOICE AND RUN DECISION
  // Candidates stand in the tie order, and a tie keeps the left one.
  logic [8:0]  leaf_length [16];
  logic [3:0]  leaf_option [16];
  logic [8:0]  half_length [8];
  logic [3:0]  half_option [8];
  logic [8:0]  quarter_length [4];
  logic [3:0]  quarter_option [4];
  logic [8:0]  pair_length [2];
  logic [3:0]  pair_option [2];
  logic [8:0]  best_length;
  logic [3:0]  best_option;
  logic        final_valid;
  logic        final_tag;
  logic [8:0]  final_length;

  assign leaf_length[0] = second_length;
  assign leaf_option[0] = 4'(OPT_SECOND);

  for (genvar k = 0; k < SPLITS; k++) begin : g_leaf
    assign leaf_length[k+1] = split_length[k];
    assign leaf_option[k+1] = 4'(k);
  end

  assign leaf_length[15] = 9'(UNCODED);
  assign leaf_option[15] = 4'(OPT_NONE);

  for (genvar node = 0; node < 8; node++) begin : g_half
    assign half_length[node] = leaf_length[2*node] <= leaf_length[2*node+1] ?
                               leaf_length[2*node] : leaf_length[2*node+1];
    assign half_option[node] = leaf_length[2*node] <= leaf_length[2*node+1] ?
                               leaf_option[2*node] : leaf_option[2*node+1];
  end

  for (genvar node = 0; node < 4; node++) begin : g_quarter
    assign quarter_length[node] = half_length[2*node] <= half_length[2*node+1] ?
                                  half_length[2*node] : half_length[2*node+1];
    assign quarter_option[node] = half_length[2*node] <= half_length[2*node+1] ?
                                  half_option[2*node] : half_option[2*node+1];
  end

  for (genvar node = 0; node < 2; node++) begin : g_pair_choice
    assign pair_length[node] = quarter_length[2*node] <= quarter_length[2*node+1] ?
                               quarter_length[2*node] : quarter_length[2*node+1];
    assign pair_option[node] = quarter_length[2*node] <= quarter_length[2*node+1] ?
                               quarter_option[2*node] : quarter_option[2*node+1];
  end

  assign best_length = pair_length[0] <= pair_length[1] ? pair_length[0] : pair_length[1];
  assign best_option = pair_length[0] <= pair_length[1] ? pair_option[0] : pair_option[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid  <= 1'b0;
      final_tag    <= 1'b0;
      final_length <= '0;
      result_opt   <= '0;
    end else begin
      final_valid <= sums_valid;
      if (sums_valid) begin
        final_tag    <= sums_tag;
        final_length <= block_nonzero ? best_length : 9'd0;
        result_opt   <= block_nonzero ? best_option : 4'd0;
      end
    end
  end

  // Zero-block run: a zero block joins the pending run, and the run is sent when a non-zero
  // block ends it or when the segment ends.
  logic        run_zero;
  logic [6:0]  run_blocks;
  logic        run_emit;
  logic [6:0]  run_fs;
  logic        run_ref;
  logic [5:0]  carry_len;
  logic        carry_ref;
  logic        choice_zero;
  logic        choice_run_emit;
  logic [6:0]  choice_run_fs;
  logic        choice_run_ref;
  logic [6:0]  choice_run_len;
  logic [5:0]  choice_carry_len;
  logic        choice_carry_ref;
  logic        choice_new_run;

  assign run_zero   = !block_nonzero;
  assign run_blocks = run_zero ? {1'b0, sums_pending} + 7'd1 : {1'b0, sums_pending};

  always_comb begin
    run_emit  = run_zero ? sums_end_seg : sums_pending != 6'd0;
    carry_len = run_zero && !sums_end_seg ? run_blocks[5:0] : 6'd0;
    carry_ref = run_zero && !sums_end_seg && sums_run_ref;
    run_ref   = run_emit && sums_run_ref;

    if (!run_emit) begin
      run_fs = 7'd0;
    end else if (run_blocks <= 7'd4) begin
      run_fs = run_blocks - 7'd1;
    end else if (run_zero) begin
      run_fs = 7'd4;
    end else begin
      run_fs = run_blocks;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_zero      <= 1'b0;
      choice_run_emit  <= 1'b0;
      choice_run_fs    <= '0;
      choice_run_ref   <= 1'b0;
      choice_run_len   <= '0;
      choice_carry_len <= '0;
      choice_carry_ref <= 1'b0;
      choice_new_run   <= 1'b0;
    end else if (sums_valid) begin
      choice_zero      <= run_zero;
      choice_run_emit  <= run_emit;
      choice_run_fs    <= run_fs;
      choice_run_ref   <= run_ref;
      choice_run_len   <= run_emit ? 7'd6 + (run_ref ? 7'd16 : 7'd0) + run_fs : 7'd0;
      choice_carry_len <= carry_len;
      choice_carry_ref <= carry_ref;
      choice_new_run   <= sums_pending == 6'd0 && sums_is_ref;
    end
  end

  // RESULT
  assign result_valid     = final_valid;
  assign result_zero      = choice_zero;
  assign result_run_emit  = choice_run_emit;
  assign result_run_fs    = choice_run_fs;
  assign result_run_ref   = choice_run_ref;
  assign result_run_len   = choice_run_len;
  assign result_carry_len = choice_carry_len;
  assign result_carry_ref = choice_carry_ref;
  assign result_new_run   = choice_new_run;
  assign result_tag       = final_tag;
  assign result_code_len  = final_length;
  assign result_emit_len  = final_length + {2'b00, choice_run_len};

  assign busy = term_valid | sums_valid | final_valid;

endmodule
