// Block store control: corner-turn addressing, frame bookkeeping and the read and write order rules.
module block_store #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [31:0]                    chan_en,
  input  logic [5:0]                     ref_interval,

  // WRITES FROM THE INPUT
  input  logic                           write_valid,
  input  logic [8:0]                     position,
  input  logic [15:0]                    write_data,
  input  logic                           frame_cut,
  output logic                           write_wait,

  // READER
  input  logic                           block_ready,     // a buffer is free and read_chan is not held
  input  logic                           block_tag,       // buffer of the next block
  output logic [4:0]                     read_chan,
  output logic                           block_start,     // beat 0 of read_chan is issued at this edge
  output logic [5:0]                     block_last_index,

  // BEATS, IN STEP WITH THE READ DATA
  output logic                           beat_valid,
  output logic [3:0]                     beat_index,
  output logic                           beat_tag,
  output logic [16*SAMPLES_PER_CYCLE-1:0] beat_data,

  output logic                           busy,

  // MACROS
  output logic                           even_wr_en,
  output logic [7:0]                     even_wr_addr,
  output logic [15:0]                    even_wr_data,
  output logic                           even_rd_en,
  output logic [7:0]                     even_rd_addr,
  input  logic [15:0]                    even_rd_data,
  output logic                           odd_wr_en,
  output logic [7:0]                     odd_wr_addr,
  output logic [15:0]                    odd_wr_data,
  output logic                           odd_rd_en,
  output logic [7:0]                     odd_rd_addr,
  input  logic [15:0]                    odd_rd_data
);

  localparam bit DUAL      = SAMPLES_PER_CYCLE == 2;
  localparam int BEATS     = 16 / SAMPLES_PER_CYCLE;
  localparam int ADDR_BITS = DUAL ? 8 : 9;
  localparam int ROT_BITS  = DUAL ? 3 : 4;
  localparam int ROT_STEP  = DUAL ? 3 : 4;
  localparam int ROT_MOD   = DUAL ? 8 : 9;

  typedef logic [ADDR_BITS-1:0] address_t;
  typedef logic [ROT_BITS-1:0]  rotation_t;

  // ROTATION FUNCTIONS
  function automatic address_t rotate_right(input address_t value, input rotation_t amount);
    return (value >> amount) | (value << (ADDR_BITS - int'(amount)));
  endfunction

  function automatic address_t rotate_left(input address_t value, input rotation_t amount);
    return (value << amount) | (value >> (ADDR_BITS - int'(amount)));
  endfunction

  // Channel of the slot's read index, for the assertions only.
  function automatic logic [4:0] slot_channel(input address_t value, input rotation_t amount);
    return 5'(rotate_left(value, amount) >> (ADDR_BITS - 5));
  endfunction

  function automatic rotation_t rotation_next(input rotation_t rotation);
    logic [ROT_BITS:0] sum;
    sum = {1'b0, rotation} + (ROT_BITS+1)'(ROT_STEP);
    if (sum >= (ROT_BITS+1)'(ROT_MOD)) begin
      sum = sum - (ROT_BITS+1)'(ROT_MOD);
    end
    return sum[ROT_BITS-1:0];
  endfunction

  // Rotation of a frame a number of frames away, for the assertions only.
  function automatic rotation_t rotation_shift(input rotation_t rotation, input int frames);
    int value;
    value = (int'(rotation) + frames * ROT_STEP) % ROT_MOD;
    if (value < 0) begin
      value = value + ROT_MOD;
    end
    return rotation_t'(value);
  endfunction

  // FRAME BOOKKEEPING
  logic [1:0]   write_frame;            // frame of the next write, modulo 4
  logic [1:0]   read_frame;
  logic [1:0]   frame_lag;              // frames written but not yet read through, 0 to 2
  rotation_t    write_rotation;         // 3f mod 8 (4f mod 9 at N = 1)
  rotation_t    read_rotation;          // 3(f + 1) mod 8 (4(f + 1) mod 9 at N = 1)
  logic [31:0]  frame_enable [2];
  logic [5:0]   frame_last_index [2];
  logic [5:0]   frame_channels [2];     // channels whose sample 15 was written, for ended frames
  logic         frame_started;
  logic         frame_end;
  logic [5:0]   cut_channels;

  assign frame_lag     = write_frame - read_frame;
  assign frame_started = position != 9'd0;
  assign frame_end     = (write_valid && position == 9'd511) || frame_cut;
  assign cut_channels  = position[8:5] == 4'hf ? {1'b0, position[4:0]} : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame    <= '0;
      write_rotation <= '0;
    end else if (frame_end) begin
      write_frame    <= write_frame + 2'd1;
      write_rotation <= rotation_next(write_rotation);
    end
  end

  // Each frame keeps its own copy of the enables and the interval from its first write on.
  for (genvar slot = 0; slot < 2; slot++) begin : g_frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_enable[slot]     <= '0;
        frame_last_index[slot] <= '0;
      end else if (write_valid && position == 9'd0 && write_frame[0] == slot[0]) begin
        frame_enable[slot]     <= chan_en;
        frame_last_index[slot] <= ref_interval - 6'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_channels[slot] <= '0;
      end else if (frame_end && write_frame[0] == slot[0]) begin
        frame_channels[slot] <= frame_cut ? cut_channels : 6'd32;
      end
    end
  end

  // WRITE ORDER
  // Rule 2: the write of index w waits for the previous frame to pass read channel w[7:3].
  address_t     write_index;
  address_t     write_address;
  logic [4:0]   write_channel;

  if (DUAL) begin : g_write_dual
    assign write_index = {position[8:6], position[4:0]};
  end else begin : g_write_single
    assign write_index = position;
  end

  assign write_channel = write_index[ADDR_BITS-1 -: 5];
  assign write_address = rotate_right(write_index, write_rotation);
  assign write_wait    = frame_lag == 2'd2 || (frame_lag == 2'd1 && read_chan <= write_channel);

  // WRITE REGISTER
  logic         write_odd;
  logic [7:0]   store_wr_addr;
  logic [15:0]  store_wr_data;

  if (DUAL) begin : g_odd_dual
    assign write_odd = position[5];
  end else begin : g_odd_single
    assign write_odd = write_address[ADDR_BITS-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_wr_en    <= 1'b0;
      odd_wr_en     <= 1'b0;
      store_wr_addr <= '0;
      store_wr_data <= '0;
    end else begin
      even_wr_en <= write_valid & ~write_odd;
      odd_wr_en  <= write_valid & write_odd;
      if (write_valid) begin
        store_wr_addr <= write_address[7:0];
        store_wr_data <= write_data;
      end
    end
  end

  assign even_wr_addr = store_wr_addr;
  assign odd_wr_addr  = store_wr_addr;
  assign even_wr_data = store_wr_data;
  assign odd_wr_data  = store_wr_data;

  // READER
  logic         reading;
  logic [3:0]   beat;
  logic [3:0]   issue_beat;
  logic         frame_ended;
  logic         frame_ready;
  logic         channel_enabled;
  logic         channel_missing;
  logic         channel_written;
  logic         skip_frame;
  logic         skip_channel;
  logic         last_wait;
  logic         channel_done;
  logic         next_frame;
  logic         issue;
  logic         read_waits_input;
  address_t     read_index;
  address_t     read_address;

  assign frame_ended     = frame_lag != 2'd0;
  assign frame_ready     = frame_ended || frame_started;
  assign channel_enabled = frame_enable[read_frame[0]][read_chan];
  assign channel_missing = frame_ended && {1'b0, read_chan} >= frame_channels[read_frame[0]];

  // Rule 1: a channel of the frame being written is read once its sample 15 is in.
  assign channel_written = frame_ended || (position[8:5] == 4'hf && position[4:0] > read_chan);

  // The reader never passes the end of the frame being written: a disabled channel 31 is
  // skipped only once the frame has ended.
  assign last_wait    = !frame_ended && read_chan == 5'd31;
  assign skip_frame   = !reading && frame_ready && channel_missing;
  assign skip_channel = !reading && frame_ready && !channel_missing && !channel_enabled && !last_wait;
  assign block_start  = !reading && frame_ready && !channel_missing && channel_enabled &&
                        channel_written && block_ready;
  assign channel_done = reading && beat == 4'(BEATS - 1);
  assign next_frame   = skip_frame || ((skip_channel || channel_done) && read_chan == 5'd31);
  assign issue        = block_start | reading;
  assign issue_beat   = reading ? beat : 4'd0;

  assign block_last_index = frame_last_index[read_frame[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      beat    <= '0;
    end else if (block_start) begin
      reading <= 1'b1;
      beat    <= 4'd1;
    end else if (reading) begin
      reading <= !channel_done;
      beat    <= beat + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame    <= '0;
      read_rotation <= rotation_t'(ROT_STEP);
      read_chan     <= '0;
    end else if (next_frame) begin
      read_frame    <= read_frame + 2'd1;
      read_rotation <= rotation_next(read_rotation);
      read_chan     <= '0;
    end else if (skip_channel || channel_done) begin
      read_chan <= read_chan + 5'd1;
    end
  end

  if (DUAL) begin : g_read_dual
    assign read_index = {read_chan, issue_beat[2:0]};
  end else begin : g_read_single
    assign read_index = {read_chan, issue_beat};
  end

  assign read_address = rotate_right(read_index, read_rotation);

  // READ PIPELINE
  logic         read_valid;
  logic [7:0]   store_rd_addr;
  logic [3:0]   issue_index;
  logic         issue_tag;
  logic         block_tag_held;
  logic         macro_valid;
  logic [3:0]   macro_index;
  logic         macro_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_tag_held <= 1'b0;
    end else if (block_start) begin
      block_tag_held <= block_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      issue_index   <= '0;
      issue_tag     <= 1'b0;
      store_rd_addr <= '0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        issue_index   <= issue_beat;
        issue_tag     <= block_start ? block_tag : block_tag_held;
        store_rd_addr <= read_address[7:0];
      end
    end
  end

  assign even_rd_addr = store_rd_addr;
  assign odd_rd_addr  = store_rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_index <= '0;
      macro_tag   <= 1'b0;
      beat_valid  <= 1'b0;
      beat_index  <= '0;
      beat_tag    <= 1'b0;
    end else begin
      macro_valid <= read_valid;
      beat_valid  <= macro_valid;
      if (read_valid) begin
        macro_index <= issue_index;
        macro_tag   <= issue_tag;
      end
      if (macro_valid) begin
        beat_index <= macro_index;
        beat_tag   <= macro_tag;
      end
    end
  end

  // MACRO SELECT
  // At N = 2 both macros are read together, at N = 1 address bit 8 picks one of them.
  if (DUAL) begin : g_read_dual_macro
    assign even_rd_en = read_valid;
    assign odd_rd_en  = read_valid;
    assign beat_data  = {odd_rd_data, even_rd_data};
  end else begin : g_read_single_macro
    logic issue_odd;
    logic macro_odd;
    logic beat_odd;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_odd <= 1'b0;
        macro_odd <= 1'b0;
        beat_odd  <= 1'b0;
      end else begin
        if (issue) begin
          issue_odd <= read_address[ADDR_BITS-1];
        end
        if (read_valid) begin
          macro_odd <= issue_odd;
        end
        if (macro_valid) begin
          beat_odd <= macro_odd;
        end
      end
    end

    assign even_rd_en = read_valid & ~issue_odd;
    assign odd_rd_en  = read_valid & issue_odd;
    assign beat_data  = beat_odd ? odd_rd_data : even_rd_data;
  end

  // ACTIVITY
  // A reader that waits for samples of the frame being written needs no clock until they come.
  assign read_waits_input = !reading && (!frame_ready ||
                            (!frame_ended && (channel_enabled ? !channel_written : last_wait)));

  assign busy = !read_waits_input | even_wr_en | odd_wr_en | read_valid | macro_valid | beat_valid;

  // ORDER ASSERTIONS
  // The checks rebuild each access from its macro address and the other side's rotation, so a
  // wrong rotation on either side is caught as well as a wrong decision.
  address_t     check_read_slot;
  logic [4:0]   check_write_chan;
  logic         check_read_written;
  logic         check_write_free;

  assign check_read_slot    = rotate_left(read_address, rotation_shift(write_rotation, -int'(frame_lag)));
  assign check_read_written = frame_ended ?
                              {1'b0, check_read_slot[4:0]} < frame_channels[read_frame[0]] :
                              position[8:5] == 4'hf && position[4:0] > check_read_slot[4:0];
  assign check_write_chan = slot_channel(write_address, rotation_shift(read_rotation, int'(frame_lag) - 1));
  assign check_write_free = frame_lag == 2'd0 || (frame_lag == 2'd1 && read_chan > check_write_chan);

  // Rule 1: the slot read holds the wanted sample pair of this frame, and its sample 15 is in.
  assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> check_read_slot[4:0] == read_chan &&
              check_read_slot[ADDR_BITS-1:5] == issue_beat[ADDR_BITS-6:0] &&
              check_read_written);

  // Rule 2: a write goes only to a slot whose previous contents were read or skipped.
  assert property (@(posedge clk) disable iff (!rst_n)
    write_valid |-> check_write_free);

  assert property (@(posedge clk) disable iff (!rst_n)
    frame_lag != 2'd3);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(even_wr_en && even_rd_en && even_wr_addr == even_rd_addr));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(odd_wr_en && odd_rd_en && odd_wr_addr == odd_rd_addr));

endmodule
