// Two-port 512 x 32 SRAM with a functional write port, a functional read port and BIST access.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_port,
  input  logic        bist_data,
  input  logic [8:0]  bist_addr,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH      = 32;
  localparam int ADDR_WIDTH = 9;

  logic                  a_men;
  logic                  a_wen;
  logic                  a_ren;
  logic [ADDR_WIDTH-1:0] a_addr;
  logic [WIDTH-1:0]      a_din;
  logic                  a_bist_men;
  logic                  a_bist_wen;
  logic                  a_bist_ren;
  logic [ADDR_WIDTH-1:0] a_bist_addr;
  logic [WIDTH-1:0]      a_bist_din;
  logic [WIDTH-1:0]      a_dout;
  logic                  b_men;
  logic                  b_wen;
  logic                  b_ren;
  logic [ADDR_WIDTH-1:0] b_addr;
  logic [WIDTH-1:0]      b_din;
  logic                  b_bist_men;
  logic                  b_bist_wen;
  logic                  b_bist_ren;
  logic [ADDR_WIDTH-1:0] b_bist_addr;
  logic [WIDTH-1:0]      b_bist_din;
  logic [WIDTH-1:0]      b_dout;

  sram_2p_ctrl #(
    .WIDTH      (WIDTH),
    .ADDR_WIDTH (ADDR_WIDTH)
  ) u_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hold        (hold),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .a_men       (a_men),
    .a_wen       (a_wen),
    .a_ren       (a_ren),
    .a_addr      (a_addr),
    .a_din       (a_din),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .a_dout      (a_dout),
    .b_men       (b_men),
    .b_wen       (b_wen),
    .b_ren       (b_ren),
    .b_addr      (b_addr),
    .b_din       (b_din),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din),
    .b_dout      (b_dout)
  );

  // The DLY pins must be tied high, and every bit is written (mask all ones).
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({WIDTH{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({WIDTH{1'b1}})
  );

endmodule
