// Pin logic shared by the two-port SRAM wrappers: port mapping, read registers and BIST compare.
module sram_2p_ctrl #(
  parameter int WIDTH      = 16,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,         // every macro stays idle while the chains shift

  // FUNCTIONAL SIDE
  input  logic                  hold,
  input  logic                  wr_en,
  input  logic [ADDR_WIDTH-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  rd_en,
  input  logic [ADDR_WIDTH-1:0] rd_addr,
  output logic [WIDTH-1:0]      rd_data,

  // BIST SIDE
  input  logic                  bist_en,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic                  bist_port,
  input  logic                  bist_data,
  input  logic [ADDR_WIDTH-1:0] bist_addr,
  input  logic                  bist_clear,
  output logic                  bist_fail,

  // MACRO PINS
  output logic                  a_men,
  output logic                  a_wen,
  output logic                  a_ren,
  output logic [ADDR_WIDTH-1:0] a_addr,
  output logic [WIDTH-1:0]      a_din,
  output logic                  a_bist_men,
  output logic                  a_bist_wen,
  output logic                  a_bist_ren,
  output logic [ADDR_WIDTH-1:0] a_bist_addr,
  output logic [WIDTH-1:0]      a_bist_din,
  input  logic [WIDTH-1:0]      a_dout,
  output logic                  b_men,
  output logic                  b_wen,
  output logic                  b_ren,
  output logic [ADDR_WIDTH-1:0] b_addr,
  output logic [WIDTH-1:0]      b_din,
  output logic                  b_bist_men,
  output logic                  b_bist_wen,
  output logic                  b_bist_ren,
  output logic [ADDR_WIDTH-1:0] b_bist_addr,
  output logic [WIDTH-1:0]      b_bist_din,
  input  logic [WIDTH-1:0]      b_dout
);

  logic             bist_on_a;
  logic             bist_read;
  logic             func_read;
  logic             load_a;          // A_DOUT holds a new read
  logic             load_b;          // B_DOUT holds a new read
  logic [WIDTH-1:0] a_dout_q;
  logic [WIDTH-1:0] b_dout_q;
  logic             check_read;
  logic             check_port;
  logic             check_data;
  logic             compare;
  logic             compare_port;
  logic             compare_data;
  logic [WIDTH-1:0] compare_word;
  logic             macro_access;

  // FUNCTIONAL PORTS
  assign a_men  = wr_en & ~hold & ~scan_en;
  assign a_wen  = 1'b1;
  assign a_ren  = 1'b0;
  assign a_addr = wr_addr;
  assign a_din  = wr_data;

  assign b_men  = rd_en & ~hold & ~scan_en;
  assign b_wen  = 1'b0;
  assign b_ren  = 1'b1;
  assign b_addr = rd_addr;
  assign b_din  = '0;

  // BIST PORTS
  // Port order 0 writes on A and reads on B, order 1 the other way round.
  assign bist_on_a   = bist_write ^ bist_port;

  assign a_bist_men  = bist_valid & bist_on_a & ~scan_en;
  assign a_bist_wen  = bist_write;
  assign a_bist_ren  = ~bist_write;
  assign a_bist_addr = bist_addr;
  assign a_bist_din  = {WIDTH{bist_data}};

  assign b_bist_men  = bist_valid & ~bist_on_a & ~scan_en;
  assign b_bist_wen  = bist_write;
  assign b_bist_ren  = ~bist_write;
  assign b_bist_addr = bist_addr;
  assign b_bist_din  = {WIDTH{bist_data}};

  // READ REGISTERS
  assign func_read = b_men & ~bist_en;
  assign bist_read = bist_en & bist_valid & ~bist_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_a     <= 1'b0;
      load_b     <= 1'b0;
      check_read <= 1'b0;
      check_port <= 1'b0;
      check_data <= 1'b0;
    end else begin
      load_a     <= bist_read & bist_port;
      load_b     <= func_read | (bist_read & ~bist_port);
      check_read <= bist_read;
      check_port <= bist_port;
      check_data <= bist_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_q <= '0;
    end else if (load_a) begin
      a_dout_q <= a_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_dout_q <= '0;
    end else if (load_b) begin
      b_dout_q <= b_dout;
    end
  end

  assign rd_data = b_dout_q;

  // BIST COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare      <= 1'b0;
      compare_port <= 1'b0;
      compare_data <= 1'b0;
    end else begin
      compare      <= check_read;
      compare_port <= check_port;
      compare_data <= check_data;
    end
  end

  assign compare_word = compare_port ? a_dout_q : b_dout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare && compare_word != {WIDTH{compare_data}}) begin
      bist_fail <= 1'b1;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_en && rd_en && !hold && wr_addr == rd_addr));

  // The macro takes no access at the edges just before and after a BIST_EN change.
  assign macro_access = a_men | b_men | a_bist_men | b_bist_men;

  assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en != $past(bist_en)) |-> !macro_access && !$past(macro_access));

  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(bist_en) != $past(bist_en, 2)) |-> !macro_access);

endmodule
