// Clock selection for scan and the reset synchronizers of the core, data path and ring.
module clock_reset (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       scan_clk_top,
  input  logic [3:0] scan_clk_lane,
  input  logic       test_mode,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       dp_reset,
  output logic       top_clk,
  output logic       top_ring_clk,
  output logic [3:0] lane_clk,
  output logic       core_rst_sync_n,
  output logic       dp_rst_sync_n,
  output logic       ring_rst_sync_n
);

  logic dp_rst_in_n;
  logic dp_sync_n;

  // CLOCK MUXES
  clock_mux u_top_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk_top),
    .select  (test_mode),
    .clk_out (top_clk)
  );

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk_top),
    .select  (test_mode),
    .clk_out (top_ring_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_mux u_lane_clk_mux (
      .clk0    (core_clk),
      .clk1    (scan_clk_lane[lane]),
      .select  (test_mode),
      .clk_out (lane_clk[lane])
    );
  end

  // RESET SYNCHRONIZERS
  reset_sync u_core_rst (
    .clk       (top_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // The BIST request is a scan register, so test mode blocks it and leaves the pin in control.
  assign dp_rst_in_n = core_rst_n & ~(dp_reset & ~test_mode);

  reset_sync u_dp_rst (
    .clk       (top_clk),
    .rst_in_n  (dp_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (dp_sync_n)
  );

  // The core synchronizer's output is applied again here, so the data path never leaves reset
  // before the core. A simulation that starts with dp_reset high gives this synchronizer no
  // input edge, and the term then still holds the data path in reset from the core reset on.
  assign dp_rst_sync_n = core_rst_sync_n & dp_sync_n;

  reset_sync u_ring_rst (
    .clk       (top_ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

endmodule
