// Hardened lane partition: input check, block store, coder and packer for 32 channels.
module ldc_lane #(
  parameter int SAMPLES_PER_CYCLE = 2,
  parameter int LANE_CHAINS       = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             lane_id,

  // SAMPLES
  input  logic                   s_tvalid,
  output logic                   s_tready,
  input  logic [15:0]            s_tdata,
  input  logic [6:0]             s_tuser,

  // PACKET WORDS
  output logic                   wr_valid,
  input  logic                   wr_ready,
  output logic [2:0]             wr_bank,
  output logic [8:0]             wr_addr,
  output logic [31:0]            wr_data,
  output logic                   wr_last,

  // RELEASES AND CONFIGURATION
  input  logic                   rel_valid,
  input  logic [4:0]             rel_chan,
  input  logic                   cfg_valid,
  input  logic [3:0]             cfg_addr,
  input  logic [15:0]            cfg_data,
  output logic [15:0]            stat_drops,

  // BIST
  input  logic                   bist_hold,
  input  logic                   bist_en,
  input  logic                   bist_valid,
  input  logic                   bist_write,
  input  logic                   bist_port,
  input  logic                   bist_data,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_clear,
  output logic [2:0]             bist_fail,

  // SCAN
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  logic         lane_clk;
  logic         clock_enable;
  logic         front_busy;
  logic         back_busy;
  logic         busy_last;        // busy at the previous edge, for the stat_drops copy
  logic         bist_active;

  logic         rel_valid_q;
  logic [4:0]   rel_chan_q;
  logic         cfg_valid_q;
  logic [3:0]   cfg_addr_q;
  logic [15:0]  cfg_data_q;
  logic [31:0]  chan_en;
  logic [5:0]   ref_interval;
  logic [15:0]  drops;

  logic         macro_hold;
  logic         datapath_clk;
  logic         macro_bist_en;
  logic         macro_valid;
  logic         macro_write;
  logic         macro_port;
  logic         macro_data;
  logic [7:0]   macro_addr;
  logic         macro_clear;
  logic         even_fail;
  logic         odd_fail;
  logic         context_fail;

  logic         even_wr_en;
  logic [7:0]   even_wr_addr;
  logic [15:0]  even_wr_data;
  logic         even_rd_en;
  logic [7:0]   even_rd_addr;
  logic [15:0]  even_rd_data;
  logic         odd_wr_en;
  logic [7:0]   odd_wr_addr;
  logic [15:0]  odd_wr_data;
  logic         odd_rd_en;
  logic [7:0]   odd_rd_addr;
  logic [15:0]  odd_rd_data;
  logic         ctx_rd_en;
  logic [7:0]   ctx_rd_addr;
  logic [31:0]  ctx_rd_data;
  logic         ctx_wr_en;
  logic [7:0]   ctx_wr_addr;
  logic [31:0]  ctx_wr_data;

  logic         blk_valid;
  logic         blk_done;
  logic [4:0]   blk_chan;
  logic         blk_is_ref;
  logic [15:0]  blk_ref_sample;
  logic         blk_zero;
  logic [3:0]   blk_opt;
  logic [8:0]   blk_code_len;
  logic         blk_run_emit;
  logic [6:0]   blk_run_fs;
  logic         blk_run_ref;
  logic [15:0]  blk_run_ref_sample;
  logic [6:0]   blk_run_len;
  logic [8:0]   blk_emit_len;
  logic [31:0]  blk_ctx0;
  logic [31:0]  blk_ctx1;
  logic [31:0]  blk_ctx2;
  logic [31:0]  blk_ctx3;
  logic [255:0] blk_resid;

  // ROOT CLOCK GATE
  // The raw pin valids open the gate in the cycle they arrive, so the pin registers and the
  // input slice take every event at its own edge, even right after the gate has closed.
  // The gate is also open under reset, so a simulation that starts with rst_n already low
  // still applies every reset value.
  assign clock_enable = front_busy | back_busy | busy_last |
                        rel_valid_q | cfg_valid_q | bist_active |
                        s_tvalid | rel_valid | cfg_valid | ~rst_n;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // DATA PATH CLOCK GATE
  // The front and back stop while BIST holds the macros, because the read data they would
  // see then is March data. The data-path reset after BIST restarts them.
  clock_gate u_datapath_gate (
    .clk         (lane_clk),
    .enable      (~macro_hold),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // PIN REGISTERS
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid_q <= 1'b0;
      rel_chan_q  <= '0;
      cfg_valid_q <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_data_q  <= '0;
      busy_last   <= 1'b0;
      stat_drops  <= '0;
    end else begin
      rel_valid_q <= rel_valid;
      rel_chan_q  <= rel_chan;
      cfg_valid_q <= cfg_valid;
      cfg_addr_q  <= cfg_addr;
      cfg_data_q  <= cfg_data;
      busy_last   <= front_busy | back_busy;
      stat_drops  <= drops;
    end
  end

  lane_config u_config (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_data     (cfg_data_q),
    .chan_en      (chan_en),
    .ref_interval (ref_interval)
  );

  lane_bist u_bist (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .bist_hold     (bist_hold),
    .bist_en       (bist_en),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_port     (bist_port),
    .bist_data     (bist_data),
    .bist_addr     (bist_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .active        (bist_active),
    .macro_hold    (macro_hold),
    .macro_bist_en (macro_bist_en),
    .macro_valid   (macro_valid),
    .macro_write   (macro_write),
    .macro_port    (macro_port),
    .macro_data    (macro_data),
    .macro_addr    (macro_addr),
    .macro_clear   (macro_clear),
    .even_fail     (even_fail),
    .odd_fail      (odd_fail),
    .context_fail  (context_fail)
  );

  // FRONT
  lane_front #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_front (
    .clk                (datapath_clk),
    .rst_n              (rst_n),
    .lane_id            (lane_id),
    .s_tvalid           (s_tvalid),
    .s_tready           (s_tready),
    .s_tdata            (s_tdata),
    .s_tuser            (s_tuser),
    .chan_en            (chan_en),
    .ref_interval       (ref_interval),
    .drops              (drops),
    .busy               (front_busy),
    .even_wr_en         (even_wr_en),
    .even_wr_addr       (even_wr_addr),
    .even_wr_data       (even_wr_data),
    .even_rd_en         (even_rd_en),
    .even_rd_addr       (even_rd_addr),
    .even_rd_data       (even_rd_data),
    .odd_wr_en          (odd_wr_en),
    .odd_wr_addr        (odd_wr_addr),
    .odd_wr_data        (odd_wr_data),
    .odd_rd_en          (odd_rd_en),
    .odd_rd_addr        (odd_rd_addr),
    .odd_rd_data        (odd_rd_data),
    .ctx_rd_en          (ctx_rd_en),
    .ctx_rd_addr        (ctx_rd_addr),
    .ctx_rd_data        (ctx_rd_data),
    .blk_valid          (blk_valid),
    .blk_done           (blk_done),
    .blk_chan           (blk_chan),
    .blk_is_ref         (blk_is_ref),
    .blk_ref_sample     (blk_ref_sample),
    .blk_zero           (blk_zero),
    .blk_opt            (blk_opt),
    .blk_code_len       (blk_code_len),
    .blk_run_emit       (blk_run_emit),
    .blk_run_fs         (blk_run_fs),
    .blk_run_ref        (blk_run_ref),
    .blk_run_ref_sample (blk_run_ref_sample),
    .blk_run_len        (blk_run_len),
    .blk_emit_len       (blk_emit_len),
    .blk_ctx0           (blk_ctx0),
    .blk_ctx1           (blk_ctx1),
    .blk_ctx2           (blk_ctx2),
    .blk_ctx3           (blk_ctx3),
    .blk_resid          (blk_resid)
  );

  // BACK
  lane_back u_back (
    .clk                (datapath_clk),
    .rst_n              (rst_n),
    .lane_id            (lane_id),
    .blk_valid          (blk_valid),
    .blk_done           (blk_done),
    .blk_chan           (blk_chan),
    .blk_is_ref         (blk_is_ref),
    .blk_ref_sample     (blk_ref_sample),
    .blk_zero           (blk_zero),
    .blk_opt            (blk_opt),
    .blk_code_len       (blk_code_len),
    .blk_run_emit       (blk_run_emit),
    .blk_run_fs         (blk_run_fs),
    .blk_run_ref        (blk_run_ref),
    .blk_run_ref_sample (blk_run_ref_sample),
    .blk_run_len        (blk_run_len),
    .blk_emit_len       (blk_emit_len),
    .blk_ctx0           (blk_ctx0),
    .blk_ctx1           (blk_ctx1),
    .blk_ctx2           (blk_ctx2),
    .blk_ctx3           (blk_ctx3),
    .blk_resid          (blk_resid),
    .ctx_wr_en          (ctx_wr_en),
    .ctx_wr_addr        (ctx_wr_addr),
    .ctx_wr_data        (ctx_wr_data),
    .rel_valid          (rel_valid_q),
    .rel_chan           (rel_chan_q),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_bank            (wr_bank),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_last            (wr_last),
    .busy               (back_busy)
  );

  // MACROS
  sram_2p_256x16 u_store_even (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hold       (macro_hold),
    .wr_en      (even_wr_en),
    .wr_addr    (even_wr_addr),
    .wr_data    (even_wr_data),
    .rd_en      (even_rd_en),
    .rd_addr    (even_rd_addr),
    .rd_data    (even_rd_data),
    .bist_en    (macro_bist_en),
    .bist_valid (macro_valid),
    .bist_write (macro_write),
    .bist_port  (macro_port),
    .bist_data  (macro_data),
    .bist_addr  (macro_addr),
    .bist_clear (macro_clear),
    .bist_fail  (even_fail)
  );

  sram_2p_256x16 u_store_odd (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hold       (macro_hold),
    .wr_en      (odd_wr_en),
    .wr_addr    (odd_wr_addr),
    .wr_data    (odd_wr_data),
    .rd_en      (odd_rd_en),
    .rd_addr    (odd_rd_addr),
    .rd_data    (odd_rd_data),
    .bist_en    (macro_bist_en),
    .bist_valid (macro_valid),
    .bist_write (macro_write),
    .bist_port  (macro_port),
    .bist_data  (macro_data),
    .bist_addr  (macro_addr),
    .bist_clear (macro_clear),
    .bist_fail  (odd_fail)
  );

  sram_2p_256x32 u_context (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hold       (macro_hold),
    .wr_en      (ctx_wr_en),
    .wr_addr    (ctx_wr_addr),
    .wr_data    (ctx_wr_data),
    .rd_en      (ctx_rd_en),
    .rd_addr    (ctx_rd_addr),
    .rd_data    (ctx_rd_data),
    .bist_en    (macro_bist_en),
    .bist_valid (macro_valid),
    .bist_write (macro_write),
    .bist_port  (macro_port),
    .bist_data  (macro_data),
    .bist_addr  (macro_addr),
    .bist_clear (macro_clear),
    .bist_fail  (context_fail)
  );

  // SCAN
  // Chains are stitched after synthesis, so the RTL drives the outputs low.
  logic [LANE_CHAINS-1:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

endmodule
