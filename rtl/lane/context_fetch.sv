// Context read of a block's channel, with the context-valid flops and the decode of word 0.
module context_fetch (
  input  logic        clk,
  input  logic        rst_n,

  // BLOCK START
  input  logic        block_start,
  input  logic [4:0]  block_chan,
  input  logic        block_tag,
  input  logic [5:0]  block_last_index,

  // CONTEXT WRITTEN BACK
  input  logic        done_valid,
  input  logic [4:0]  done_chan,

  // CONTEXT MACRO READ PORT
  output logic        ctx_rd_en,
  output logic [7:0]  ctx_rd_addr,
  input  logic [31:0] ctx_rd_data,

  // WORDS, IN STEP WITH THE READ DATA
  output logic        word_valid,
  output logic [1:0]  word_index,
  output logic        word_tag,
  output logic [31:0] word_data,        // zero when the channel's context is not valid

  // WORD 0 DECODE, HELD UNTIL THE NEXT BLOCK'S WORD 0
  output logic        head_valid,       // one cycle, when the fields below change
  output logic        head_tag,
  output logic        head_is_ref,
  output logic        head_end_seg,
  output logic [5:0]  head_next_index,
  output logic [5:0]  head_pending,
  output logic        head_run_ref,     // the run that this block joins or starts begins at a reference

  output logic        busy
);

  logic [31:0] context_valid;
  logic        issuing;
  logic [1:0]  issue_word;
  logic        issue;
  logic [4:0]  fetch_chan;
  logic        fetch_valid;
  logic        fetch_tag;
  logic [5:0]  fetch_last_index;
  logic        read_valid;
  logic        read_ok;
  logic        read_tag;
  logic [1:0]  read_word;
  logic        macro_valid;
  logic        macro_ok;
  logic        macro_tag;
  logic [1:0]  macro_word;
  logic        word_ok;

  // CONTEXT-VALID FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (done_valid) begin
      context_valid[done_chan] <= 1'b1;
    end
  end

  // READ SEQUENCE
  assign issue = block_start | issuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing          <= 1'b0;
      issue_word       <= '0;
      fetch_chan       <= '0;
      fetch_valid      <= 1'b0;
      fetch_tag        <= 1'b0;
      fetch_last_index <= '0;
    end else if (block_start) begin
      issuing          <= 1'b1;
      issue_word       <= 2'd1;
      fetch_chan       <= block_chan;
      fetch_valid      <= context_valid[block_chan];
      fetch_tag        <= block_tag;
      fetch_last_index <= block_last_index;
    end else if (issuing) begin
      issuing    <= issue_word != 2'd3;
      issue_word <= issue_word + 2'd1;
    end
  end

  // An invalid context is never read: its words are replaced by zero at the output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_rd_en   <= 1'b0;
      ctx_rd_addr <= '0;
      read_valid  <= 1'b0;
      read_ok     <= 1'b0;
      read_tag    <= 1'b0;
      read_word   <= '0;
    end else begin
      read_valid <= issue;
      ctx_rd_en  <= block_start ? context_valid[block_chan] : issuing & fetch_valid;
      if (issue) begin
        ctx_rd_addr <= block_start ? {block_chan, 3'd0} : {fetch_chan, 1'b0, issue_word};
        read_ok     <= block_start ? context_valid[block_chan] : fetch_valid;
        read_tag    <= block_start ? block_tag : fetch_tag;
        read_word   <= block_start ? 2'd0 : issue_word;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_ok    <= 1'b0;
      macro_tag   <= 1'b0;
      macro_word  <= '0;
      word_valid  <= 1'b0;
      word_ok     <= 1'b0;
      word_tag    <= 1'b0;
      word_index  <= '0;
    end else begin
      macro_valid <= read_valid;
      word_valid  <= macro_valid;
      if (read_valid) begin
        macro_ok   <= read_ok;
        macro_tag  <= read_tag;
        macro_word <= read_word;
      end
      if (macro_valid) begin
        word_ok    <= macro_ok;
        word_tag   <= macro_tag;
        word_index <= macro_word;
      end
    end
  end

  assign word_data = word_ok ? ctx_rd_data : 32'd0;

  // WORD 0 DECODE
  logic [5:0] block_index;
  logic       block_is_ref;
  logic       block_end_seg;
  logic [5:0] block_pending;

  assign block_index   = word_data[21:16];
  assign block_is_ref  = block_index == 6'd0;
  assign block_end_seg = block_index >= fetch_last_index;
  assign block_pending = word_data[27:22];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      head_tag        <= 1'b0;
      head_is_ref     <= 1'b0;
      head_end_seg    <= 1'b0;
      head_next_index <= '0;
      head_pending    <= '0;
      head_run_ref    <= 1'b0;
    end else begin
      head_valid <= word_valid && word_index == 2'd0;
      if (word_valid && word_index == 2'd0) begin
        head_tag        <= word_tag;
        head_is_ref     <= block_is_ref;
        head_end_seg    <= block_end_seg;
        head_next_index <= block_end_seg ? 6'd0 : block_index + 6'd1;
        head_pending    <= block_pending;
        head_run_ref    <= block_pending == 6'd0 ? block_is_ref : word_data[28];
      end
    end
  end

  assign busy = issuing | read_valid | macro_valid | word_valid | head_valid;

endmodule
