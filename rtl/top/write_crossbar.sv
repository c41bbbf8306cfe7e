// Lane write slices and a round-robin write arbiter for each bank.
module write_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   lane_wr_valid,
  output logic [3:0]   lane_wr_ready,
  input  logic [11:0]  lane_wr_bank,
  input  logic [35:0]  lane_wr_addr,
  input  logic [127:0] lane_wr_data,
  input  logic [3:0]   lane_wr_last,
  output logic [7:0]   bank_wr_valid,
  output logic [71:0]  bank_wr_addr,
  output logic [255:0] bank_wr_data,
  output logic [7:0]   bank_wr_last
);

  localparam int WORD_WIDTH = 45;

  logic [3:0]              held_valid;
  logic [3:0]              held_ready;
  logic [4*WORD_WIDTH-1:0] held_word;
  logic [11:0]             held_bank;
  logic [35:0]             held_addr;
  logic [127:0]            held_data;
  logic [3:0]              held_last;
  logic [31:0]             request;       // bank b, lane l in bit 4b + l
  logic [31:0]             grant;
  logic [15:0]             last_grant;    // bank b in [2b +: 2]
  logic [3:0]              write_clk;
  logic                    grant_clk;

  // LANE WRITE SLICES
  for (genvar l = 0; l < 4; l++) begin : g_lane
    // The ready term raises the ready after reset, and the reset term applies the reset values
    // when the slice starts with its ready already high.
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_wr_valid[l] | held_valid[l] | ~lane_wr_ready[l] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk[l])
    );

    axis_slice #(
      .WIDTH (WORD_WIDTH)
    ) u_write (
      .clk       (write_clk[l]),
      .rst_n     (rst_n),
      .stall     (1'b0),
      .in_valid  (lane_wr_valid[l]),
      .in_ready  (lane_wr_ready[l]),
      .in_data   ({lane_wr_bank[3*l +: 3], lane_wr_last[l], lane_wr_addr[9*l +: 9], lane_wr_data[32*l +: 32]}),
      .out_valid (held_valid[l]),
      .out_ready (held_ready[l]),
      .out_data  (held_word[WORD_WIDTH*l +: WORD_WIDTH])
    );

    assign held_bank[3*l +: 3]   = held_word[WORD_WIDTH*l + 42 +: 3];
    assign held_last[l]          = held_word[WORD_WIDTH*l + 41];
    assign held_addr[9*l +: 9]   = held_word[WORD_WIDTH*l + 32 +: 9];
    assign held_data[32*l +: 32] = held_word[WORD_WIDTH*l +: 32];
  end

  // REQUESTS
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        request[4*b + l] = held_valid[l] && held_bank[3*l +: 3] == 3'(b);
      end
    end
  end

  // ARBITERS
  // The loop runs from the lowest priority up, so the lane right after the last grant wins.
  always_comb begin
    logic [1:0] candidate;
    logic [1:0] choice;
    logic       found;
    grant = '0;
    for (int b = 0; b < 8; b++) begin
      choice = '0;
      found  = 1'b0;
      for (int k = 4; k >= 1; k--) begin
        candidate = last_grant[2*b +: 2] + 2'(k);
        if (request[4*b + int'(candidate)]) begin
          choice = candidate;
          found  = 1'b1;
        end
      end
      grant[4*b + int'(choice)] = found;
    end
  end

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      ((|held_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '1;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bank_wr_valid[b]) begin
          last_grant[2*b +: 2] <= {grant[4*b + 3] | grant[4*b + 2], grant[4*b + 3] | grant[4*b + 1]};
        end
      end
    end
  end

  // GRANTED WORDS
  always_comb begin
    held_ready    = '0;
    bank_wr_valid = '0;
    bank_wr_addr  = '0;
    bank_wr_data  = '0;
    bank_wr_last  = '0;
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 4; l++) begin
        held_ready[l]          = held_ready[l] | grant[4*b + l];
        bank_wr_valid[b]       = bank_wr_valid[b] | grant[4*b + l];
        bank_wr_last[b]        = bank_wr_last[b] | (grant[4*b + l] & held_last[l]);
        bank_wr_addr[9*b +: 9] = bank_wr_addr[9*b +: 9] | ({9{grant[4*b + l]}} & held_addr[9*l +: 9]);
        bank_wr_data[32*b +: 32] = bank_wr_data[32*b +: 32] | ({32{grant[4*b + l]}} & held_data[32*l +: 32]);
      end
    end
  end

  // ASSERTIONS
  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(grant[4*b +: 4]));
  end

endmodule
