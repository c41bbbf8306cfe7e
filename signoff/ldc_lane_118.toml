include = "signoff/ldc_lane.limits.toml"
# The block's lane at 118 MHz, with the 118 MHz reference's description and constraints.
design = "designs/ldc_lane.json"

[files]
synth = "build/ldc_lane_125/synth/ldc_lane.v"
def = "build/ldc_lane_125/6_final.def"
gds = "build/ldc_lane_125/6_final.gds"

# The lane has over 10,000 cells, so its deck runs as at a release, without the extra rules.
[decks]
extra_rules = false

# The rest bench checks the clock gates and the slot credits at rest (tb/README.rst).
[[extra_bench]]
top = "rest_tb"
files = ["rtl/common/sram_2p_512x32.sv", "rtl/top/bank.sv", "rtl/top/bist_sequencer.sv", "rtl/top/clock_reset.sv", "rtl/top/config_core.sv", "rtl/top/config_mailbox.sv", "rtl/top/high_water.sv", "rtl/top/ldc_top.sv", "rtl/top/packet_store.sv", "rtl/top/register_ring.sv", "rtl/top/ring_node.sv", "rtl/top/scheduler.sv", "rtl/top/write_crossbar.sv", "tb/rest_probes.sv", "tb/rest_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# The fault bench is the design's bench with a stuck data-out bit probe bound into every
# macro model, for the BIST runs (tb/README.rst).
[[extra_bench]]
top = "ldc_tb"
files = ["rtl/common/sram_2p_512x32.sv", "rtl/top/bank.sv", "rtl/top/bist_sequencer.sv", "rtl/top/clock_reset.sv", "rtl/top/config_core.sv", "rtl/top/config_mailbox.sv", "rtl/top/high_water.sv", "rtl/top/ldc_top.sv", "rtl/top/packet_store.sv", "rtl/top/register_ring.sv", "rtl/top/ring_node.sv", "rtl/top/scheduler.sv", "rtl/top/write_crossbar.sv", "tb/ldc_tb.sv", "tb/macro_faults.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist +macro_faults", "+test=bist +event=early +macro_faults"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The bench runs the lane where it stands in the top, among the banks.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ldc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldc_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldc_lane_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ldc_lane_bist.sdc"]

# The lane's own port budgets (plan, Port budgets).
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "lane_id*"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# In capture mode scan_en arrives after the tester's share and the top's wire.
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 11.0]

# Every other port, with the drivers and loads. It must stay last, because for each
# key the first entry that matches a port binds.
[[timing.port]]
name = "*"
input_ns = [0.0, 5.5]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

[[allow]]
what = "unread_input"
names = ["cfg_data[6]", "cfg_data[7]", "cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the configuration write carries a 16-bit word; the lane's widest register, REF_INTERVAL, uses bits 5 to 0"
