# The placed netlist without the scan outputs, which the RTL ties low, for the equivalence check.
source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl
load_stage 4_place

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
file mkdir [file dirname $::env(EQUIV_NETLIST)]
write_verilog $::env(EQUIV_NETLIST)
