// Two-entry valid/ready register slice with a registered ready.
module axis_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;        // the output register is empty or drains at this edge
  logic             skid_valid_next;

  assign in_fire  = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // ENTRY CONTROL
  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= ~stall & ~skid_valid_next;
      out_valid  <= out_free ? (skid_valid | in_fire) : 1'b1;
      skid_valid <= skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_free && (skid_valid || in_fire)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (in_fire && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
