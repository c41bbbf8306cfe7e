// March C- sequencer for all macros, run twice with the port order swapped.
module bist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_pin,
  input  logic        start_cmd,
  input  logic        sched_idle,
  output logic        in_stall_bist,
  output logic        sched_stop,
  output logic        bist_hold,
  output logic        bist_en,
  output logic        bist_valid,
  output logic        bist_write,
  output logic        bist_port,
  output logic        bist_data,
  output logic [8:0]  bist_addr,
  output logic        bist_clear,
  input  logic [19:0] macro_fail,
  output logic        dp_reset,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [19:0] result
);

  // Cycles from the last operation to the capture of macro_fail. The compare lands four edges
  // after the sequencer's output register (lane pin register, macro, DOUT register, compare)
  // and one more at the lane's fail pin register. The rest covers registers on the spine.
  localparam int LAND_CYCLES  = 16;
  localparam int RESET_CYCLES = 4;

  typedef enum logic [3:0] {
    IDLE,
    STOP,       // inputs stalled, waiting for the output to drain
    HOLD,       // functional enables low, BIST_EN still low
    ENABLE,     // BIST_EN rises
    SETTLE,     // BIST_EN high, no operation yet
    MARCH,
    TAIL,       // last operation done, BIST_EN still high
    DISABLE,    // BIST_EN falls
    LAND,       // compares finish and the fail bits are collected
    RESET,      // data-path reset
    FINISH
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic       idle_seen;

  logic       pass;               // 0 writes on A and reads on B, 1 the other way
  logic [2:0] element;
  logic [8:0] step;               // address count within the element
  logic       second;             // the write after the read of an r-w element

  logic       start_level;
  logic       start_level_q;
  logic [1:0] start_warm;
  logic       start_armed;
  logic       start;

  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       op_write;
  logic       last_op;
  logic       sequencer_clk;

  // START
  // The pin edge counts only after the synchronizer has shown a low, so a pin that is
  // already high when the core reset ends does not start a run.
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_pin),
    .q     (start_level)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_level_q <= 1'b0;
      start_warm    <= '0;
      start_armed   <= 1'b0;
    end else begin
      start_level_q <= start_level;
      start_warm    <= {start_warm[0], 1'b1};
      start_armed   <= start_armed | (start_warm[1] & ~start_level);
    end
  end

  assign start = start_cmd | (start_armed & start_level & ~start_level_q);

  // CLOCK GATE
  // The warm-up term also gives the output registers their first edge after reset.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | start_cmd | (start_level ^ start_level_q) | ~start_warm[1]
                  | (~start_armed & ~start_level) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // MARCH C- ELEMENTS
  // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_reads  = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign element_down   = element == 3'd3 || element == 3'd4;
  assign read_value     = element == 3'd2 || element == 3'd4;
  assign write_value    = element == 3'd1 || element == 3'd3;
  assign op_write       = second | ~element_reads;
  assign last_op        = pass && element == 3'd5 && step == 9'd511;

  // CONTROL
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      idle_seen  <= 1'b0;
      pass       <= 1'b0;
      element    <= '0;
      step       <= '0;
      second     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= STOP;
          end
        end

        // A packet may start at the edge that raises sched_stop, so idle must be seen twice.
        STOP: begin
          idle_seen <= sched_idle;
          if (sched_idle && idle_seen) begin
            state     <= HOLD;
            idle_seen <= 1'b0;
          end
        end

        HOLD: begin
          state <= ENABLE;
        end

        ENABLE: begin
          state   <= SETTLE;
          pass    <= 1'b0;
          element <= '0;
          step    <= '0;
          second  <= 1'b0;
        end

        SETTLE: begin
          state <= MARCH;
        end

        MARCH: begin
          if (element_reads && element_writes && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step   <= step + 9'd1;
            if (step == 9'd511) begin
              element <= element == 3'd5 ? 3'd0 : element + 3'd1;
              if (element == 3'd5) begin
                pass <= 1'b1;
              end
            end
            if (last_op) begin
              state <= TAIL;
            end
          end
        end

        TAIL: begin
          state <= DISABLE;
        end

        DISABLE: begin
          state      <= LAND;
          wait_count <= 5'(LAND_CYCLES - 1);
        end

        LAND: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == '0) begin
            state      <= RESET;
            wait_count <= 5'(RESET_CYCLES - 1);
          end
        end

        RESET: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == '0) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_stall_bist <= 1'b0;
      sched_stop    <= 1'b0;
      bist_hold     <= 1'b0;
      bist_en       <= 1'b0;
      bist_valid    <= 1'b0;
      bist_write    <= 1'b0;
      bist_port     <= 1'b0;
      bist_data     <= 1'b0;
      bist_addr     <= '0;
      bist_clear    <= 1'b0;
      dp_reset      <= 1'b0;
    end else begin
      in_stall_bist <= state != IDLE && state != FINISH;
      sched_stop    <= state != IDLE && state != FINISH;
      bist_hold     <= state inside {HOLD, ENABLE, SETTLE, MARCH, TAIL, DISABLE, LAND, RESET};
      bist_en       <= state inside {ENABLE, SETTLE, MARCH, TAIL};
      bist_valid    <= state == MARCH;
      bist_write    <= op_write;
      bist_port     <= pass;
      bist_data     <= op_write ? write_value : read_value;
      bist_addr     <= element_down ? ~step : step;
      bist_clear    <= state == HOLD;
      dp_reset      <= state == RESET;
    end
  end

  // STATUS
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= 1'b0;
      result  <= '0;
    end else begin
      if (state == IDLE && start) begin
        running <= 1'b1;
        done    <= 1'b0;
        fail    <= 1'b0;
        result  <= '0;
      end
      if (state == LAND && wait_count == '0) begin
        result <= macro_fail;
      end
      if (state == FINISH) begin
        running <= 1'b0;
        done    <= 1'b1;
        fail    <= |result;
      end
    end
  end

  // ASSERTIONS
  // No macro access at the edges just before and after a BIST_EN change, with every
  // functional enable held low around it.
  assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en != $past(bist_en)) |->
      bist_hold && $past(bist_hold) && !bist_valid && !$past(bist_valid));

  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(bist_en) != $past(bist_en, 2)) |-> bist_hold && !bist_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    bist_valid |-> bist_en && bist_hold);

  assert property (@(posedge clk) disable iff (!rst_n)
    dp_reset |-> !bist_en && bist_hold);

endmodule
