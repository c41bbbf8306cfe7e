// Lane front: input check, block store, context fetch, mapping and option choice up to the block record.
module lane_front #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,

  // SAMPLES
  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic [15:0]  s_tdata,
  input  logic [6:0]   s_tuser,

  // CONFIGURATION AND STATUS
  input  logic [31:0]  chan_en,
  input  logic [5:0]   ref_interval,
  output logic [15:0]  drops,
  output logic         busy,

  // BLOCK STORE MACROS
  output logic         even_wr_en,
  output logic [7:0]   even_wr_addr,
  output logic [15:0]  even_wr_data,
  output logic         even_rd_en,
  output logic [7:0]   even_rd_addr,
  input  logic [15:0]  even_rd_data,
  output logic         odd_wr_en,
  output logic [7:0]   odd_wr_addr,
  output logic [15:0]  odd_wr_data,
  output logic         odd_rd_en,
  output logic [7:0]   odd_rd_addr,
  input  logic [15:0]  odd_rd_data,

  // CONTEXT MACRO READ PORT
  output logic         ctx_rd_en,
  output logic [7:0]   ctx_rd_addr,
  input  logic [31:0]  ctx_rd_data,

  // BLOCK RECORD
  output logic         blk_valid,
  input  logic         blk_done,
  output logic [4:0]   blk_chan,
  output logic         blk_is_ref,
  output logic [15:0]  blk_ref_sample,
  output logic         blk_zero,
  output logic [3:0]   blk_opt,
  output logic [8:0]   blk_code_len,
  output logic         blk_run_emit,
  output logic [6:0]   blk_run_fs,
  output logic         blk_run_ref,
  output logic [15:0]  blk_run_ref_sample,
  output logic [6:0]   blk_run_len,
  output logic [8:0]   blk_emit_len,
  output logic [31:0]  blk_ctx0,
  output logic [31:0]  blk_ctx1,
  output logic [31:0]  blk_ctx2,
  output logic [31:0]  blk_ctx3,
  output logic [255:0] blk_resid
);

  localparam int N = SAMPLES_PER_CYCLE;

  logic                write_wait;
  logic                write_valid;
  logic [8:0]          position;
  logic [15:0]         write_data;
  logic                frame_cut;
  logic                input_busy;

  logic                block_ready;
  logic                block_tag;
  logic [4:0]          read_chan;
  logic                block_start;
  logic [5:0]          block_last_index;
  logic                beat_valid;
  logic [3:0]          beat_index;
  logic                beat_tag;
  logic [16*N-1:0]     beat_data;
  logic                store_busy;

  logic                word_valid;
  logic [1:0]          word_index;
  logic                word_tag;
  logic [31:0]         word_data;
  logic                head_valid;
  logic                head_tag;
  logic                head_is_ref;
  logic                head_end_seg;
  logic [5:0]          head_next_index;
  logic [5:0]          head_pending;
  logic                head_run_ref;
  logic                context_busy;

  logic                sample_valid;
  logic [3:0]          sample_index;
  logic                sample_tag;
  logic [16*N-1:0]     sample_data;
  logic                resid_valid;
  logic [3:0]          resid_index;
  logic                resid_tag;
  logic [16*N-1:0]     resid_data;
  logic                mapper_busy;

  logic                result_valid;
  logic                result_tag;
  logic                result_zero;
  logic [3:0]          result_opt;
  logic [8:0]          result_code_len;
  logic                result_run_emit;
  logic [6:0]          result_run_fs;
  logic                result_run_ref;
  logic [6:0]          result_run_len;
  logic [8:0]          result_emit_len;
  logic [5:0]          result_carry_len;
  logic                result_carry_ref;
  logic                result_new_run;
  logic                select_busy;
  logic                buffer_busy;

  // INPUT
  lane_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (lane_id),
    .s_tvalid    (s_tvalid),
    .s_tready    (s_tready),
    .s_tdata     (s_tdata),
    .s_tuser     (s_tuser),
    .write_wait  (write_wait),
    .write_valid (write_valid),
    .position    (position),
    .write_data  (write_data),
    .frame_cut   (frame_cut),
    .drops       (drops),
    .busy        (input_busy)
  );

  // BLOCK STORE
  block_store #(
    .SAMPLES_PER_CYCLE (N)
  ) u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .chan_en          (chan_en),
    .ref_interval     (ref_interval),
    .write_valid      (write_valid),
    .position         (position),
    .write_data       (write_data),
    .frame_cut        (frame_cut),
    .write_wait       (write_wait),
    .block_ready      (block_ready),
    .block_tag        (block_tag),
    .read_chan        (read_chan),
    .block_start      (block_start),
    .block_last_index (block_last_index),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_tag         (beat_tag),
    .beat_data        (beat_data),
    .busy             (store_busy),
    .even_wr_en       (even_wr_en),
    .even_wr_addr     (even_wr_addr),
    .even_wr_data     (even_wr_data),
    .even_rd_en       (even_rd_en),
    .even_rd_addr     (even_rd_addr),
    .even_rd_data     (even_rd_data),
    .odd_wr_en        (odd_wr_en),
    .odd_wr_addr      (odd_wr_addr),
    .odd_wr_data      (odd_wr_data),
    .odd_rd_en        (odd_rd_en),
    .odd_rd_addr      (odd_rd_addr),
    .odd_rd_data      (odd_rd_data)
  );

  // CONTEXT
  context_fetch u_context (
    .clk              (clk),
    .rst_n            (rst_n),
    .block_start      (block_start),
    .block_chan       (read_chan),
    .block_tag        (block_tag),
    .block_last_index (block_last_index),
    .done_valid       (blk_done),
    .done_chan        (blk_chan),
    .ctx_rd_en        (ctx_rd_en),
    .ctx_rd_addr      (ctx_rd_addr),
    .ctx_rd_data      (ctx_rd_data),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_tag         (word_tag),
    .word_data        (word_data),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .head_is_ref      (head_is_ref),
    .head_end_seg     (head_end_seg),
    .head_next_index  (head_next_index),
    .head_pending     (head_pending),
    .head_run_ref     (head_run_ref),
    .busy             (context_busy)
  );

  // MAPPER
  mapper #(
    .SAMPLES_PER_CYCLE (N)
  ) u_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_tag     (beat_tag),
    .beat_data    (beat_data),
    .context_last (word_data[15:0]),
    .head_is_ref  (head_is_ref),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sample_tag   (sample_tag),
    .sample_data  (sample_data),
    .resid_valid  (resid_valid),
    .resid_index  (resid_index),
    .resid_tag    (resid_tag),
    .resid_data   (resid_data),
    .busy         (mapper_busy)
  );

  // OPTION CHOICE
  option_select #(
    .SAMPLES_PER_CYCLE (N)
  ) u_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .resid_valid      (resid_valid),
    .resid_index      (resid_index),
    .resid_tag        (resid_tag),
    .resid_data       (resid_data),
    .head_is_ref      (head_is_ref),
    .head_end_seg     (head_end_seg),
    .head_pending     (head_pending),
    .head_run_ref     (head_run_ref),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_zero      (result_zero),
    .result_opt       (result_opt),
    .result_code_len  (result_code_len),
    .result_run_emit  (result_run_emit),
    .result_run_fs    (result_run_fs),
    .result_run_ref   (result_run_ref),
    .result_run_len   (result_run_len),
    .result_emit_len  (result_emit_len),
    .result_carry_len (result_carry_len),
    .result_carry_ref (result_carry_ref),
    .result_new_run   (result_new_run),
    .busy             (select_busy)
  );

  // RECORD BUFFERS
  residual_buffer #(
    .SAMPLES_PER_CYCLE (N)
  ) u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .query_chan         (read_chan),
    .block_ready        (block_ready),
    .block_tag          (block_tag),
    .block_start        (block_start),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word_tag           (word_tag),
    .word_data          (word_data),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_is_ref        (head_is_ref),
    .head_next_index    (head_next_index),
    .sample_valid       (sample_valid),
    .sample_index       (sample_index),
    .sample_tag         (sample_tag),
    .sample_data        (sample_data),
    .resid_valid        (resid_valid),
    .resid_index        (resid_index),
    .resid_tag          (resid_tag),
    .resid_data         (resid_data),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_zero        (result_zero),
    .result_opt         (result_opt),
    .result_code_len    (result_code_len),
    .result_run_emit    (result_run_emit),
    .result_run_fs      (result_run_fs),
    .result_run_ref     (result_run_ref),
    .result_run_len     (result_run_len),
    .result_emit_len    (result_emit_len),
    .result_carry_len   (result_carry_len),
    .result_carry_ref   (result_carry_ref),
    .result_new_run     (result_new_run),
    .blk_valid          (blk_valid),
    .blk_done           (blk_done),
    .blk_chan           (blk_chan),
    .blk_is_ref         (blk_is_ref),
    .blk_ref_sample     (blk_ref_sample),
    .blk_zero           (blk_zero),
    .blk_opt            (blk_opt),
    .blk_code_len       (blk_code_len),
    .blk_run_emit       (blk_run_emit),
    .blk_run_fs         (blk_run_fs),
    .blk_run_ref        (blk_run_ref),
    .blk_run_ref_sample (blk_run_ref_sample),
    .blk_run_len        (blk_run_len),
    .blk_emit_len       (blk_emit_len),
    .blk_ctx0           (blk_ctx0),
    .blk_ctx1           (blk_ctx1),
    .blk_ctx2           (blk_ctx2),
    .blk_ctx3           (blk_ctx3),
    .blk_resid          (blk_resid),
    .busy               (buffer_busy)
  );

  assign busy = input_busy | store_busy | context_busy | mapper_busy | select_busy | buffer_busy;

endmodule
