// Lane back end: codes block records into packet words and writes contexts back.
module lane_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,
  input  logic         blk_valid,
  output logic         blk_done,
  input  logic [4:0]   blk_chan,
  input  logic         blk_is_ref,
  input  logic [15:0]  blk_ref_sample,
  input  logic         blk_zero,
  input  logic [3:0]   blk_opt,
  input  logic [8:0]   blk_code_len,
  input  logic         blk_run_emit,
  input  logic [6:0]   blk_run_fs,
  input  logic         blk_run_ref,
  input  logic [15:0]  blk_run_ref_sample,
  input  logic [6:0]   blk_run_len,
  input  logic [8:0]   blk_emit_len,
  input  logic [31:0]  blk_ctx0,
  input  logic [31:0]  blk_ctx1,
  input  logic [31:0]  blk_ctx2,
  input  logic [31:0]  blk_ctx3,
  input  logic [255:0] blk_resid,
  output logic         ctx_wr_en,
  output logic [7:0]   ctx_wr_addr,
  output logic [31:0]  ctx_wr_data,
  input  logic         rel_valid,
  input  logic [4:0]   rel_chan,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [2:0]   wr_bank,
  output logic [8:0]   wr_addr,
  output logic [31:0]  wr_data,
  output logic         wr_last,
  output logic         busy
);

  // RECORD HANDSHAKE
  // The front updates its record at the edge where it sees blk_done, so the
  // record of the next cycle is a new one.
  logic block_active;
  logic start;

  assign start = blk_valid && !block_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
    end else if (blk_done) begin
      block_active <= 1'b0;
    end else if (start) begin
      block_active <= 1'b1;
    end
  end

  // PACKET PLAN
  logic [8:0]  position;
  logic        packet_empty;
  logic        emitting;
  logic [9:0]  append_end;
  logic        need_fill;
  logic        need_header;
  logic [9:0]  emission_end;
  logic        packet_complete;
  logic        advance;
  logic [31:0] next_state;

  assign position        = {blk_ctx2[18:15], blk_ctx2[23:19]};
  assign packet_empty    = (position == 9'd0);
  assign emitting        = (blk_emit_len != 9'd0);
  assign append_end      = {1'b0, position} + {1'b0, blk_emit_len};
  assign need_fill       = emitting && !packet_empty && (append_end > 10'd512);
  assign need_header     = emitting && (packet_empty || need_fill);
  assign emission_end    = need_header ? 10'd48 + {1'b0, blk_emit_len} : append_end;
  assign packet_complete = emitting && (emission_end == 10'd512);
  assign advance         = need_fill || packet_complete;

  // Word 2 is written two cycles after the start, so it is registered there and
  // the context write leaves from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_state <= '0;
    end else if (start) begin
      next_state        <= '0;
      next_state[13:0]  <= blk_ctx2[13:0] + {13'd0, advance};
      next_state[14]    <= blk_ctx2[14] ^ advance;
      next_state[18:15] <= packet_complete ? 4'd0 : emission_end[8:5];
      next_state[23:19] <= packet_complete ? 5'd0 : emission_end[4:0];
    end
  end

  // PACKER LOAD
  logic load_wait;
  logic load;
  logic load_ready;

  assign load = (start || load_wait) && emitting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wait <= 1'b0;
    end else begin
      load_wait <= load && !load_ready;
    end
  end

  // CODER
  logic        chunk_valid;
  logic        chunk_ready;
  logic [63:0] chunk_data;
  logic [6:0]  chunk_len;
  logic        chunk_last;
  logic        coder_busy;

  block_coder u_coder (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .blk_is_ref         (blk_is_ref),
    .blk_ref_sample     (blk_ref_sample),
    .blk_zero           (blk_zero),
    .blk_opt            (blk_opt),
    .blk_run_emit       (blk_run_emit),
    .blk_run_fs         (blk_run_fs),
    .blk_run_ref        (blk_run_ref),
    .blk_run_ref_sample (blk_run_ref_sample),
    .blk_emit_len       (blk_emit_len),
    .blk_resid          (blk_resid),
    .chunk_valid        (chunk_valid),
    .chunk_ready        (chunk_ready),
    .chunk_data         (chunk_data),
    .chunk_len          (chunk_len),
    .chunk_last         (chunk_last),
    .busy               (coder_busy)
  );

  // PACKER
  logic        credit_avail;
  logic        credit_take;
  logic [4:0]  credit_chan;
  logic        word_valid;
  logic        word_ready;
  logic [2:0]  word_bank;
  logic [8:0]  word_addr;
  logic [31:0] word_data;
  logic        word_last;
  logic        merged;
  logic [31:0] partial;
  logic        packer_busy;

  packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_id      (lane_id),
    .load         (load),
    .load_ready   (load_ready),
    .load_chan    (blk_chan),
    .load_state   (blk_ctx2[23:0]),
    .load_partial (blk_ctx3),
    .load_fill    (need_fill),
    .load_header  (need_header),
    .chunk_valid  (chunk_valid),
    .chunk_ready  (chunk_ready),
    .chunk_data   (chunk_data),
    .chunk_len    (chunk_len),
    .chunk_last   (chunk_last),
    .credit_avail (credit_avail),
    .credit_take  (credit_take),
    .credit_chan  (credit_chan),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_bank    (word_bank),
    .word_addr    (word_addr),
    .word_data    (word_data),
    .word_last    (word_last),
    .merged       (merged),
    .partial      (partial),
    .busy         (packer_busy)
  );

  // CREDITS
  slot_credits u_credits (
    .clk       (clk),
    .rst_n     (rst_n),
    .rel_valid (rel_valid),
    .rel_chan  (rel_chan),
    .take      (credit_take),
    .take_chan (credit_chan),
    .avail     (credit_avail)
  );

  // CONTEXT WRITE-BACK
  logic        final_valid;
  logic [31:0] final_partial;
  logic        writeback_busy;

  assign final_valid   = merged || !emitting;
  assign final_partial = emitting ? partial : blk_ctx3;

  context_writeback u_writeback (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .chan        (blk_chan),
    .word0       (blk_ctx0),
    .word1       (blk_ctx1),
    .word2       (next_state),
    .final_valid (final_valid),
    .word3       (final_partial),
    .ctx_wr_en   (ctx_wr_en),
    .ctx_wr_addr (ctx_wr_addr),
    .ctx_wr_data (ctx_wr_data),
    .blk_done    (blk_done),
    .busy        (writeback_busy)
  );

  // WRITE PORT
  axis_slice #(
    .WIDTH (45)
  ) u_write_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .stall     (1'b0),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   ({word_bank, word_addr, word_data, word_last}),
    .out_valid (wr_valid),
    .out_ready (wr_ready),
    .out_data  ({wr_bank, wr_addr, wr_data, wr_last})
  );

  assign busy = blk_valid || block_active || coder_busy || packer_busy || writeback_busy || wr_valid;

  // CHECKS
  // The checks sample rst_n through disable iff, while the flops reset on it.
  // verilator lint_off SYNCASYNCNET
  // The record's lengths are the front's; the chunks must add up to them.
  logic [9:0] chunk_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_total <= '0;
    end else if (start) begin
      chunk_total <= '0;
    end else if (chunk_valid && chunk_ready) begin
      chunk_total <= chunk_total + {3'd0, chunk_len};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    chunk_valid && chunk_ready && chunk_last |-> chunk_total + {3'd0, chunk_len} == {1'b0, blk_emit_len});
  assert property (@(posedge clk) disable iff (!rst_n)
    blk_valid && blk_run_emit |-> blk_run_len == 7'd6 + 7'(blk_run_fs) + (blk_run_ref ? 7'd16 : 7'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
    blk_valid |-> blk_emit_len == (blk_run_emit ? {2'd0, blk_run_len} : 9'd0) + (blk_zero ? 9'd0 : blk_code_len));
  assert property (@(posedge clk) disable iff (!rst_n)
    merged |-> !start && !$past(start) && !$past(start, 2));
  assert property (@(posedge clk) disable iff (!rst_n)
    blk_valid |-> blk_ctx2[31:24] == 8'd0);
  // verilator lint_on SYNCASYNCNET

endmodule
