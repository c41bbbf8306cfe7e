// Two block record buffers: filled by the read pipeline, presented to the back in order.
module residual_buffer #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // BLOCK START
  input  logic [4:0]                      query_chan,
  output logic                            block_ready,     // the next buffer is free and query_chan is not held
  output logic                            block_tag,
  input  logic                            block_start,

  // CONTEXT WORDS AND DECODE
  input  logic                            word_valid,
  input  logic [1:0]                      word_index,
  input  logic                            word_tag,
  input  logic [31:0]                     word_data,
  input  logic                            head_valid,
  input  logic                            head_tag,
  input  logic                            head_is_ref,
  input  logic [5:0]                      head_next_index,

  // SAMPLES AND RESIDUALS
  input  logic                            sample_valid,
  input  logic [3:0]                      sample_index,
  input  logic                            sample_tag,
  input  logic [16*SAMPLES_PER_CYCLE-1:0] sample_data,
  input  logic                            resid_valid,
  input  logic [3:0]                      resid_index,
  input  logic                            resid_tag,
  input  logic [16*SAMPLES_PER_CYCLE-1:0] resid_data,

  // OPTION AND RUN
  input  logic                            result_valid,
  input  logic                            result_tag,
  input  logic                            result_zero,
  input  logic [3:0]                      result_opt,
  input  logic [8:0]                      result_code_len,
  input  logic                            result_run_emit,
  input  logic [6:0]                      result_run_fs,
  input  logic                            result_run_ref,
  input  logic [6:0]                      result_run_len,
  input  logic [8:0]                      result_emit_len,
  input  logic [5:0]                      result_carry_len,
  input  logic                            result_carry_ref,
  input  logic                            result_new_run,

  // BLOCK RECORD
  output logic                            blk_valid,
  input  logic                            blk_done,
  output logic [4:0]                      blk_chan,
  output logic                            blk_is_ref,
  output logic [15:0]                     blk_ref_sample,
  output logic                            blk_zero,
  output logic [3:0]                      blk_opt,
  output logic [8:0]                      blk_code_len,
  output logic                            blk_run_emit,
  output logic [6:0]                      blk_run_fs,
  output logic                            blk_run_ref,
  output logic [15:0]                     blk_run_ref_sample,
  output logic [6:0]                      blk_run_len,
  output logic [8:0]                      blk_emit_len,
  output logic [31:0]                     blk_ctx0,
  output logic [31:0]                     blk_ctx1,
  output logic [31:0]                     blk_ctx2,
  output logic [31:0]                     blk_ctx3,
  output logic [255:0]                    blk_resid,

  output logic                            busy
);

  localparam int N     = SAMPLES_PER_CYCLE;
  localparam int BEATS = 16 / N;

  logic          fill_pointer;
  logic          out_pointer;
  logic          held [2];                  // started and not yet done
  logic          full [2];                  // record complete
  logic [4:0]    chan [2];
  logic          is_ref [2];
  logic [5:0]    next_index [2];
  logic [15:0]   ref_sample [2];
  logic [15:0]   run_sample [2];            // reference of the run that this block sends or leaves pending
  logic [15:0]   last_sample [2];
  logic [31:0]   ctx2 [2];
  logic [31:0]   ctx3 [2];
  logic [255:0]  resid [2];
  logic          zero [2];
  logic [3:0]    opt [2];
  logic [8:0]    code_len [2];
  logic          run_emit [2];
  logic [6:0]    run_fs [2];
  logic          run_ref [2];
  logic [6:0]    run_len [2];
  logic [8:0]    emit_len [2];
  logic [5:0]    carry_len [2];
  logic          carry_ref [2];

  // ORDER
  // Blocks start and finish in order, so one pointer fills and the other presents.
  assign block_tag   = fill_pointer;
  assign block_ready = !held[fill_pointer] && !(held[!fill_pointer] && chan[!fill_pointer] == query_chan);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      out_pointer  <= 1'b0;
    end else begin
      if (block_start) begin
        fill_pointer <= !fill_pointer;
      end
      if (blk_done) begin
        out_pointer <= !out_pointer;
      end
    end
  end

  // BUFFERS
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic mine_start;
    logic mine_word;
    logic mine_head;
    logic mine_sample;
    logic mine_resid;
    logic mine_result;
    logic mine_done;

    assign mine_start  = block_start && fill_pointer == buffer[0];
    assign mine_word   = word_valid && word_tag == buffer[0];
    assign mine_head   = head_valid && head_tag == buffer[0];
    assign mine_sample = sample_valid && sample_tag == buffer[0];
    assign mine_resid  = resid_valid && resid_tag == buffer[0];
    assign mine_result = result_valid && result_tag == buffer[0];
    assign mine_done   = blk_done && out_pointer == buffer[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[buffer] <= 1'b0;
        full[buffer] <= 1'b0;
      end else begin
        if (mine_start) begin
          held[buffer] <= 1'b1;
        end else if (mine_done) begin
          held[buffer] <= 1'b0;
        end
        if (mine_result) begin
          full[buffer] <= 1'b1;
        end else if (mine_done) begin
          full[buffer] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chan[buffer] <= '0;
      end else if (mine_start) begin
        chan[buffer] <= query_chan;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        is_ref[buffer]     <= 1'b0;
        next_index[buffer] <= '0;
      end else if (mine_head) begin
        is_ref[buffer]     <= head_is_ref;
        next_index[buffer] <= head_next_index;
      end
    end

    // CONTEXT WORDS 1 TO 3
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run_sample[buffer] <= '0;
        ctx2[buffer]       <= '0;
        ctx3[buffer]       <= '0;
      end else begin
        if (mine_word && word_index == 2'd1) begin
          run_sample[buffer] <= word_data[15:0];
        end else if (mine_result && result_new_run) begin
          run_sample[buffer] <= ref_sample[buffer];
        end
        if (mine_word && word_index == 2'd2) begin
          ctx2[buffer] <= word_data;
        end
        if (mine_word && word_index == 2'd3) begin
          ctx3[buffer] <= word_data;
        end
      end
    end

    // FIRST AND LAST SAMPLES
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ref_sample[buffer]  <= '0;
        last_sample[buffer] <= '0;
      end else begin
        if (mine_sample && sample_index == 4'd0) begin
          ref_sample[buffer] <= sample_data[15:0];
        end
        if (mine_sample && sample_index == 4'(BEATS - 1)) begin
          last_sample[buffer] <= sample_data[16*N-1 -: 16];
        end
      end
    end

    // RESIDUALS
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          resid[buffer][16*N*beat +: 16*N] <= '0;
        end else if (mine_resid && resid_index == 4'(beat)) begin
          resid[buffer][16*N*beat +: 16*N] <= resid_data;
        end
      end
    end

    // OPTION AND RUN
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        zero[buffer]      <= 1'b0;
        opt[buffer]       <= '0;
        code_len[buffer]  <= '0;
        run_emit[buffer]  <= 1'b0;
        run_fs[buffer]    <= '0;
        run_ref[buffer]   <= 1'b0;
        run_len[buffer]   <= '0;
        emit_len[buffer]  <= '0;
        carry_len[buffer] <= '0;
        carry_ref[buffer] <= 1'b0;
      end else if (mine_result) begin
        zero[buffer]      <= result_zero;
        opt[buffer]       <= result_opt;
        code_len[buffer]  <= result_code_len;
        run_emit[buffer]  <= result_run_emit;
        run_fs[buffer]    <= result_run_fs;
        run_ref[buffer]   <= result_run_ref;
        run_len[buffer]   <= result_run_len;
        emit_len[buffer]  <= result_emit_len;
        carry_len[buffer] <= result_carry_len;
        carry_ref[buffer] <= result_carry_ref;
      end
    end
  end

  // RECORD OUTPUT
  assign blk_valid          = full[out_pointer];
  assign blk_chan           = chan[out_pointer];
  assign blk_is_ref         = is_ref[out_pointer];
  assign blk_ref_sample     = ref_sample[out_pointer];
  assign blk_zero           = zero[out_pointer];
  assign blk_opt            = opt[out_pointer];
  assign blk_code_len       = code_len[out_pointer];
  assign blk_run_emit       = run_emit[out_pointer];
  assign blk_run_fs         = run_fs[out_pointer];
  assign blk_run_ref        = run_ref[out_pointer];
  assign blk_run_ref_sample = run_sample[out_pointer];
  assign blk_run_len        = run_len[out_pointer];
  assign blk_emit_len       = emit_len[out_pointer];
  assign blk_ctx0           = {3'd0, carry_ref[out_pointer], carry_len[out_pointer],
                               next_index[out_pointer], last_sample[out_pointer]};
  assign blk_ctx1  = {16'd0, run_sample[out_pointer]};
  assign blk_ctx2  = ctx2[out_pointer];
  assign blk_ctx3  = ctx3[out_pointer];
  assign blk_resid = resid[out_pointer];

  assign busy = held[0] | held[1];

  assert property (@(posedge clk) disable iff (!rst_n)
    blk_done |-> blk_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    block_start |-> block_ready);

endmodule
