// Lane configuration registers: channel enables and reference interval.
module lane_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,        // from the pin registers
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic [31:0] chan_en,
  output logic [5:0]  ref_interval
);

  // CHANNEL ENABLES
  for (genvar group = 0; group < 8; group++) begin : g_enable
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chan_en[4*group +: 4] <= 4'hf;
      end else if (cfg_valid && cfg_addr == 4'(group)) begin
        chan_en[4*group +: 4] <= cfg_data[3:0];
      end
    end
  end

  // REFERENCE INTERVAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_interval <= '0;
    end else if (cfg_valid && cfg_addr == 4'd8) begin
      ref_interval <= cfg_data[5:0];
    end
  end

  logic [9:0] cfg_data_unused;
  assign cfg_data_unused = cfg_data[15:6];

endmodule
