// High-water stall from the bank flags.
module high_water (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  hw_mark,
  output logic [5:0]  hw_level,      // mark in slots, 1 to 63
  input  logic [47:0] occupancy,     // bank b in [6b +: 6]
  input  logic [7:0]  hw_flags,
  output logic        hw_stall
);

  assign hw_level = (hw_mark == 6'd0) ? 6'd32 : hw_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_stall <= 1'b0;
    end else begin
      hw_stall <= |hw_flags;
    end
  end

  // ASSERTIONS
  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      hw_flags[b] == $past(occupancy[6*b +: 6] >= hw_level));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    hw_stall == $past(|hw_flags));

endmodule
