// Scan capture test of a routed netlist against its scan chain description.
`timescale 1ns/1ps
// The module keeps the shift bench's name, because both runs share one simulator call and
// that call names the top.
module scan_shift_tb;

  `include "scan_design.svh"

  // TIMING
  localparam real START = 2.0 * PERIOD;
  localparam int MESSAGE_LIMIT = 20;

  // SETTINGS
  int seed = 1;
  // At least 16 patterns: 16 rounds for the lane's one group, four for the top's five.
  int rounds = (16 + GROUPS - 1) / GROUPS;
  bit random_inputs = 1;
  bit list_uncaptured = 0;
  int extra_group = -1;
  int patterns;

  // CELL TABLE
  int cell_group [CELLS];
  string cell_name [CELLS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        cell_group[CHAIN_FIRST[chain] + position] = CHAIN_GROUP[chain];
        cell_name[CHAIN_FIRST[chain] + position] =
            $sformatf("chain %0d cell %0d", CHAIN_NUMBER[chain], position);
      end
    end
  end

  // CHECKS
  int errors = 0;
  int out_errors = 0;
  longint out_checks = 0;
  longint cell_checks = 0;
  int captured = 0;
  int gated = 0;
  int unknown_captures = 0;
  bit ever_captured [CELLS];
  int cells_captured = 0;
  bit finished = 0;

  task automatic report(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("%t: %s", $time, message);
    end
  endtask

  // CLOCK EDGES
  bit watching = 0;
  int rises [CELLS];
  bit clock_fault [CELLS];

  // Each watcher waits for the capture window, so that the shift edges do not wake it.
  for (genvar number = 0; number < CELLS; number++) begin : g_cell
    always begin
      wait (watching);
      @(clock_tap[number]);
      if (watching) begin
        if (clock_tap[number] === 1'b1) begin
          rises[number]++;
        end else if (clock_tap[number] !== 1'b0) begin
          clock_fault[number] = 1'b1;
        end
      end
    end
  end

  // PATTERN
  bit load [CHAINS][MAX_LENGTH];
  logic expected [CELLS];

  // The functional inputs take new random values with each pattern, while the chains shift,
  // and hold them through the capture, so that input registers and the clock gates that
  // inputs open capture too. +random_inputs=0 holds them at 0.
  task automatic new_pattern();
    foreach (load[chain, bit_number]) begin
      load[chain][bit_number] = $urandom_range(1, 0);
    end
    if (random_inputs) begin
      for (int bit_number = 0; bit_number < FUNC_BITS; bit_number++) begin
        func_in[bit_number] = $urandom_range(1, 0);
      end
    end
  endtask

  // SHIFT
  // Each group shifts MAX_LENGTH bits with the shift bench's timing. While unloading,
  // scan_out must show the captured value of cell n - 1 - k before edge k.
  task automatic shift_group(int group, bit unload);
    #(RISE[group]);
    for (int edge_number = 0; edge_number < MAX_LENGTH; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_GROUP[chain] == group) begin
          scan_in[CHAIN_IN[chain]] = load[chain][edge_number];
        end
      end
      #(PERIOD / 4.0);
      group_clock[group] = 1'b0;
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_out;
        if (!unload || CHAIN_GROUP[chain] != group || edge_number >= CHAIN_LENGTH[chain]) begin
          continue;
        end
        bit_out = expected[CHAIN_FIRST[chain] + CHAIN_LENGTH[chain] - 1 - edge_number];
        out_checks++;
        if (scan_out[CHAIN_OUT[chain]] !== bit_out) begin
          out_errors++;
          report($sformatf("chain %0d scan_out before unload edge %0d is %b, expected %b",
                           CHAIN_NUMBER[chain], edge_number, scan_out[CHAIN_OUT[chain]], bit_out));
        end
      end
      #(PERIOD / 4.0);
      group_clock[group] = 1'b1;
      #(PERIOD / 4.0);
    end
    #(PERIOD / 4.0);
    group_clock[group] = 1'b0;
  endtask

  task automatic shift(bit unload);
    for (int group = 0; group < GROUPS; group++) begin
      fork
        automatic int shifted = group;
        shift_group(shifted, unload);
      join_none
    end
    wait fork;
  endtask

  // After MAX_LENGTH edges, cell i holds the bit driven before edge MAX_LENGTH - 1 - i.
  task automatic check_load();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (tap[CHAIN_FIRST[chain] + position] !== load[chain][MAX_LENGTH - 1 - position]) begin
          report($sformatf("chain %0d cell %0d is %b after the load, expected %b",
                           CHAIN_NUMBER[chain], position, tap[CHAIN_FIRST[chain] + position],
                           load[chain][MAX_LENGTH - 1 - position]));
        end
      end
    end
  endtask

  // CAPTURE
  logic data_before [CELLS];
  logic q_before [CELLS];

  task automatic capture(int pattern, int group);
    int pattern_captured = 0;
    int pattern_gated = 0;
    int pattern_unknown = 0;

    scan_enable = 1'b0;
    #(PERIOD / 2.0);

    for (int number = 0; number < CELLS; number++) begin
      data_before[number] = data_tap[number];
      q_before[number] = tap[number];
      rises[number] = 0;
      clock_fault[number] = clock_tap[number] !== 1'b0;
    end
    watching = 1'b1;

    #(PERIOD / 4.0);
    group_clock[group] = 1'b1;
    if (extra_group >= 0 && extra_group < GROUPS) begin
      group_clock[extra_group] = 1'b1;
    end
    #(PERIOD / 2.0);
    group_clock = '0;
    #(PERIOD / 4.0);
    watching = 1'b0;

    // A cell whose clock stays low holds its value. In the pulsed group that is a cell
    // behind a closed clock gate, which is counted and is no error.
    for (int number = 0; number < CELLS; number++) begin
      bit in_group = cell_group[number] == group;
      bit clocked = rises[number] != 0;
      if (clock_fault[number] || clock_tap[number] !== 1'b0) begin
        report($sformatf("%s has a clock that is unknown or high outside the pulse",
                         cell_name[number]));
      end else if (rises[number] > 1) begin
        report($sformatf("%s is clocked %0d times in one pulse", cell_name[number], rises[number]));
      end else if (clocked && !in_group) begin
        report($sformatf("%s of group %s is clocked by the pulse of group %s", cell_name[number],
                         GROUP_NAME[cell_group[number]], GROUP_NAME[group]));
      end
      if (in_group && clocked) begin
        pattern_captured++;
        ever_captured[number] = 1'b1;
        pattern_unknown += $isunknown(data_before[number]);
      end else if (in_group) begin
        pattern_gated++;
      end
      expected[number] = clocked && in_group ? data_before[number] : q_before[number];
      cell_checks++;
      if (tap[number] !== expected[number]) begin
        report($sformatf("%s is %b after the capture, expected %b", cell_name[number],
                         tap[number], expected[number]));
      end
    end
    $display("%t: pattern %0d on group %s: %0d cells captured, %0d behind closed gates, %0d unknown",
             $time, pattern, GROUP_NAME[group], pattern_captured, pattern_gated, pattern_unknown);
    captured += pattern_captured;
    gated += pattern_gated;
    unknown_captures += pattern_unknown;

    scan_enable = SHIFT_ENABLE;
    #(PERIOD / 2.0);
  endtask

  // PATTERNS
  initial begin
    void'($value$plusargs("pattern_seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("extra_group=%d", extra_group));
    void'($value$plusargs("random_inputs=%d", random_inputs));
    void'($value$plusargs("list_uncaptured=%d", list_uncaptured));
    void'($urandom(seed));
    patterns = rounds * GROUPS;
    $display("%s inputs driven with each pattern: %s", random_inputs ? "random" : "zero",
             FUNC_PORTS);

    fork
      begin
        #(START);
        new_pattern();
        shift(1'b0);
        for (int pattern = 0; pattern < patterns; pattern++) begin
          check_load();
          capture(pattern, pattern % GROUPS);
          new_pattern();
          shift(1'b1);
        end
        finished = 1'b1;
      end
      #(START + (patterns + 1) * (MAX_LENGTH + 4) * PERIOD);
    join_any

    // SUMMARY
    foreach (ever_captured[number]) begin
      cells_captured += ever_captured[number];
      if (list_uncaptured && !ever_captured[number]) begin
        $display("never captured: %s", cell_name[number]);
      end
    end
    $display("%0d of %0d cells captured in at least one pattern", cells_captured, CELLS);
    if (!finished) begin
      report("the patterns did not finish before the time limit");
    end
    if (captured == 0 || out_checks == 0) begin
      report("no cell captured or no scan_out bit checked");
    end
    if (errors != 0) begin
      $error("%0d errors", errors);
    end
    $display("SCAN CAPTURE %s: %0d patterns, %0d cells checked, %0d captured, %0d behind closed gates, %0d unknown captures, %0d scan_out bits checked, %0d errors (%0d at scan_out) %s",
             DESIGN, patterns, cell_checks, captured, gated, unknown_captures, out_checks, errors,
             out_errors, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
