// Packs chunks into the channel's packet and hands out its 32-bit words.
module packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,
  input  logic        load,               // takes a block's packet state
  output logic        load_ready,
  input  logic [4:0]  load_chan,
  input  logic [23:0] load_state,         // context word 2 as read
  input  logic [31:0] load_partial,       // context word 3 as read
  input  logic        load_fill,
  input  logic        load_header,
  input  logic        chunk_valid,
  output logic        chunk_ready,
  input  logic [63:0] chunk_data,
  input  logic [6:0]  chunk_len,
  input  logic        chunk_last,
  input  logic        credit_avail,       // for credit_chan
  output logic        credit_take,
  output logic [4:0]  credit_chan,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [2:0]  word_bank,
  output logic [8:0]  word_addr,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        merged,             // the block's last chunk went in at the last edge
  output logic [31:0] partial,            // bits that stay in the packet, valid with merged
  output logic        busy
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_FILL,
    MODE_HEADER,
    MODE_DATA
  } mode_t;

  mode_t       mode;
  logic [95:0] buffer;                    // first bit in bit 95
  logic [6:0]  count;                     // bits held, 0 to 96
  logic [3:0]  word;
  logic        slot;
  logic [13:0] sequence_count;
  logic [4:0]  chan;

  // WORD OUTPUT
  logic        emit;
  logic [95:0] buffer_out;
  logic [6:0]  count_out;

  assign word_valid = (mode == MODE_FILL) || (count >= 7'd32);
  assign emit       = word_valid && word_ready;
  assign word_data  = buffer[95:64];
  assign word_last  = (word == 4'd15);
  assign word_bank  = chan[2:0] + {lane_id, 1'b0};
  assign word_addr  = {lane_id, chan[4:3], slot, word};

  always_comb begin
    buffer_out = buffer;
    count_out  = count;
    if (emit) begin
      buffer_out = {buffer[63:0], 32'd0};
      count_out  = (mode == MODE_FILL) ? 7'd0 : count - 7'd32;
    end
  end

  // HEADER
  // The header goes in with the last fill word when the credit is there, and
  // takes the emission's first chunk (an ID or run head, 21 bits at most) along.
  logic [13:0] header_sequence;
  logic [10:0] apid;
  logic [47:0] header;
  logic        fill_closing;

  assign fill_closing    = (mode == MODE_FILL) && emit && (word == 4'd15);
  assign header_sequence = sequence_count + {13'd0, mode == MODE_FILL};
  assign apid            = {4'd0, chan, lane_id};
  assign header          = {3'b000, 1'b0, 1'b0, apid, 2'b11, header_sequence, 16'd57};

  // MERGE LOOP
  logic        take_header;
  logic        header_chunk;
  logic        take_chunk;
  logic [95:0] chunk_placed;

  assign take_header  = ((mode == MODE_HEADER) || fill_closing) && credit_avail;
  assign header_chunk = take_header && (chunk_len <= 7'd48);
  assign chunk_ready  = take_header ? header_chunk : ((mode == MODE_DATA) && (count_out < 7'd32));
  assign take_chunk   = chunk_ready && chunk_valid;
  assign chunk_placed = {chunk_data, 32'd0} >> count_out[4:0];

  assign credit_take = take_header;
  assign credit_chan = chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      count  <= '0;
    end else if (load && load_ready) begin
      buffer <= {load_partial, 64'd0};
      count  <= {2'b00, load_state[23:19]};
    end else if (take_header) begin
      buffer <= {header, take_chunk ? chunk_data[63:16] : 48'd0};
      count  <= 7'd48 + (take_chunk ? chunk_len : 7'd0);
    end else if (take_chunk) begin
      buffer <= buffer_out | chunk_placed;
      count  <= count_out + chunk_len;
    end else begin
      buffer <= buffer_out;
      count  <= count_out;
    end
  end

  // PACKET POSITION
  // Word 15 closes the packet, so the slot and sequence count move on with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word           <= '0;
      slot           <= 1'b0;
      sequence_count <= '0;
      chan           <= '0;
    end else if (load && load_ready) begin
      word           <= load_state[18:15];
      slot           <= load_state[14];
      sequence_count <= load_state[13:0];
      chan           <= load_chan;
    end else if (emit) begin
      word <= word + 4'd1;
      if (word == 4'd15) begin
        slot           <= ~slot;
        sequence_count <= sequence_count + 14'd1;
      end
    end
  end

  // MODE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode   <= MODE_IDLE;
      merged <= 1'b0;
    end else begin
      merged <= 1'b0;
      unique case (mode)
        MODE_IDLE: begin
          if (load && load_ready) begin
            mode <= load_fill ? MODE_FILL : (load_header ? MODE_HEADER : MODE_DATA);
          end
        end
        MODE_FILL: begin
          if (fill_closing) begin
            mode <= take_header ? MODE_DATA : MODE_HEADER;
          end
        end
        MODE_HEADER: begin
          if (take_header) begin
            mode <= MODE_DATA;
          end
        end
        MODE_DATA: begin
          if (take_chunk && chunk_last) begin
            mode   <= MODE_IDLE;
            merged <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Bits below the count are zero, so the word after the full ones is the
  // partial word, and nothing once the count reaches 96.
  always_comb begin
    unique case (count[6:5])
      2'd0:    partial = buffer[95:64];
      2'd1:    partial = buffer[63:32];
      2'd2:    partial = buffer[31:0];
      default: partial = '0;
    endcase
  end

  // A load may share the cycle of the last full word of the block before.
  assign load_ready = (mode == MODE_IDLE) && (count_out < 7'd32);
  assign busy       = (mode != MODE_IDLE) || (count >= 7'd32);

  // CHECKS
  // The checks sample rst_n through disable iff, while the flops reset on it.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) load |-> mode == MODE_IDLE);
  assert property (@(posedge clk) disable iff (!rst_n) take_header |-> count_out == 7'd0);
  assert property (@(posedge clk) disable iff (!rst_n) take_header && take_chunk |-> !chunk_last);
  // verilator lint_on SYNCASYNCNET

endmodule
