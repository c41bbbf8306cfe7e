// Packet bank with its SRAM, slot flags, read-slot bits and occupancy count.
module bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  input  logic        rd_en,
  input  logic [3:0]  rd_index,       // {c[1:0], c[6:5]}
  input  logic [3:0]  rd_word,
  output logic [31:0] rd_data,
  output logic [15:0] ready_now,      // the read slot is full
  output logic [15:0] ready_after,    // the other slot is full
  output logic [5:0]  occupancy,
  input  logic [5:0]  hw_level,
  output logic        hw_flag,
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_port,
  input  logic        bist_data,
  input  logic [8:0]  bist_addr,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bank_clk;
  logic        clock_enable;
  logic [1:0]  access_tail;
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        write_last;
  logic        fill;
  logic        drain;
  logic [4:0]  fill_slot;
  logic [4:0]  drain_slot;
  logic [31:0] slot_full;
  logic [15:0] read_slot;
  logic        flag_next;

  // CLOCK GATE
  // The tail keeps the clock for two edges after a read, for the SRAM's read register and its
  // BIST compare, and the flag term lets the high flag follow a change of the mark at once.
  // The gate is also open under reset, so a simulation that starts with rst_n already low still
  // applies every reset value, and the SRAM checks look back only to edges taken in reset.
  assign flag_next = occupancy >= hw_level;

  assign clock_enable = wr_valid
                      | write_valid
                      | rd_en
                      | (|access_tail)
                      | (flag_next != hw_flag)
                      | bist_hold
                      | bist_en
                      | bist_valid
                      | bist_clear
                      | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_tail <= '0;
    end else begin
      access_tail <= {access_tail[0], rd_en | bist_valid | bist_en};
    end
  end

  // WRITE PORT
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
      write_last <= 1'b0;
    end else if (wr_valid) begin
      write_addr <= wr_addr;
      write_data <= wr_data;
      write_last <= wr_last;
    end
  end

  // SLOT FLAGS
  assign fill       = write_valid & write_last;
  assign fill_slot  = write_addr[8:4];
  assign drain      = rd_en & (rd_word == 4'd15);
  assign drain_slot = {rd_index, read_slot[rd_index]};

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
    end else begin
      for (int s = 0; s < 32; s++) begin
        if (fill && fill_slot == 5'(s)) begin
          slot_full[s] <= 1'b1;
        end else if (drain && drain_slot == 5'(s)) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else if (drain) begin
      read_slot[rd_index] <= ~read_slot[rd_index];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_ready
    assign ready_now[i]   = read_slot[i] ? slot_full[2*i + 1] : slot_full[2*i];
    assign ready_after[i] = read_slot[i] ? slot_full[2*i] : slot_full[2*i + 1];
  end

  // OCCUPANCY AND HIGH FLAG
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (fill && !drain) begin
      occupancy <= occupancy + 6'd1;
    end else if (drain && !fill) begin
      occupancy <= occupancy - 6'd1;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_flag <= 1'b0;
    end else begin
      hw_flag <= flag_next;
    end
  end

  // SRAM
  sram_2p_512x32 u_sram (
    .clk        (bank_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hold       (bist_hold),
    .wr_en      (write_valid),
    .wr_addr    (write_addr),
    .wr_data    (write_data),
    .rd_en      (rd_en),
    .rd_addr    ({drain_slot, rd_word}),
    .rd_data    (rd_data),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_port  (bist_port),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // ASSERTIONS
  // A lane writes a slot only after its release, and the scheduler reads only full slots.
  assert property (@(posedge clk) disable iff (!rst_n)
    write_valid |-> !slot_full[fill_slot]);

  assert property (@(posedge clk) disable iff (!rst_n)
    rd_en |-> slot_full[drain_slot]);

  assert property (@(posedge clk) disable iff (!rst_n)
    occupancy == 6'($countones(slot_full)));

endmodule
