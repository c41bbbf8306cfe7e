# The ECO's routed netlist without fill and without the scan outputs, which the RTL ties
# low, for the equivalence check.
source flow/common.tcl
source flow/ldc_top/setup.tcl
source flow/ldc_top_eco/procs.tcl
load_base [stage_file 6_final odb]

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
file mkdir [file dirname $::env(EQUIV_NETLIST)]
write_verilog -remove_cells $fill_cells $::env(EQUIV_NETLIST)
