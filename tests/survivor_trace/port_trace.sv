// Port waveform hashes of ldc_top and of every ldc_lane, bound from outside the design.

// PORT HASH
// A change is hashed once its time step has settled: the value at the last change of a step
// is kept and taken in at the next later change, so glitches inside a step and the order of
// events in it leave the hash alone. Checkpoints and the end line cover the changes before
// their own time only, for the same reason.
module port_hash #(
  parameter int    WIDTH  = 1,
  parameter string FIELDS = "",                 // name:width of each port, most significant first
  parameter int    LEVELS = 1                   // trailing names of %m that belong to the probe
) (
  input logic [WIDTH-1:0] ports
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WORDS = (WIDTH + 63) / 64;
  localparam longint unsigned FNV_OFFSET = 64'hCBF2_9CE4_8422_2325;
  localparam longint unsigned FNV_PRIME  = 64'h0000_0100_0000_01B3;

  string           owner;
  longint unsigned hash = FNV_OFFSET;
  longint unsigned changes = 0;
  logic [WIDTH-1:0] committed = 'x;
  logic [WIDTH-1:0] pending;
  longint unsigned pending_time;
  bit              has_pending = 1'b0;

  // FIELDS
  string           field_name [$];
  int              field_width [$];
  int              field_low [$];

  // CHECKPOINTS AND LISTING WINDOW
  longint unsigned interval = 64'd10_000_000;  // 10 us
  longint unsigned window_from = 0;
  longint unsigned window_to = 0;
  bit              window = 1'b0;

  function automatic void mix_word(input longint unsigned word);
    for (int i = 0; i < 8; i++) hash = (hash ^ longint'(word[8*i +: 8])) * FNV_PRIME;
  endfunction

  function automatic string changed_fields(input logic [WIDTH-1:0] old_value, input logic [WIDTH-1:0] new_value);
    string text;
    text = "";
    for (int f = 0; f < field_name.size(); f++) begin
      logic [WIDTH-1:0] mask;
      mask = ((WIDTH'(1) << field_width[f]) - 1) << field_low[f];
      if ((old_value & mask) !== (new_value & mask)) begin
        text = {text, $sformatf(" %s=%0h", field_name[f], (new_value & mask) >> field_low[f])};
      end
    end
    return text;
  endfunction

  function automatic void commit();
    logic [64*WORDS-1:0] padded;
    has_pending = 1'b0;
    if (pending === committed) return;
    if (window && pending_time >= window_from && pending_time < window_to) begin
      $display("PORT CHANGE %0d ps %s%s", pending_time, owner, changed_fields(committed, pending));
    end
    committed = pending;
    changes++;
    mix_word(pending_time);
    padded = {{(64*WORDS-WIDTH){1'b0}}, pending};
    for (int w = 0; w < WORDS; w++) begin
      logic [63:0] chunk;
      bit   [63:0] value;
      bit   [63:0] known;
      chunk = padded[64*w +: 64];
      value = chunk;                            // X and Z read as 0
      known = ~(chunk ^ chunk);                 // 1 where the bit is 0 or 1
      mix_word(value);
      mix_word(known);
    end
  endfunction

  // Trims the probe's own levels off %m, and any escape characters.
  function automatic string owner_path(input string path);
    string name;
    int    dots [$];
    name = "";
    for (int i = 0; i < path.len(); i++) if (path[i] == ".") dots.push_back(i);
    dots.push_back(path.len());
    for (int i = 0; i < dots[dots.size() - 1 - LEVELS]; i++) begin
      if (path[i] != "\\" && path[i] != " ") name = {name, path.substr(i, i)};
    end
    return name;
  endfunction

  function automatic void read_fields();
    string text;
    int    start;
    int    colon;
    int    low;
    text = {FIELDS, " "};
    start = 0;
    colon = -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ":") colon = i;
      if (text[i] == " " && i > start) begin
        field_name.push_back(text.substr(start, colon - 1));
        field_width.push_back(text.substr(colon + 1, i - 1).atoi());
        start = i + 1;
      end
    end
    low = WIDTH;
    for (int f = 0; f < field_name.size(); f++) begin
      low -= field_width[f];
      field_low.push_back(low);
    end
    if (low != 0) $fatal(1, "port trace %s: fields cover %0d of %0d bits", owner, WIDTH - low, WIDTH);
  endfunction

  function automatic void report(input string kind);
    $display("PORT TRACE %s %0d ps %s changes %0d hash %016h", kind, $time, owner, changes, hash);
  endfunction

  initial begin
    longint unsigned ns;
    owner = owner_path($sformatf("%m"));
    read_fields();
    if ($value$plusargs("trace_interval_ns=%d", ns)) interval = ns * 1000;
    if ($value$plusargs("trace_from_ns=%d", ns)) window_from = ns * 1000;
    if ($value$plusargs("trace_to_ns=%d", ns)) begin
      window_to = ns * 1000;
      window = 1'b1;
    end
    forever begin
      #(interval);
      if (has_pending && pending_time < $time) commit();
      report("CHECK");
    end
  end

  always @(ports) begin
    if (has_pending && pending_time != $time) commit();
    pending = ports;
    pending_time = $time;
    has_pending = 1'b1;
  end

  final begin
    if (has_pending && pending_time < $time) commit();
    report("END");
  end

endmodule

// BINDINGS
// Every port of the module, inputs and outputs, in its declaration order.
bind ldc_top port_hash #(
  .WIDTH  (198 + 2 * (4 * LANE_CHAINS + TOP_CHAINS)),
  .FIELDS ($sformatf({"core_clk:1 core_rst_n:1 s_axis_tdata:64 s_axis_tuser:28 s_axis_tvalid:4 s_axis_tready:4 ",
                      "m_axis_tdata:32 m_axis_tvalid:1 m_axis_tready:1 m_axis_tlast:1 ",
                      "ring_clk:1 ring_rst_n:1 ring_in_valid:1 ring_in_write:1 ring_in_addr:6 ring_in_data:16 ",
                      "ring_out_valid:1 ring_out_write:1 ring_out_ack:1 ring_out_addr:6 ring_out_data:16 ",
                      "test_mode:1 scan_en:1 scan_clk_top:1 scan_clk_lane0:1 scan_clk_lane1:1 scan_clk_lane2:1 ",
                      "scan_clk_lane3:1 scan_in:%0d scan_out:%0d bist_en:1 bist_done:1 bist_fail:1"},
                     4 * LANE_CHAINS + TOP_CHAINS, 4 * LANE_CHAINS + TOP_CHAINS))
) u_port_trace (
  .ports ({core_clk, core_rst_n, s_axis_tdata, s_axis_tuser, s_axis_tvalid, s_axis_tready,
           m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tlast,
           ring_clk, ring_rst_n, ring_in_valid, ring_in_write, ring_in_addr, ring_in_data,
           ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data,
           test_mode, scan_en, scan_clk_top, scan_clk_lane0, scan_clk_lane1, scan_clk_lane2,
           scan_clk_lane3, scan_in, scan_out, bist_en, bist_done, bist_fail})
);

bind ldc_lane port_hash #(
  .WIDTH  (138 + 2 * LANE_CHAINS),
  .FIELDS ($sformatf({"clk:1 rst_n:1 lane_id:2 s_tvalid:1 s_tready:1 s_tdata:16 s_tuser:7 ",
                      "wr_valid:1 wr_ready:1 wr_bank:3 wr_addr:9 wr_data:32 wr_last:1 ",
                      "rel_valid:1 rel_chan:5 cfg_valid:1 cfg_addr:4 cfg_data:16 stat_drops:16 ",
                      "bist_hold:1 bist_en:1 bist_valid:1 bist_write:1 bist_port:1 bist_data:1 ",
                      "bist_addr:8 bist_clear:1 bist_fail:3 scan_en:1 scan_in:%0d scan_out:%0d"},
                     LANE_CHAINS, LANE_CHAINS))
) u_port_trace (
  .ports ({clk, rst_n, lane_id, s_tvalid, s_tready, s_tdata, s_tuser,
           wr_valid, wr_ready, wr_bank, wr_addr, wr_data, wr_last,
           rel_valid, rel_chan, cfg_valid, cfg_addr, cfg_data, stat_drops,
           bist_hold, bist_en, bist_valid, bist_write, bist_port, bist_data,
           bist_addr, bist_clear, bist_fail, scan_en, scan_in, scan_out})
);
