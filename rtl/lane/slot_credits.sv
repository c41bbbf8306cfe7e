// Per-channel packet slot credits of the lane.
module slot_credits (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rel_valid,
  input  logic [4:0] rel_chan,
  input  logic       take,
  input  logic [4:0] take_chan,
  output logic       avail               // take_chan holds a credit
);

  logic [1:0] credit [32];

  assign avail = (credit[take_chan] != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 32; c++) begin
        credit[c] <= 2'd2;
      end
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (rel_valid && rel_chan == 5'(c) && !(take && take_chan == 5'(c))) begin
          credit[c] <= credit[c] + 2'd1;
        end else if (take && take_chan == 5'(c) && !(rel_valid && rel_chan == 5'(c))) begin
          credit[c] <= credit[c] - 2'd1;
        end
      end
    end
  end

  // CHECKS
  // The checks sample rst_n through disable iff, while the flops reset on it.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) take |-> avail);
  assert property (@(posedge clk) disable iff (!rst_n)
    rel_valid && !(take && take_chan == rel_chan) |-> credit[rel_chan] != 2'd2);
  // verilator lint_on SYNCASYNCNET

endmodule
