// Core copies of the configuration, the lanes' cfg_ writes and the status sender.
module config_core (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,               // also disables the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic        dp_rst_n,            // data-path reset, synchronous to clk
  input  logic        scan_en,
  input  logic        from_ring_valid,
  input  logic [22:0] from_ring_data,
  output logic        to_ring_valid,
  input  logic        to_ring_ready,
  output logic [96:0] to_ring_data,
  input  logic        ring_valid,          // ring configuration valid, asynchronous
  output logic        core_valid,
  output logic [8:0]  tb_rate,
  output logic [7:0]  tb_depth,
  output logic [5:0]  hw_mark,
  output logic        start_cmd,
  output logic        cfg_valid,           // to every lane
  output logic [3:0]  cfg_addr,
  output logic [63:0] cfg_data,            // lane n in [16n +: 16]
  input  logic        in_stall_bist,
  output logic        in_stall,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [19:0] bist_result,
  input  logic [63:0] lane_drops,
  input  logic [7:0]  hw_flags,
  input  logic        hw_stall
);

  // Word layouts are those of register_ring.
  localparam logic [3:0] LAST_INDEX = 4'd11;
  localparam logic [3:0] CTRL_INDEX = 4'd12;
  localparam int         LANE_REGS  = 9;

  logic         ring_valid_sync;
  logic [5:0]   ref_interval;

  logic         item_reload;
  logic         item_first;
  logic         item_last;
  logic [3:0]   item_index;
  logic [15:0]  item_data;
  logic [2:0]   item_chan;
  logic         item_in_order;
  logic         item_accept;
  logic         item_write;
  logic         copy_write;
  logic         stream_open;
  logic [3:0]   stream_next;
  logic [127:0] chan_en;

  logic         load_needed;
  logic         send_open;
  logic [3:0]   send_next;
  logic [3:0]   send_index;
  logic [2:0]   send_chan;
  logic         send_item;
  logic [15:0]  send_data;
  logic [95:0]  status_word;

  logic [LANE_REGS-1:0] dirty;
  logic [LANE_REGS-1:0] write_dirty;
  logic [LANE_REGS-1:0] sent;
  logic [3:0]           pick;
  logic                 lanes_ready;
  logic                 full_pending;
  logic                 stall;
  logic                 config_clk;

  sync_2ff u_ring_valid_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_valid),
    .q     (ring_valid_sync)
  );

  // CLOCK GATE

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (from_ring_valid | start_cmd | send_item | !lanes_ready | (dirty != '0)
                  | full_pending | stall | cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // ITEMS FROM THE RING

  assign item_reload   = from_ring_data[22];
  assign item_first    = from_ring_data[21];
  assign item_last     = from_ring_data[20];
  assign item_index    = from_ring_data[19:16];
  assign item_data     = from_ring_data[15:0];
  assign item_chan     = item_index[2:0] ^ 3'b100;
  assign item_in_order = item_first ? (item_index == 4'd0) : (stream_open && item_index == stream_next);

  // Reload items count only while the core is not valid, single writes only
  // while it is. A write that arrives during a reload is in the ring's
  // registers already, so the reload carries it.
  assign item_accept = from_ring_valid && item_reload && !core_valid && item_in_order;
  assign item_write  = from_ring_valid && !item_reload && core_valid;
  assign copy_write  = item_accept || (item_write && item_index <= LAST_INDEX);

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_valid  <= 1'b0;
      stream_open <= 1'b0;
      stream_next <= 4'd0;
    end else begin
      if (item_accept && item_last) begin
        core_valid <= 1'b1;
      end
      if (from_ring_valid && item_reload && !core_valid) begin
        stream_open <= item_accept && !item_last;
        stream_next <= item_index + 4'd1;
      end
    end
  end

  // CONFIGURATION COPIES

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_interval <= 6'd0;
      tb_rate      <= 9'd256;
      tb_depth     <= 8'd64;
      hw_mark      <= 6'd24;
      chan_en      <= '1;
    end else if (copy_write) begin
      case (item_index)
        4'd0:    ref_interval <= item_data[5:0];
        4'd1:    tb_rate <= item_data[8:0];
        4'd2:    tb_depth <= item_data[7:0];
        4'd3:    hw_mark <= item_data[5:0];
        // Use constant part-selects. A variable offset becomes a shift by a
        // negative amount in the netlist, which the simulator evaluates wrongly.
        default: begin
          for (int c = 0; c < 8; c++) begin
            if (item_chan == 3'(c)) begin
              chan_en[16*c +: 16] <= item_data;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_cmd <= 1'b0;
    end else begin
      start_cmd <= item_write && item_index == CTRL_INDEX && item_data[0];
    end
  end

  // ITEMS TO THE RING

  assign load_needed = core_valid && !ring_valid_sync;
  assign send_index  = send_open ? send_next : 4'd0;
  assign send_chan   = send_index[2:0] ^ 3'b100;
  assign send_item   = send_open || load_needed;

  always_comb begin
    case (send_index)
      4'd0:    send_data = {10'h0, ref_interval};
      4'd1:    send_data = {7'h0, tb_rate};
      4'd2:    send_data = {8'h0, tb_depth};
      4'd3:    send_data = {10'h0, hw_mark};
      default: send_data = chan_en[16*send_chan +: 16];
    endcase
  end

  assign status_word = {hw_stall, hw_flags, lane_drops, bist_result, bist_running, bist_fail, bist_done};

  // Status goes out whenever no reload is due, so the ring's copy is renewed
  // once every handshake.
  assign to_ring_valid = 1'b1;
  assign to_ring_data  = send_item ? {1'b1, 74'h0, send_index == 4'd0, send_index == LAST_INDEX, send_index, send_data}
                                   : {1'b0, status_word};

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_open <= 1'b0;
      send_next <= 4'd0;
    end else if (to_ring_ready && send_item) begin
      send_open <= (send_index != LAST_INDEX);
      send_next <= send_index + 4'd1;
    end
  end

  // LANE WRITES

  // Lane register a < 8 takes lane n's bits of CHAN_EN[a], register 8 the
  // reference interval.
  always_comb begin
    write_dirty = '0;
    if (item_write && item_index == 4'd0) begin
      write_dirty[8] = 1'b1;
    end else if (item_write && item_index >= 4'd4 && item_index <= LAST_INDEX) begin
      write_dirty[4'(item_chan)] = 1'b1;
    end
  end

  assign lanes_ready = core_valid && dp_rst_n;

  always_comb begin
    pick = 4'd0;
    for (int i = LANE_REGS - 1; i >= 0; i--) begin
      if (dirty[i]) begin
        pick = 4'(i);
      end
    end
  end

  assign sent = (lanes_ready && dirty != '0) ? (LANE_REGS'(1) << pick) : '0;

  // A lane loses its configuration with every data-path reset, so all nine
  // registers are sent again once the lanes are out of it.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty        <= '1;
      full_pending <= 1'b1;
    end else if (!lanes_ready) begin
      dirty        <= '1;
      full_pending <= 1'b1;
    end else begin
      dirty <= (dirty & ~sent) | write_dirty;
      if (dirty == '0) begin
        full_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr  <= 4'd0;
      cfg_data  <= '0;
    end else begin
      cfg_valid <= (sent != '0);
      cfg_addr  <= pick;
      for (int n = 0; n < 4; n++) begin
        if (pick == 4'd8) begin
          cfg_data[16*n +: 16] <= {10'h0, ref_interval};
        end else begin
          cfg_data[16*n +: 16] <= {12'h0, chan_en[16*pick[2:0] + 12 + n], chan_en[16*pick[2:0] + 8 + n],
                                   chan_en[16*pick[2:0] + 4 + n], chan_en[16*pick[2:0] + n]};
        end
      end
    end
  end

  // INPUT STALL

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b1;
    end else begin
      stall <= full_pending;
    end
  end

  assign in_stall = stall || in_stall_bist;

  // CHECKS

  assert property (@(posedge clk) disable iff (!rst_n) cfg_valid |-> core_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !in_stall |-> core_valid);

endmodule
