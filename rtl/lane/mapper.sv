// Unit-delay predictor and residual mapping of the samples read in one beat.
module mapper #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // BEATS FROM THE BLOCK STORE
  input  logic                            beat_valid,
  input  logic [3:0]                      beat_index,
  input  logic                            beat_tag,
  input  logic [16*SAMPLES_PER_CYCLE-1:0] beat_data,
  input  logic [15:0]                     context_last,   // in step with beat 0
  input  logic                            head_is_ref,    // from the cycle after beat 0

  // SAMPLES, ONE CYCLE AFTER THE BEAT
  output logic                            sample_valid,
  output logic [3:0]                      sample_index,
  output logic                            sample_tag,
  output logic [16*SAMPLES_PER_CYCLE-1:0] sample_data,

  // RESIDUALS, IN STEP WITH THE SAMPLES
  output logic                            resid_valid,
  output logic [3:0]                      resid_index,
  output logic                            resid_tag,
  output logic [16*SAMPLES_PER_CYCLE-1:0] resid_data,

  output logic                            busy
);

  localparam int N = SAMPLES_PER_CYCLE;

  logic [15:0]  prediction [N];
  logic [16:0]  delta [N];
  logic [17:0]  excess [N];              // x - 2 xp
  logic         stage_sign [N];
  logic [14:0]  stage_low [N];
  logic         stage_over [N];
  logic         stage_upper [N];
  logic [15:0]  mapped [N];

  // PREDICTION
  // Sample 0 of a block is predicted from the context, the rest from the sample before.
  for (genvar lane = 0; lane < N; lane++) begin : g_predict
    if (lane == 0) begin : g_first
      assign prediction[lane] = beat_index == 4'd0 ? context_last : sample_data[16*N-1 -: 16];
    end else begin : g_next
      assign prediction[lane] = beat_data[16*lane-16 +: 16];
    end

    assign delta[lane]  = {1'b0, beat_data[16*lane +: 16]} - {1'b0, prediction[lane]};
    assign excess[lane] = {2'b00, beat_data[16*lane +: 16]} - {1'b0, prediction[lane], 1'b0};
  end

  // ERROR AND RANGE
  // The error lies outside [-t, t] when x > 2 xp below mid-scale, or x - 2 xp <= -65536 above.
  for (genvar lane = 0; lane < N; lane++) begin : g_stage_a
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_sign[lane]  <= 1'b0;
        stage_low[lane]   <= '0;
        stage_over[lane]  <= 1'b0;
        stage_upper[lane] <= 1'b0;
      end else if (beat_valid) begin
        stage_sign[lane]  <= delta[lane][16];
        stage_low[lane]   <= delta[lane][14:0];
        stage_upper[lane] <= prediction[lane][15];
        if (prediction[lane][15]) begin
          stage_over[lane] <= excess[lane][17] && (!excess[lane][16] || excess[lane][15:0] == 16'd0);
        end else begin
          stage_over[lane] <= !excess[lane][17] && excess[lane][16:0] != 17'd0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
      sample_tag   <= 1'b0;
      sample_data  <= '0;
    end else begin
      sample_valid <= beat_valid;
      if (beat_valid) begin
        sample_index <= beat_index;
        sample_tag   <= beat_tag;
        sample_data  <= beat_data;
      end
    end
  end

  // MAPPING
  for (genvar lane = 0; lane < N; lane++) begin : g_map
    logic [15:0] sample;
    assign sample = sample_data[16*lane +: 16];

    always_comb begin
      if (stage_over[lane]) begin
        mapped[lane] = stage_upper[lane] ? ~sample : sample;
      end else begin
        mapped[lane] = {stage_low[lane], 1'b0} ^ {16{stage_sign[lane]}};
      end

      // Sample 0 of a reference block is sent as the reference, so its residual is zero.
      if (lane == 0 && sample_index == 4'd0 && head_is_ref) begin
        mapped[lane] = 16'd0;
      end
    end
  end

  // The residuals leave without a register: the buffers and the length terms register them.
  assign resid_valid = sample_valid;
  assign resid_index = sample_index;
  assign resid_tag   = sample_tag;

  for (genvar lane = 0; lane < N; lane++) begin : g_resid
    assign resid_data[16*lane +: 16] = mapped[lane];
  end

  assign busy = sample_valid;

endmodule
