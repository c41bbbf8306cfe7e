include = "signoff/ldc_top.limits.toml"
# The block at 118 MHz: the patched copy's description and the constraints at 8.47 ns.
design = "build/ldc_top_eco/design.json"
# A 2.9 x 2.2 mm die takes the decks and the flat timing far longer than a block.
patience = 3

[files]
synth = "build/ldc_top_125/synth/ldc_top.v"
def = "build/ldc_top_125/6_final.def"
gds = "build/ldc_top_125/6_final.gds"

# The rest bench and the fault bench of the patched copy, as the top runs them.
[[extra_bench]]
top = "rest_tb"
files = ["build/eco/src/tb/rest_probes.sv", "build/eco/src/tb/rest_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

[[extra_bench]]
top = "ldc_tb"
files = ["build/eco/src/tb/ldc_tb.sv", "build/eco/src/tb/macro_faults.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist +macro_faults", "+test=bist +event=early +macro_faults"]

# The stall and drop records and the one-word token bucket have runs of their own, since
# the design's bench already holds the twelve runs that sign-off takes.
[[extra_bench]]
top = "ldc_tb"
files = ["build/eco/src/tb/ldc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=records", "+test=small_bucket"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ldc_lane"
lef = "build/ldc_lane_125/ldc_lane.lef"
gds = "build/ldc_lane_125/6_final.gds"
lib = { slow = "build/ldc_lane_125/ldc_lane_slow.lib", typical = "build/ldc_lane_125/ldc_lane_typ.lib", fast = "build/ldc_lane_125/ldc_lane_fast.lib" }
# The lane's run at 118 MHz.
report = "build/signoff/ldc_lane_118/report.json"

[[mode]]
name = "func"
sdc = ["constraints/ldc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldc_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ldc_top_bist.sdc"]

# Over 10,000 cells the extra rules are left to the release run, as at a release.
[decks]
extra_rules = false

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 4.2]

[[timing.port]]
name = "bist_fail"
output_ns = [0.0, 4.2]

# The tester's share of a scan period.
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]

# In shift and capture mode the functional ports keep their budgets against scan_clk_top,
# and the ring ports their 45% share of the period (9 ns of 20).
[[timing.port]]
name = "s_axis_tready*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 9.0]

# scan_en gets the tester's share of a scan period against each group's clock.
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 8.0]

# Capture mode bypasses the reset synchronizers, so the reset pins are timed as inputs.
[[timing.port]]
name = "*_rst_n"
modes = ["capture"]
input_ns = [0.0, 6.0]

# Drivers and loads of every port. The default share is the nominal 1 ns that the
# scan ports get in func and bist mode, where the chains hold still and carry no
# function. Each interface above raises its own share (plan, Port budgets).
[[timing.port]]
name = "*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Three TopMetal2 taps a rail on each of the north and south sides of the ring
# (plan, Power grid), as the power grid step lists them for this outline.
[power]
sources.VDD = [["TopMetal2", 498.72, 9.02], ["TopMetal2", 1430.88, 9.02], ["TopMetal2", 2363.04, 9.02], ["TopMetal2", 498.72, 2221.18], ["TopMetal2", 1430.88, 2221.18], ["TopMetal2", 2363.04, 2221.18]]
sources.VSS = [["TopMetal2", 498.72, 24.02], ["TopMetal2", 1430.88, 24.02], ["TopMetal2", 2363.04, 24.02], ["TopMetal2", 498.72, 2206.18], ["TopMetal2", 1430.88, 2206.18], ["TopMetal2", 2363.04, 2206.18]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "under test_mode the reset synchronizers are bypassed and the tester drives the reset pins"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_lane*"]
reason = "each capture pattern pulses the scan clock of one group only while the others hold, so a path from a lane into the top is launched and captured by different patterns"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_store.*", "u_config.*", "u_bist.*"]
to = ["u_lane*"]
reason = "each capture pattern pulses the scan clock of one group only while the others hold, so a path from the top into a lane is launched and captured by different patterns"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.request", "u_command_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge", "u_config.core_valid", "u_ring.ring_valid"]
reason = "the request and acknowledge of both mailbox handshakes and the valid flag of each side's reload, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_crossing.hold_data", "u_status_crossing.hold_data"]
reason = "held in unreset registers while the request is up and taken by the receiver on the rising edge of its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
reason = "outside pin, taken through a two-flop synchronizer in the BIST sequencer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for the whole of a test session and tied low in operation"
