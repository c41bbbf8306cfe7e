// Register ring of three nodes with the ring side of the configuration reload.
module register_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [5:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [5:0]  ring_out_addr,
  output logic [15:0] ring_out_data,
  input  logic        core_valid,          // core configuration valid, asynchronous
  output logic        ring_valid,
  output logic        to_core_valid,
  input  logic        to_core_ready,
  output logic [22:0] to_core_data,
  input  logic        from_core_valid,
  input  logic [96:0] from_core_data
);

  // Crossing words. To the core: [22] reload item, [21] first, [20] last,
  // [19:16] index, [15:0] data. From the core: [96] reload item, then the
  // same [21:0] as above, or else the status snapshot in [95:0].
  localparam logic [3:0] LAST_INDEX = 4'd11;
  localparam logic [3:0] CTRL_INDEX = 4'd12;

  // Node 0: CTRL, REF_INTERVAL, TB_RATE, TB_DEPTH, HW_MARK
  localparam logic [255:0] NODE0_FIELD = {176'h0, 16'h003f, 16'h00ff, 16'h01ff, 16'h003f, 16'h0000};
  localparam logic [255:0] NODE0_RESET = {176'h0, 16'h0018, 16'h0040, 16'h0100, 16'h0000, 16'h0000};

  // Node 1: CHAN_EN[0..7]
  localparam logic [255:0] NODE1_FIELD = {128'h0, {8{16'hffff}}};
  localparam logic [255:0] NODE1_RESET = {128'h0, {8{16'hffff}}};

  // Node 2: BIST_STATUS, BIST_RESULT_LO/HI, DROPS[0..3], HW_STATUS
  localparam logic [255:0] NODE2_FIELD = {112'h0, 16'h01ff, {4{16'hffff}}, 16'h0000, 16'h000f,
                                          16'hffff, 16'h0007};
  localparam logic [15:0]  STATUS_REGS = 16'b0000_0001_1111_0111;

  logic         settled;
  logic [1:0]   settle_count;
  logic         core_valid_sync;

  logic         stage0_valid;
  logic         stage0_write;
  logic [5:0]   stage0_addr;
  logic [15:0]  stage0_data;
  logic         stage1_valid;
  logic         stage1_write;
  logic         stage1_ack;
  logic [5:0]   stage1_addr;
  logic [15:0]  stage1_data;
  logic         stage2_valid;
  logic         stage2_write;
  logic         stage2_ack;
  logic [5:0]   stage2_addr;
  logic [15:0]  stage2_data;
  logic         stage3_valid;
  logic         stage3_write;
  logic         stage3_ack;
  logic [5:0]   stage3_addr;
  logic [15:0]  stage3_data;

  logic         write_free;
  logic         node0_free;
  logic         node0_take;
  logic         node1_take;
  logic [127:0] node0_regs;
  logic [127:0] node1_regs;
  logic [7:0]   node0_update;
  logic [7:0]   node1_update;
  logic [15:0]  node2_update;
  logic [255:0] status_data;
  logic         take_defaults;

  // Node 2 has no writable register, and its values leave only through reads.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         node2_take;
  logic [255:0] node2_regs;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         item_reload;
  logic         item_first;
  logic         item_last;
  logic [3:0]   item_index;
  logic [15:0]  item_data;
  logic [2:0]   item_offset;
  logic         item_in_order;
  logic         item_accept;
  logic         stream_open;
  logic [3:0]   stream_next;

  logic         load_needed;
  logic         send_open;
  logic [3:0]   send_next;
  logic [3:0]   send_index;
  logic [2:0]   send_offset;
  logic         send_item;
  logic [15:0]  send_data;
  logic [3:0]   write_index;
  logic [15:0]  write_data;
  logic         control_clk;

  // CLOCK GATE
  // The command stages stay on the ring clock, since they copy the ring inputs at every edge.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!settled | take_defaults | item_reload | send_item | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // SETTLING AFTER RESET

  sync_2ff u_core_valid_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_valid),
    .q     (core_valid_sync)
  );

  // The core's flag is read only once the synchronizer has passed it, because
  // it reads 0 for two edges after a ring reset whatever the core holds.
  assign settled = (settle_count == 2'd3);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // COMMAND PATH

  // The input and output stages have no reset, like the nodes' command stages.
  always_ff @(posedge clk) begin
    stage0_valid <= ring_in_valid;
    stage0_write <= ring_in_write;
    stage0_addr  <= ring_in_addr;
    stage0_data  <= ring_in_data;
  end

  // Node 1 holds the older command, so it is served first.
  assign write_free = ring_valid && settled && core_valid_sync && to_core_ready && !send_open;
  assign node0_free = write_free && !node1_take;

  ring_node #(
    .BASE_ADDR   (6'h00),
    .ADDR_BITS   (3),
    .WRITE_MASK  (16'h001f),
    .FIELD_MASK  (NODE0_FIELD),
    .RESET_VALUE (NODE0_RESET)
  ) u_node0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .regs_valid    (ring_valid),
    .write_free    (node0_free),
    .in_valid      (stage0_valid),
    .in_write      (stage0_write),
    .in_ack        (1'b0),
    .in_addr       (stage0_addr),
    .in_data       (stage0_data),
    .out_valid     (stage1_valid),
    .out_write     (stage1_write),
    .out_ack       (stage1_ack),
    .out_addr      (stage1_addr),
    .out_data      (stage1_data),
    .write_take    (node0_take),
    .load_defaults (take_defaults),
    .update_en     (node0_update),
    .update_data   ({8{item_data}}),
    .regs          (node0_regs)
  );

  ring_node #(
    .BASE_ADDR   (6'h08),
    .ADDR_BITS   (3),
    .WRITE_MASK  (16'h00ff),
    .FIELD_MASK  (NODE1_FIELD),
    .RESET_VALUE (NODE1_RESET)
  ) u_node1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .regs_valid    (ring_valid),
    .write_free    (write_free),
    .in_valid      (stage1_valid),
    .in_write      (stage1_write),
    .in_ack        (stage1_ack),
    .in_addr       (stage1_addr),
    .in_data       (stage1_data),
    .out_valid     (stage2_valid),
    .out_write     (stage2_write),
    .out_ack       (stage2_ack),
    .out_addr      (stage2_addr),
    .out_data      (stage2_data),
    .write_take    (node1_take),
    .load_defaults (take_defaults),
    .update_en     (node1_update),
    .update_data   ({8{item_data}}),
    .regs          (node1_regs)
  );

  ring_node #(
    .BASE_ADDR   (6'h10),
    .ADDR_BITS   (4),
    .WRITE_MASK  (16'h0000),
    .FIELD_MASK  (NODE2_FIELD),
    .RESET_VALUE ('0)
  ) u_node2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .regs_valid    (ring_valid),
    .write_free    (1'b0),
    .in_valid      (stage2_valid),
    .in_write      (stage2_write),
    .in_ack        (stage2_ack),
    .in_addr       (stage2_addr),
    .in_data       (stage2_data),
    .out_valid     (stage3_valid),
    .out_write     (stage3_write),
    .out_ack       (stage3_ack),
    .out_addr      (stage3_addr),
    .out_data      (stage3_data),
    .write_take    (node2_take),
    .load_defaults (1'b0),
    .update_en     (node2_update),
    .update_data   (status_data),
    .regs          (node2_regs)
  );

  always_ff @(posedge clk) begin
    ring_out_valid <= stage3_valid;
    ring_out_write <= stage3_write;
    ring_out_addr  <= stage3_addr;
    ring_out_data  <= stage3_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_ack <= 1'b0;
    end else begin
      ring_out_ack <= stage3_ack;
    end
  end

  // STATUS FROM THE CORE

  assign status_data = {112'h0,
                        7'h0, from_core_data[95:87],
                        from_core_data[86:23],
                        16'h0,
                        12'h0, from_core_data[22:19],
                        from_core_data[18:3],
                        13'h0, from_core_data[2:0]};

  assign node2_update = (from_core_valid && !from_core_data[96]) ? STATUS_REGS : 16'h0;

  // RELOAD FROM THE CORE

  assign item_reload   = from_core_valid && from_core_data[96] && !ring_valid;
  assign item_first    = from_core_data[21];
  assign item_last     = from_core_data[20];
  assign item_index    = from_core_data[19:16];
  assign item_data     = from_core_data[15:0];
  assign item_offset   = (item_index < 4'd4) ? item_index[2:0] + 3'd1 : item_index[2:0] ^ 3'b100;
  assign item_in_order = item_first ? (item_index == 4'd0) : (stream_open && item_index == stream_next);
  assign item_accept   = item_reload && item_in_order && !take_defaults;

  always_comb begin
    node0_update = 8'h0;
    node1_update = 8'h0;
    if (item_accept) begin
      if (item_index < 4'd4) begin
        node0_update[item_offset] = 1'b1;
      end else begin
        node1_update[item_offset] = 1'b1;
      end
    end
  end

  // Neither side valid: the ring falls back to its reset values.
  assign take_defaults = !ring_valid && settled && !core_valid_sync;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid  <= 1'b0;
      stream_open <= 1'b0;
      stream_next <= 4'd0;
    end else begin
      if (take_defaults || (item_accept && item_last)) begin
        ring_valid <= 1'b1;
      end
      if (take_defaults) begin
        stream_open <= 1'b0;
      end else if (item_reload) begin
        stream_open <= item_accept && !item_last;
        stream_next <= item_index + 4'd1;
      end
    end
  end

  // RELOAD OF THE CORE

  assign load_needed = ring_valid && settled && !core_valid_sync;
  assign send_index  = send_open ? send_next : 4'd0;
  assign send_offset = (send_index < 4'd4) ? send_index[2:0] + 3'd1 : send_index[2:0] ^ 3'b100;
  assign send_item   = to_core_ready && (send_open || load_needed);
  assign send_data   = (send_index < 4'd4) ? node0_regs[16*send_offset +: 16] : node1_regs[16*send_offset +: 16];

  // A stream that the core did not finish is sent again from its first
  // register, since the flag is looked at again once the crossing is free.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_open <= 1'b0;
      send_next <= 4'd0;
    end else if (send_item) begin
      send_open <= (send_index != LAST_INDEX);
      send_next <= send_index + 4'd1;
    end
  end

  // WRITES TO THE CORE

  always_comb begin
    if (node1_take) begin
      write_index = 4'd4 + {1'b0, stage1_addr[2:0]};
      write_data  = stage1_data;
    end else if (stage0_addr[2:0] == 3'd0) begin
      write_index = CTRL_INDEX;
      write_data  = stage0_data;
    end else begin
      write_index = {1'b0, stage0_addr[2:0]} - 4'd1;
      write_data  = stage0_data;
    end
  end

  assign to_core_valid = send_item || node0_take || node1_take;
  assign to_core_data  = send_item ? {1'b1, send_index == 4'd0, send_index == LAST_INDEX, send_index, send_data}
                                   : {3'b000, write_index, write_data};

endmodule
