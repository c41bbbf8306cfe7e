// One register ring node: a command stage and the registers of its address range.
module ring_node #(
  parameter logic [5:0]   BASE_ADDR   = 6'h00,
  parameter int           ADDR_BITS   = 3,        // the node owns 2**ADDR_BITS addresses
  parameter logic [15:0]  WRITE_MASK  = '0,       // bit i: the ring may write address i
  parameter logic [255:0] FIELD_MASK  = '0,       // implemented bits, 16 per address
  parameter logic [255:0] RESET_VALUE = '0,
  localparam int          COUNT       = 2 ** ADDR_BITS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      regs_valid,
  input  logic                      write_free,     // the crossing to the core can take a write
  input  logic                      in_valid,
  input  logic                      in_write,
  input  logic                      in_ack,
  input  logic [5:0]                in_addr,
  input  logic [15:0]               in_data,
  output logic                      out_valid,
  output logic                      out_write,
  output logic                      out_ack,
  output logic [5:0]                out_addr,
  output logic [15:0]               out_data,
  output logic                      write_take,
  input  logic                      load_defaults,
  input  logic [COUNT-1:0]          update_en,
  input  logic [16*COUNT-1:0]       update_data,
  output logic [16*COUNT-1:0]       regs
);

  logic                 hit;
  logic [ADDR_BITS-1:0] offset;
  logic                 read_take;
  logic [15:0]          read_data;
  logic [COUNT-1:0][15:0] value;
  logic                 value_clk;

  // DECODE

  assign hit        = in_valid && (in_addr[5:ADDR_BITS] == BASE_ADDR[5:ADDR_BITS]);
  assign offset     = in_addr[ADDR_BITS-1:0];
  assign read_take  = hit && !in_write && regs_valid;
  assign write_take = hit && in_write && regs_valid && write_free && WRITE_MASK[4'(offset)];
  assign read_data  = value[offset];

  // REGISTERS

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load_defaults | (|update_en) | write_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNT; i++) begin
        value[i] <= RESET_VALUE[16*i +: 16];
      end
    end else begin
      for (int i = 0; i < COUNT; i++) begin
        if (load_defaults) begin
          value[i] <= RESET_VALUE[16*i +: 16];
        end else if (update_en[i]) begin
          value[i] <= update_data[16*i +: 16] & FIELD_MASK[16*i +: 16];
        end else if (write_take && offset == ADDR_BITS'(i)) begin
          value[i] <= in_data & FIELD_MASK[16*i +: 16];
        end
      end
    end
  end

  assign regs = value;

  // COMMAND STAGE

  // No reset on the command itself, so commands keep moving through the ring
  // while it is in reset and leave it with ack 0.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_write <= in_write;
    out_addr  <= in_addr;
    out_data  <= read_take ? read_data : in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ack <= 1'b0;
    end else begin
      out_ack <= in_ack || read_take || write_take;
    end
  end

endmodule
