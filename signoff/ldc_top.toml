include = "signoff/ldc_top.limits.toml"
design = "design.json"

[files]
synth = "build/ldc_top/synth/ldc_top.v"
def = "build/ldc_top/6_final.def"
gds = "build/ldc_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ldc_lane"
lef = "build/ldc_lane/ldc_lane.lef"
gds = "build/ldc_lane/6_final.gds"
lib = { slow = "build/ldc_lane/ldc_lane_slow.lib", typical = "build/ldc_lane/ldc_lane_typ.lib", fast = "build/ldc_lane/ldc_lane_fast.lib" }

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

# Drivers and loads of every port, and the bounds of the ports that the
# specification leaves to the project (plan, Port budgets).
[[timing.port]]
name = "*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# Three TopMetal2 taps a rail on each of the north and south sides of the ring
# (plan, Power grid), as the power grid step lists them for this outline.
[power]
sources.VDD = [["TopMetal2", 498.40, 5.24], ["TopMetal2", 1430.88, 5.24], ["TopMetal2", 2363.36, 5.24], ["TopMetal2", 498.40, 2217.40], ["TopMetal2", 1430.88, 2217.40], ["TopMetal2", 2363.36, 2217.40]]
sources.VSS = [["TopMetal2", 498.40, 20.24], ["TopMetal2", 1430.88, 20.24], ["TopMetal2", 2363.36, 20.24], ["TopMetal2", 498.40, 2202.40], ["TopMetal2", 1430.88, 2202.40], ["TopMetal2", 2363.36, 2202.40]]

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
scheme = "synchroniser"
from = ["bist_en"]
reason = "outside pin, taken through a two-flop synchronizer in the BIST sequencer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for the whole of a test session and tied low in operation"
