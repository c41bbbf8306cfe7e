// Writes a block's four context words back and then releases its record.
module context_writeback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  chan,
  input  logic [31:0] word0,
  input  logic [31:0] word1,
  input  logic [31:0] word2,
  input  logic        final_valid,        // word3 holds the packet's partial word
  input  logic [31:0] word3,
  output logic        ctx_wr_en,
  output logic [7:0]  ctx_wr_addr,
  output logic [31:0] ctx_wr_data,
  output logic        blk_done,
  output logic        busy
);

  typedef enum logic [1:0] {
    STEP_WORD0,
    STEP_WORD1,
    STEP_WORD2,
    STEP_WORD3
  } step_t;

  step_t step;

  // The writes leave straight from the step register and the stable record, so
  // the last one and blk_done share the cycle in which the partial word is known.
  always_comb begin
    ctx_wr_en   = 1'b0;
    ctx_wr_addr = {chan, 1'b0, step};
    ctx_wr_data = word0;
    blk_done    = 1'b0;
    unique case (step)
      STEP_WORD0: begin
        ctx_wr_en = start;
      end
      STEP_WORD1: begin
        ctx_wr_en   = 1'b1;
        ctx_wr_data = word1;
      end
      STEP_WORD2: begin
        ctx_wr_en   = 1'b1;
        ctx_wr_data = word2;
      end
      STEP_WORD3: begin
        ctx_wr_en   = final_valid;
        ctx_wr_data = word3;
        blk_done    = final_valid;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_WORD0;
    end else if (ctx_wr_en) begin
      step <= step_t'(step + 2'd1);
    end
  end

  assign busy = (step != STEP_WORD0);

endmodule
