// Lane input: register slice, channel check against the frame position, resynchronization and drop count.
module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,

  // LANE PINS
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [15:0] s_tdata,
  input  logic [6:0]  s_tuser,

  // TO THE BLOCK STORE
  input  logic        write_wait,       // the write at position would overtake a read
  output logic        write_valid,      // the head sample is written at this edge
  output logic [8:0]  position,         // frame position of the next write, 0 while out of frame
  output logic [15:0] write_data,
  output logic        frame_cut,        // a mismatch ends a frame that has been started

  output logic [15:0] drops,
  output logic        busy
);

  logic        head_valid;
  logic        head_ready;
  logic [15:0] head_data;
  logic [6:0]  head_user;
  logic        in_frame;
  logic        stall;
  logic        expected;
  logic        frame_start;
  logic        mismatch;
  logic        drop;

  // INPUT SLICE
  assign stall = in_frame & write_wait;

  axis_slice #(
    .WIDTH (23)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .stall     (stall),
    .in_valid  (s_tvalid),
    .in_ready  (s_tready),
    .in_data   ({s_tuser, s_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_user, head_data})
  );

  // CHANNEL CHECK
  assign expected    = in_frame && head_user == {position[4:0], lane_id};
  assign frame_start = head_user == {5'd0, lane_id};
  assign mismatch    = in_frame && !expected;

  // A mismatching sample that is local channel 0 stays at the head for one cycle, so that
  // it is taken again out of frame and starts the next frame at position 0.
  assign write_valid = head_valid && (expected || (!in_frame && frame_start)) && !write_wait;
  assign drop        = head_valid && !expected && !frame_start;
  assign head_ready  = write_valid | drop;
  assign frame_cut   = head_valid && mismatch && position != 9'd0;
  assign write_data  = head_data;

  // FRAME POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      position <= '0;
    end else if (head_valid && mismatch) begin
      in_frame <= 1'b0;
      position <= '0;
    end else if (write_valid) begin
      in_frame <= 1'b1;
      position <= position + 9'd1;
    end
  end

  // DROP COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (drop && drops != 16'hffff) begin
      drops <= drops + 16'd1;
    end
  end

  // The slice's ready register must also settle after a stall change before the gate closes.
  assign busy = head_valid | (s_tready == stall);

endmodule
