// LDC top level: four lanes, the packet store, BIST, the register ring and clocking.
module ldc_top #(
  parameter int TOP_CHAINS  = 6,
  parameter int LANE_CHAINS = 4
) (
  // CLOCKS AND RESETS
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  // SAMPLES
  input  logic [63:0]                           s_axis_tdata,
  input  logic [27:0]                           s_axis_tuser,
  input  logic [3:0]                            s_axis_tvalid,
  output logic [3:0]                            s_axis_tready,

  // PACKETS
  output logic [31:0]                           m_axis_tdata,
  output logic                                  m_axis_tvalid,
  input  logic                                  m_axis_tready,
  output logic                                  m_axis_tlast,

  // REGISTER RING
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic                                  ring_in_valid,
  input  logic                                  ring_in_write,
  input  logic [5:0]                            ring_in_addr,
  input  logic [15:0]                           ring_in_data,
  output logic                                  ring_out_valid,
  output logic                                  ring_out_write,
  output logic                                  ring_out_ack,
  output logic [5:0]                            ring_out_addr,
  output logic [15:0]                           ring_out_data,

  // TEST AND BIST
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic                                  scan_clk_top,
  input  logic                                  scan_clk_lane0,
  input  logic                                  scan_clk_lane1,
  input  logic                                  scan_clk_lane2,
  input  logic                                  scan_clk_lane3,
  input  logic [4*LANE_CHAINS+TOP_CHAINS-1:0]   scan_in,
  output logic [4*LANE_CHAINS+TOP_CHAINS-1:0]   scan_out,
  input  logic                                  bist_en,
  output logic                                  bist_done,
  output logic                                  bist_fail
);

  // CLOCKS AND RESETS
  logic        top_clk;
  logic        top_ring_clk;
  logic [3:0]  lane_clk;
  // Assertions are disabled by these resets, and config_core also samples the
  // data-path reset, which is released synchronously to top_clk.
  /* verilator lint_off SYNCASYNCNET */
  logic        core_rst_sync_n;
  logic        dp_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        ring_rst_sync_n;

  // BIST
  logic        start_cmd;
  logic        in_stall_bist;
  logic        sched_stop;
  logic        sched_idle;
  logic        bist_hold;
  logic        macro_bist_en;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_port;
  logic        bist_data;
  logic [8:0]  bist_addr;
  logic        bist_clear;
  logic        lane_bist_valid;
  logic [19:0] macro_fail;
  logic [11:0] lane_bist_fail;
  logic [7:0]  bank_bist_fail;
  logic        dp_reset;
  logic        bist_running;
  logic        bist_seq_done;
  logic        bist_seq_fail;
  logic [19:0] bist_result;

  // LANE CONNECTIONS
  logic [3:0]   lane_s_tvalid;
  logic [3:0]   lane_s_tready;
  logic [63:0]  lane_s_tdata;
  logic [27:0]  lane_s_tuser;
  logic [3:0]   lane_wr_valid;
  logic [3:0]   lane_wr_ready;
  logic [11:0]  lane_wr_bank;
  logic [35:0]  lane_wr_addr;
  logic [127:0] lane_wr_data;
  logic [3:0]   lane_wr_last;
  logic [3:0]   lane_rel_valid;
  logic [19:0]  lane_rel_chan;
  logic [63:0]  lane_drops;
  logic [4*LANE_CHAINS-1:0] lane_scan_out;

  // CONFIGURATION AND STATUS
  logic        in_stall;
  logic        core_valid;
  logic        ring_valid;
  logic [8:0]  tb_rate;
  logic [7:0]  tb_depth;
  logic [5:0]  hw_mark;
  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [63:0] cfg_data;
  logic [7:0]  hw_flags;
  logic        hw_stall;
  logic        to_core_valid;
  logic        to_core_ready;
  logic [22:0] to_core_data;
  logic        from_ring_valid;
  logic [22:0] from_ring_data;
  logic        to_ring_valid;
  logic        to_ring_ready;
  logic [96:0] to_ring_data;
  logic        from_core_valid;
  logic [96:0] from_core_data;

  // CLOCKING

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .scan_clk_top    (scan_clk_top),
    .scan_clk_lane   ({scan_clk_lane3, scan_clk_lane2, scan_clk_lane1, scan_clk_lane0}),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .dp_reset        (dp_reset),
    .top_clk         (top_clk),
    .top_ring_clk    (top_ring_clk),
    .lane_clk        (lane_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .dp_rst_sync_n   (dp_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n)
  );

  // REGISTER RING AND CROSSINGS

  register_ring u_ring (
    .clk             (top_ring_clk),
    .rst_n           (ring_rst_sync_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .core_valid      (core_valid),
    .ring_valid      (ring_valid),
    .to_core_valid   (to_core_valid),
    .to_core_ready   (to_core_ready),
    .to_core_data    (to_core_data),
    .from_core_valid (from_core_valid),
    .from_core_data  (from_core_data)
  );

  config_mailbox #(
    .WIDTH (23)
  ) u_command_crossing (
    .send_clk   (top_ring_clk),
    .send_rst_n (ring_rst_sync_n),
    .scan_en    (scan_en),
    .send_valid (to_core_valid),
    .send_ready (to_core_ready),
    .send_data  (to_core_data),
    .recv_clk   (top_clk),
    .recv_rst_n (core_rst_sync_n),
    .recv_valid (from_ring_valid),
    .recv_data  (from_ring_data)
  );

  config_mailbox #(
    .WIDTH (97)
  ) u_status_crossing (
    .send_clk   (top_clk),
    .send_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .send_valid (to_ring_valid),
    .send_ready (to_ring_ready),
    .send_data  (to_ring_data),
    .recv_clk   (top_ring_clk),
    .recv_rst_n (ring_rst_sync_n),
    .recv_valid (from_core_valid),
    .recv_data  (from_core_data)
  );

  config_core u_config (
    .clk             (top_clk),
    .rst_n           (core_rst_sync_n),
    .dp_rst_n        (dp_rst_sync_n),
    .scan_en         (scan_en),
    .from_ring_valid (from_ring_valid),
    .from_ring_data  (from_ring_data),
    .to_ring_valid   (to_ring_valid),
    .to_ring_ready   (to_ring_ready),
    .to_ring_data    (to_ring_data),
    .ring_valid      (ring_valid),
    .core_valid      (core_valid),
    .tb_rate         (tb_rate),
    .tb_depth        (tb_depth),
    .hw_mark         (hw_mark),
    .start_cmd       (start_cmd),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .in_stall_bist   (in_stall_bist),
    .in_stall        (in_stall),
    .bist_running    (bist_running),
    .bist_done       (bist_seq_done),
    .bist_fail       (bist_seq_fail),
    .bist_result     (bist_result),
    .lane_drops      (lane_drops),
    .hw_flags        (hw_flags),
    .hw_stall        (hw_stall)
  );

  // MEMORY BIST

  assign macro_fail      = {bank_bist_fail, lane_bist_fail};
  assign lane_bist_valid = bist_valid && !bist_addr[8];

  bist_sequencer u_bist (
    .clk           (top_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .start_pin     (bist_en),
    .start_cmd     (start_cmd),
    .sched_idle    (sched_idle),
    .in_stall_bist (in_stall_bist),
    .sched_stop    (sched_stop),
    .bist_hold     (bist_hold),
    .bist_en       (macro_bist_en),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_port     (bist_port),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_clear    (bist_clear),
    .macro_fail    (macro_fail),
    .dp_reset      (dp_reset),
    .running       (bist_running),
    .done          (bist_seq_done),
    .fail          (bist_seq_fail),
    .result        (bist_result)
  );

  // Output registers of their own, so that they can be placed at the pins.
  always_ff @(posedge top_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_seq_done;
      bist_fail <= bist_seq_fail;
    end
  end

  // PACKET STORE

  packet_store u_store (
    .clk            (top_clk),
    .rst_n          (dp_rst_sync_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .in_stall       (in_stall),
    .lane_s_tvalid  (lane_s_tvalid),
    .lane_s_tready  (lane_s_tready),
    .lane_s_tdata   (lane_s_tdata),
    .lane_s_tuser   (lane_s_tuser),
    .lane_wr_valid  (lane_wr_valid),
    .lane_wr_ready  (lane_wr_ready),
    .lane_wr_bank   (lane_wr_bank),
    .lane_wr_addr   (lane_wr_addr),
    .lane_wr_data   (lane_wr_data),
    .lane_wr_last   (lane_wr_last),
    .lane_rel_valid (lane_rel_valid),
    .lane_rel_chan  (lane_rel_chan),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .tb_rate        (tb_rate),
    .tb_depth       (tb_depth),
    .hw_mark        (hw_mark),
    .sched_stop     (sched_stop),
    .sched_idle     (sched_idle),
    .bist_hold      (bist_hold),
    .bist_en        (macro_bist_en),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_port      (bist_port),
    .bist_data      (bist_data),
    .bist_addr      (bist_addr),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail),
    .hw_flags       (hw_flags),
    .hw_stall       (hw_stall)
  );

  // LANES

  ldc_lane u_lane0 (
    .clk        (lane_clk[0]),
    .rst_n      (dp_rst_sync_n),
    .lane_id    (2'd0),
    .s_tvalid   (lane_s_tvalid[0]),
    .s_tready   (lane_s_tready[0]),
    .s_tdata    (lane_s_tdata[15:0]),
    .s_tuser    (lane_s_tuser[6:0]),
    .wr_valid   (lane_wr_valid[0]),
    .wr_ready   (lane_wr_ready[0]),
    .wr_bank    (lane_wr_bank[2:0]),
    .wr_addr    (lane_wr_addr[8:0]),
    .wr_data    (lane_wr_data[31:0]),
    .wr_last    (lane_wr_last[0]),
    .rel_valid  (lane_rel_valid[0]),
    .rel_chan   (lane_rel_chan[4:0]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data[15:0]),
    .stat_drops (lane_drops[15:0]),
    .bist_hold  (bist_hold),
    .bist_en    (macro_bist_en),
    .bist_valid (lane_bist_valid),
    .bist_write (bist_write),
    .bist_port  (bist_port),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr[7:0]),
    .bist_clear (bist_clear),
    .bist_fail  (lane_bist_fail[2:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0 +: LANE_CHAINS]),
    .scan_out   (lane_scan_out[0 +: LANE_CHAINS])
  );

  ldc_lane u_lane1 (
    .clk        (lane_clk[1]),
    .rst_n      (dp_rst_sync_n),
    .lane_id    (2'd1),
    .s_tvalid   (lane_s_tvalid[1]),
    .s_tready   (lane_s_tready[1]),
    .s_tdata    (lane_s_tdata[31:16]),
    .s_tuser    (lane_s_tuser[13:7]),
    .wr_valid   (lane_wr_valid[1]),
    .wr_ready   (lane_wr_ready[1]),
    .wr_bank    (lane_wr_bank[5:3]),
    .wr_addr    (lane_wr_addr[17:9]),
    .wr_data    (lane_wr_data[63:32]),
    .wr_last    (lane_wr_last[1]),
    .rel_valid  (lane_rel_valid[1]),
    .rel_chan   (lane_rel_chan[9:5]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data[31:16]),
    .stat_drops (lane_drops[31:16]),
    .bist_hold  (bist_hold),
    .bist_en    (macro_bist_en),
    .bist_valid (lane_bist_valid),
    .bist_write (bist_write),
    .bist_port  (bist_port),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr[7:0]),
    .bist_clear (bist_clear),
    .bist_fail  (lane_bist_fail[5:3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (lane_scan_out[LANE_CHAINS +: LANE_CHAINS])
  );

  ldc_lane u_lane2 (
    .clk        (lane_clk[2]),
    .rst_n      (dp_rst_sync_n),
    .lane_id    (2'd2),
    .s_tvalid   (lane_s_tvalid[2]),
    .s_tready   (lane_s_tready[2]),
    .s_tdata    (lane_s_tdata[47:32]),
    .s_tuser    (lane_s_tuser[20:14]),
    .wr_valid   (lane_wr_valid[2]),
    .wr_ready   (lane_wr_ready[2]),
    .wr_bank    (lane_wr_bank[8:6]),
    .wr_addr    (lane_wr_addr[26:18]),
    .wr_data    (lane_wr_data[95:64]),
    .wr_last    (lane_wr_last[2]),
    .rel_valid  (lane_rel_valid[2]),
    .rel_chan   (lane_rel_chan[14:10]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data[47:32]),
    .stat_drops (lane_drops[47:32]),
    .bist_hold  (bist_hold),
    .bist_en    (macro_bist_en),
    .bist_valid (lane_bist_valid),
    .bist_write (bist_write),
    .bist_port  (bist_port),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr[7:0]),
    .bist_clear (bist_clear),
    .bist_fail  (lane_bist_fail[8:6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (lane_scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  ldc_lane u_lane3 (
    .clk        (lane_clk[3]),
    .rst_n      (dp_rst_sync_n),
    .lane_id    (2'd3),
    .s_tvalid   (lane_s_tvalid[3]),
    .s_tready   (lane_s_tready[3]),
    .s_tdata    (lane_s_tdata[63:48]),
    .s_tuser    (lane_s_tuser[27:21]),
    .wr_valid   (lane_wr_valid[3]),
    .wr_ready   (lane_wr_ready[3]),
    .wr_bank    (lane_wr_bank[11:9]),
    .wr_addr    (lane_wr_addr[35:27]),
    .wr_data    (lane_wr_data[127:96]),
    .wr_last    (lane_wr_last[3]),
    .rel_valid  (lane_rel_valid[3]),
    .rel_chan   (lane_rel_chan[19:15]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data[63:48]),
    .stat_drops (lane_drops[63:48]),
    .bist_hold  (bist_hold),
    .bist_en    (macro_bist_en),
    .bist_valid (lane_bist_valid),
    .bist_write (bist_write),
    .bist_port  (bist_port),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr[7:0]),
    .bist_clear (bist_clear),
    .bist_fail  (lane_bist_fail[11:9]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (lane_scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  // SCAN

  // The top's chains are stitched at insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign top_scan_in = scan_in[4*LANE_CHAINS +: TOP_CHAINS];
  assign scan_out    = {{TOP_CHAINS{1'b0}}, lane_scan_out};

endmodule
