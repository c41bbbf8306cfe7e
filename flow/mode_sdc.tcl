source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# MODE CONSTRAINTS
# The mode file counts its port delays from a register's clock pin near the mean clock
# arrival, through the sign-off helper. The hand-off copy must stand alone, so those
# reference pins are dropped and the layout's mean arrival is given as each clock's
# latency instead.
set mode $::env(MODE)
set flow_sdc $constraints_dir/${design}_$mode.sdc
set ::clock_tree_built 1

# The SDC writer names the slow library in every driver, so the drivers are recorded
# as the mode file sets them and written from that record.
set drivers {}
rename set_driving_cell set_driving_cell_of_mode
proc set_driving_cell {args} {
    lappend ::drivers [lrange $args 0 end-1] [lindex $args end]
    uplevel 1 [list set_driving_cell_of_mode {*}$args]
}
load_stage_corners 6_final {slow typ fast}
rename set_driving_cell {}
rename set_driving_cell_of_mode set_driving_cell

set_propagated_clock [all_clocks]
read_corner_spef [stage_file 6_final spef]

# LATENCY
set latency {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow typ fast} {
        dict set latency $name $corner [mean_clock_arrival $name $corner]
    }
}

# SDC
set written $build_dir/${design}_$mode.written.sdc
write_sdc -digits 4 $written
set handle [open $written]
set lines [split [string trimright [read $handle]] \n]
close $handle
file delete $written

set sdc $build_dir/${design}_$mode.sdc
set handle [open $sdc w]
puts $handle "# $design, $mode mode, from [file tail $flow_sdc] on the final layout"
puts $handle "# Port delays count from the mean clock arrival at the registers. That arrival is"
puts $handle "# given to each clock below as its latency, the slow corner's figure, with the typical"
puts $handle "# and fast corners' in the comment above it. Times are in ns."
set references 0
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[string match set_driving_cell* $line]} continue
    if {[regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> name]} {
        if {![dict exists $latency $name]} {
            error "mode sdc: no latency measured for $name"
        }
        lassign [lmap corner {slow typ fast} { dict get $latency $name $corner }] slow typ fast
        if {$slow == 0.0 && $typ == 0.0 && $fast == 0.0} {
            puts $handle "# $name clocks no register of $design, only block pins, so its port delays"
            puts $handle "# count from the clock edge at the port, and the block's timing view holds its latency."
            continue
        }
        puts $handle [format "# mean register arrival of %s: %.3f slow, %.3f typ, %.3f fast" $name $slow $typ $fast]
        puts $handle [format "set_clock_latency %.3f \[get_clocks {%s}\]" $slow $name]
        continue
    }
    incr references [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line]
    if {[string match {*-reference_pin*} $line]} {
        error "mode sdc: a reference pin is left in: $line"
    }
    puts $handle $line
}

# DRIVERS
puts $handle "###############################################################################"
puts $handle "# Input drivers"
puts $handle "###############################################################################"
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
foreach {options ports} $drivers {
    set names [lsort [lmap port $ports { get_full_name $port }]]
    if {$names eq $inputs} {
        puts $handle "set_driving_cell $options \[all_inputs\]"
    } else {
        puts $handle "set_driving_cell $options \[get_ports {$names}\]"
    }
}
close $handle
puts "mode sdc: $sdc, $references port delays resolved, [dict size $latency] clocks"
