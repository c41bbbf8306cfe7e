// Top data path with the input slices, bank crossbar, packet banks, high-water stall and scheduler.
module packet_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  s_axis_tdata,
  input  logic [27:0]  s_axis_tuser,
  input  logic [3:0]   s_axis_tvalid,
  output logic [3:0]   s_axis_tready,
  input  logic         in_stall,
  output logic [3:0]   lane_s_tvalid,
  input  logic [3:0]   lane_s_tready,
  output logic [63:0]  lane_s_tdata,
  output logic [27:0]  lane_s_tuser,
  input  logic [3:0]   lane_wr_valid,
  output logic [3:0]   lane_wr_ready,
  input  logic [11:0]  lane_wr_bank,
  input  logic [35:0]  lane_wr_addr,
  input  logic [127:0] lane_wr_data,
  input  logic [3:0]   lane_wr_last,
  output logic [3:0]   lane_rel_valid,
  output logic [19:0]  lane_rel_chan,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  input  logic [8:0]   tb_rate,
  input  logic [7:0]   tb_depth,
  input  logic [5:0]   hw_mark,
  input  logic         sched_stop,
  output logic         sched_idle,
  input  logic         bist_hold,
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic         bist_port,
  input  logic         bist_data,
  input  logic [8:0]   bist_addr,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,
  output logic [7:0]   hw_flags,
  output logic         hw_stall
);

  logic         input_stall;
  logic [3:0]   lane_write_valid;
  logic [7:0]   bank_wr_valid;
  logic [71:0]  bank_wr_addr;
  logic [255:0] bank_wr_data;
  logic [7:0]   bank_wr_last;
  logic [7:0]   bank_rd_en;
  logic [3:0]   rd_index;
  logic [3:0]   rd_word;
  logic [255:0] rd_data;
  logic [127:0] ready_now;
  logic [127:0] ready_after;
  logic [47:0]  occupancy;
  logic [5:0]   hw_level;
  logic         out_valid;
  logic         out_ready;
  logic [32:0]  out_data;
  logic [7:0]   at_mark;
  logic [3:0]   input_enable;
  logic [3:0]   input_clk;
  logic         output_enable;
  logic         output_clk;

  // INPUT SLICES
  assign input_stall = in_stall | hw_stall;

  // The third term lets the ready follow a change of the stall. The gates are also open under
  // reset, so that no entry left from before the reset is passed on as a sample.
  assign input_enable = s_axis_tvalid | lane_s_tvalid | (s_axis_tready ^ ~{4{input_stall}})
                      | {4{~rst_n}};

  for (genvar i = 0; i < 4; i++) begin : g_input_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (input_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (input_clk[i])
    );
  end

  axis_slice #(
    .WIDTH (23)
  ) u_input0 (
    .clk       (input_clk[0]),
    .rst_n     (rst_n),
    .stall     (input_stall),
    .in_valid  (s_axis_tvalid[0]),
    .in_ready  (s_axis_tready[0]),
    .in_data   ({s_axis_tuser[6:0], s_axis_tdata[15:0]}),
    .out_valid (lane_s_tvalid[0]),
    .out_ready (lane_s_tready[0]),
    .out_data  ({lane_s_tuser[6:0], lane_s_tdata[15:0]})
  );

  axis_slice #(
    .WIDTH (23)
  ) u_input1 (
    .clk       (input_clk[1]),
    .rst_n     (rst_n),
    .stall     (input_stall),
    .in_valid  (s_axis_tvalid[1]),
    .in_ready  (s_axis_tready[1]),
    .in_data   ({s_axis_tuser[13:7], s_axis_tdata[31:16]}),
    .out_valid (lane_s_tvalid[1]),
    .out_ready (lane_s_tready[1]),
    .out_data  ({lane_s_tuser[13:7], lane_s_tdata[31:16]})
  );

  axis_slice #(
    .WIDTH (23)
  ) u_input2 (
    .clk       (input_clk[2]),
    .rst_n     (rst_n),
    .stall     (input_stall),
    .in_valid  (s_axis_tvalid[2]),
    .in_ready  (s_axis_tready[2]),
    .in_data   ({s_axis_tuser[20:14], s_axis_tdata[47:32]}),
    .out_valid (lane_s_tvalid[2]),
    .out_ready (lane_s_tready[2]),
    .out_data  ({lane_s_tuser[20:14], lane_s_tdata[47:32]})
  );

  axis_slice #(
    .WIDTH (23)
  ) u_input3 (
    .clk       (input_clk[3]),
    .rst_n     (rst_n),
    .stall     (input_stall),
    .in_valid  (s_axis_tvalid[3]),
    .in_ready  (s_axis_tready[3]),
    .in_data   ({s_axis_tuser[27:21], s_axis_tdata[63:48]}),
    .out_valid (lane_s_tvalid[3]),
    .out_ready (lane_s_tready[3]),
    .out_data  ({lane_s_tuser[27:21], lane_s_tdata[63:48]})
  );

  // WRITE CROSSBAR
  // Lane words are refused while BIST holds the macros, so no slot flag changes on a word
  // that never reached the SRAM.
  assign lane_write_valid = lane_wr_valid & {4{~bist_hold}};

  write_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lane_wr_valid (lane_write_valid),
    .lane_wr_ready (lane_wr_ready),
    .lane_wr_bank  (lane_wr_bank),
    .lane_wr_addr  (lane_wr_addr),
    .lane_wr_data  (lane_wr_data),
    .lane_wr_last  (lane_wr_last),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .bank_wr_last  (bank_wr_last)
  );

  // BANKS
  bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (bank_wr_valid[0]),
    .wr_addr     (bank_wr_addr[8:0]),
    .wr_data     (bank_wr_data[31:0]),
    .wr_last     (bank_wr_last[0]),
    .rd_en       (bank_rd_en[0]),
    .rd_index    (rd_index),
    .rd_word     (rd_word),
    .rd_data     (rd_data[31:0]),
    .ready_now   (ready_now[15:0]),
    .ready_after (ready_after[15:0]),
    .occupancy   (occupancy[5:0]),
    .hw_level    (hw_level),
    .hw_flag     (hw_flags[0]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (bank_wr_valid[1]),
    .wr_addr     (bank_wr_addr[17:9]),
    .wr_data     (bank_wr_data[63:32]),
    .wr_last     (bank_wr_last[1]),
    .rd_en       (bank_rd_en[1]),
    .rd_index    (rd_index),
    .rd_word     (rd_word),
    .rd_data     (rd_data[63:32]),
    .ready_now   (ready_now[31:16]),
    .ready_after (ready_after[31:16]),
    .occupancy   (occupancy[11:6]),
    .hw_level    (hw_level),
    .hw_flag     (hw_flags[1]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  bank u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (bank_wr_valid[2]),
    .wr_addr     (bank_wr_addr[26:18]),
    .wr_data     (bank_wr_data[95:64]),
    .wr_last     (bank_wr_last[2]),
    .rd_en       (bank_rd_en[2]),
    .rd_index    (rd_index),
    .rd_word     (rd_word),
    .rd_data     (rd_data[95:64]),
    .ready_now   (ready_now[47:32]),
    .ready_after (ready_after[47:32]),
    .occupancy   (occupancy[17:12]),
    .hw_level    (hw_level),
    .hw_flag     (hw_flags[2]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (bank_wr_valid[3]),
    .wr_addr     (bank_wr_addr[35:27]),
    .wr_data     (bank_wr_data[127:96]),
    .wr_last     (bank_wr_last[3]),
    .rd_en       (bank_rd_en[3]),
    .rd_index    (rd_index),
    .rd_word     (rd_word),
    .rd_data     (rd_data[127:96]),
    .ready_now   (ready_now[63:48]),
    .ready_after (ready_after[63:48]),
    .occupancy   (occupancy[23:18]),
    .hw_level    (hw_level),
    .hw_flag     (hw_flags[3]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  bank u_bank4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (bank_wr_valid[4]),
    .wr_addr     (bank_wr_addr[44:36]),
    .wr_data     (bank_wr_data[159:128]),
    .wr_last     (bank_wr_last[4]),
    .rd_en       (bank_rd_en[4]),
    .rd_index    (rd_index),
    .rd_word     (rd_word),
    .rd_data     (rd_data[159:128]),
    .ready_now   (ready_now[79:64]),
    .ready_after (ready_after[79:64]),
    .occupancy   (occupancy[29:24]),
    .hw_level    (hw_level),
    .hw_flag     (hw_flags[4]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  bank u_bank5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (bank_wr_valid[5]),
    .wr_addr     (bank_wr_addr[53:45]),
    .wr_data     (bank_wr_data[191:160]),
    .wr_last     (bank_wr_last[5]),
    .rd_en       (bank_rd_en[5]),
    .rd_index    (rd_index),
    .rd_word     (rd_word),
    .rd_data     (rd_data[191:160]),
    .ready_now   (ready_now[95:80]),
    .ready_after (ready_after[95:80]),
    .occupancy   (occupancy[35:30]),
    .hw_level    (hw_level),
    .hw_flag     (hw_flags[5]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  bank u_bank6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (bank_wr_valid[6]),
    .wr_addr     (bank_wr_addr[62:54]),
    .wr_data     (bank_wr_data[223:192]),
    .wr_last     (bank_wr_last[6]),
    .rd_en       (bank_rd_en[6]),
    .rd_index    (rd_index),
    .rd_word     (rd_word),
    .rd_data     (rd_data[223:192]),
    .ready_now   (ready_now[111:96]),
    .ready_after (ready_after[111:96]),
    .occupancy   (occupancy[41:36]),
    .hw_level    (hw_level),
    .hw_flag     (hw_flags[6]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  bank u_bank7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_valid    (bank_wr_valid[7]),
    .wr_addr     (bank_wr_addr[71:63]),
    .wr_data     (bank_wr_data[255:224]),
    .wr_last     (bank_wr_last[7]),
    .rd_en       (bank_rd_en[7]),
    .rd_index    (rd_index),
    .rd_word     (rd_word),
    .rd_data     (rd_data[255:224]),
    .ready_now   (ready_now[127:112]),
    .ready_after (ready_after[127:112]),
    .occupancy   (occupancy[47:42]),
    .hw_level    (hw_level),
    .hw_flag     (hw_flags[7]),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  // HIGH WATER
  high_water u_high_water (
    .clk       (clk),
    .rst_n     (rst_n),
    .hw_mark   (hw_mark),
    .hw_level  (hw_level),
    .occupancy (occupancy),
    .hw_flags  (hw_flags),
    .hw_stall  (hw_stall)
  );

  // SCHEDULER
  scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ready_now      (ready_now),
    .ready_after    (ready_after),
    .rd_en          (bank_rd_en),
    .rd_index       (rd_index),
    .rd_word        (rd_word),
    .rd_data        (rd_data),
    .lane_rel_valid (lane_rel_valid),
    .lane_rel_chan  (lane_rel_chan),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_taken      (m_axis_tvalid & m_axis_tready),
    .tb_rate        (tb_rate),
    .tb_depth       (tb_depth),
    .sched_stop     (sched_stop),
    .sched_idle     (sched_idle)
  );

  // OUTPUT SLICE
  assign output_enable = out_valid | m_axis_tvalid | ~out_ready | ~rst_n;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  axis_slice #(
    .WIDTH (33)
  ) u_output (
    .clk       (output_clk),
    .rst_n     (rst_n),
    .stall     (1'b0),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   (out_data),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tlast, m_axis_tdata})
  );

  // ASSERTIONS
  // A bank at its mark in one cycle has every input ready low three cycles later.
  for (genvar b = 0; b < 8; b++) begin : g_mark
    assign at_mark[b] = occupancy[6*b +: 6] >= hw_level;
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(|at_mark, 3) |-> (s_axis_tready == 4'b0000));

endmodule
