// Scan shift test of a routed netlist against its scan chain description.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_design.svh"

  // TIMING
  localparam real START = 2.0 * PERIOD;
  localparam int EXTRA_BITS = 64;
  localparam int EDGES = 2 * MAX_LENGTH + EXTRA_BITS;
  localparam int MESSAGE_LIMIT = 20;

  // PATTERN
  bit stream [CHAINS][EDGES];
  int seed = 1;

  initial begin
    void'($value$plusargs("pattern_seed=%d", seed));
    void'($urandom(seed));
    foreach (stream[chain, edge_number]) begin
      stream[chain][edge_number] = $urandom_range(1, 0);
    end
  end

  // CLOCKS
  // Each group rises at its own offset of the period, as in the shift constraints.
  for (genvar group = 0; group < GROUPS; group++) begin : g_clock
    initial begin
      #(START + RISE[group]);
      repeat (EDGES) begin
        group_clock[group] = 1'b1;
        #(PERIOD / 2.0);
        group_clock[group] = 1'b0;
        #(PERIOD / 2.0);
      end
    end
  end

  // CHECKS
  int errors = 0;
  int out_errors = 0;
  int unknowns = 0;
  longint out_checks = 0;
  longint cell_checks = 0;
  int finished = 0;

  task automatic compare(int chain, string where, logic value, bit expected, int edge_number);
    if (value === expected) begin
      return;
    end
    errors++;
    if (where == "scan_out") begin
      out_errors++;
    end
    if ($isunknown(value)) begin
      unknowns++;
    end
    if (errors <= MESSAGE_LIMIT) begin
      $display("%t: chain %0d %s after %0d edges is %b, expected %b", $time,
               CHAIN_NUMBER[chain], where, edge_number, value, expected);
    end
  endtask

  // After k edges, cell i holds the bit driven before edge k - 1 - i, and scan_out holds
  // that of the last cell.
  task automatic check_chain(int chain, int edge_number);
    int length = CHAIN_LENGTH[chain];
    int filled = edge_number < length ? edge_number : length;
    for (int position = 0; position < filled; position++) begin
      compare(chain, $sformatf("cell %0d", position), tap[CHAIN_FIRST[chain] + position],
              stream[chain][edge_number - 1 - position], edge_number);
      cell_checks++;
    end
    if (edge_number >= length) begin
      compare(chain, "scan_out", scan_out[CHAIN_OUT[chain]], stream[chain][edge_number - length],
              edge_number);
      out_checks++;
    end
  endtask

  // Each chain's input changes a quarter period after its group's edge, and the chain is
  // checked a quarter period before the next one.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      #(START + RISE[CHAIN_GROUP[chain]] - 0.75 * PERIOD);
      for (int edge_number = 0; edge_number <= EDGES; edge_number++) begin
        if (edge_number < EDGES) begin
          scan_in[CHAIN_IN[chain]] = stream[chain][edge_number];
        end
        #(PERIOD / 2.0);
        check_chain(chain, edge_number);
        #(PERIOD / 2.0);
      end
      finished++;
    end
  end

  // SUMMARY
  initial begin
    fork
      wait (finished == CHAINS);
      #(START + (EDGES + 4) * PERIOD);
    join_any
    if (finished != CHAINS) begin
      errors++;
      $display("%t: %0d of %0d chains finished before the time limit", $time, finished, CHAINS);
    end
    if (out_checks == 0 || cell_checks == 0) begin
      errors++;
      $display("no bit was checked");
    end
    if (errors != 0) begin
      $error("%0d errors", errors);
    end
    $display("SCAN SHIFT %s: %0d chains, %0d edges, %0d scan_out bits and %0d cell values checked, %0d errors (%0d at scan_out, %0d unknown) %s",
             DESIGN, CHAINS, EDGES, out_checks, cell_checks, errors, out_errors, unknowns,
             errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
