// Lane BIST port: pin registers for the March operation and the macros' fail bits.
module lane_bist (
  input  logic       clk,
  input  logic       rst_n,

  // LANE PINS
  input  logic       bist_hold,
  input  logic       bist_en,
  input  logic       bist_valid,
  input  logic       bist_write,
  input  logic       bist_port,
  input  logic       bist_data,
  input  logic [7:0] bist_addr,
  input  logic       bist_clear,
  output logic [2:0] bist_fail,
  output logic       active,           // an operation is arriving or held in the pin registers

  // TO THE MACRO WRAPPERS
  output logic       macro_hold,
  output logic       macro_bist_en,
  output logic       macro_valid,
  output logic       macro_write,
  output logic       macro_port,
  output logic       macro_data,
  output logic [7:0] macro_addr,
  output logic       macro_clear,
  input  logic       even_fail,
  input  logic       odd_fail,
  input  logic       context_fail
);

  logic [2:0] drain;

  // INPUT PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_hold    <= 1'b0;
      macro_bist_en <= 1'b0;
      macro_valid   <= 1'b0;
      macro_write   <= 1'b0;
      macro_port    <= 1'b0;
      macro_data    <= 1'b0;
      macro_addr    <= '0;
      macro_clear   <= 1'b0;
    end else begin
      macro_hold    <= bist_hold;
      macro_bist_en <= bist_en;
      macro_valid   <= bist_valid;
      macro_write   <= bist_write;
      macro_port    <= bist_port;
      macro_data    <= bist_data;
      macro_addr    <= bist_addr;
      macro_clear   <= bist_clear;
    end
  end

  // FAIL PIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= {context_fail, odd_fail, even_fail};
    end
  end

  // CLOCK REQUEST
  // A read is compared two edges after the macro takes it and then reaches the fail pin
  // register, so the clock is kept for three edges after the last operation or clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      drain <= {drain[1:0], macro_valid | macro_clear};
    end
  end

  assign active = bist_hold | bist_en | bist_valid | bist_clear |
                  macro_hold | macro_bist_en | macro_valid | macro_clear | (|drain);

endmodule
