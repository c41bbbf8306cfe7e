# Holds the placed lane and its flow settings to the floorplan and scan targets.
# Run from the project's root: openroad -exit tests/check_floorplan.tcl, with TECH_LEF,
# CELL_LEF, SRAM_DIR and BUILD_DIR in the environment.

source flow/ldc_lane/setup.tcl
set build_dir $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach name $macro_names {
    read_lef [file join $::env(SRAM_DIR) lef $name.lef]
}
read_def $build_dir/4_place.def

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    return [expr {$value / 1e3}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
set ratio [expr {$die_width / $die_height}]
check aspect [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] [format "%.1f x %.1f um, ratio %.3f" $die_width $die_height $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
# Before the clock tree and repair the placed design must leave room for them, but
# not so much that the outline is oversized.
check utilization [expr {$placed <= $utilization && $placed >= $utilization - 0.08}] \
    [format "%.1f%% of the core, target %.0f%% after the clock tree and repair" [expr {100 * $placed}] [expr {100 * $utilization}]]

# MACROS
proc find_macro {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}
set even [find_macro *u_store_even*]
set odd [find_macro *u_store_odd*]
set context [find_macro *u_context*]
check macro_count [expr {[llength $macros] == 3}] "[llength $macros] macros"
foreach macro $macros {
    set orient [$macro getOrient]
    check orientation_[$macro getName] [expr {$orient in {R0 MX MY R180}}] "$orient, not turned"
}
set even_box [$even getBBox]
set odd_box [$odd getBBox]
set context_box [$context getBBox]
check even_store_corner [expr {[$even_box xMin] == [$core xMin] && [$even_box yMin] == [$core yMin] && [$even getOrient] eq "MX"}] \
    "[$even getOrient] at ([um [$even_box xMin]], [um [$even_box yMin]]), wanted MX (pins up) in the south-west corner"
check odd_store_above [expr {[$odd_box xMin] == [$even_box xMin] && [$odd_box yMin] > [$even_box yMax] && [$odd getOrient] eq "R0"}] \
    "[$odd getOrient] at ([um [$odd_box xMin]], [um [$odd_box yMin]]), wanted R0 (pins down) above the even store"
check context_south [expr {[$context_box yMin] == [$core yMin] && [$context_box xMin] > [$even_box xMax] && [$context getOrient] eq "MX"}] \
    "[$context getOrient] at ([um [$context_box xMin]], [um [$context_box yMin]]), wanted MX (pins up) on the south edge east of the stores"

# KEEP-OUTS
set halo [expr {round($macro_halo * 1000) - 10}]
set row_hits 0
set cell_hits 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            incr row_hits
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set c [$inst getBBox]
        set x [expr {([$c xMin] + [$c xMax]) / 2}]
        set y [expr {([$c yMin] + [$c yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            incr cell_hits
        }
    }
}
check halo_rows [expr {$row_hits == 0}] "$row_hits rows within $macro_halo um of a macro"
check cells_off_macros [expr {$cell_hits == 0}] "$cell_hits cells with their centre over a macro"

# PINS
set off_edge {}
set wrong_layer {}
set supply_pins 0
set west_of_samples 1e12
set east_of_samples 0
set west_of_writes 1e12
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    lappend wrong_layer $name
                }
                incr supply_pins
                continue
            }
            if {[$box yMax] != [$die yMax]} {
                lappend off_edge $name
            }
            if {$layer ne $pin_layer} {
                lappend wrong_layer $name
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[string match s_* $name]} {
                set east_of_samples [expr {max($east_of_samples, $x)}]
            } else {
                set west_of_samples [expr {min($west_of_samples, $x)}]
            }
            if {[string match wr_* $name]} {
                set west_of_writes [expr {min($west_of_writes, $x)}]
            }
        }
    }
}
check pins_north [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the north edge [lrange $off_edge 0 4]"
check pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off $pin_layer (signals) or TopMetal1 (supplies) [lrange $wrong_layer 0 4]"
check supply_pins [expr {$supply_pins > 0}] "$supply_pins TopMetal1 supply pin shapes"
check samples_west [expr {$east_of_samples < $west_of_samples}] "samples end at [um $east_of_samples] um, the next group starts at [um $west_of_samples] um"
check writes_east [expr {$west_of_writes > [$die xMax] / 2}] "write port starts at [um $west_of_writes] um of [um [$die xMax]]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
lassign [split $signal_layers -] low high
set top_level [[$tech findLayer $high] getRoutingLevel]
check signal_layers [expr {$high eq "Metal5" && [[$tech findLayer $low] getRoutingLevel] >= 1}] "signals on $signal_layers"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [lmap shape [$wire getShapes] { [$shape getTechLayer] getRoutingLevel }] {
        if {$layer > $top_level} {
            incr high_wires
        }
    }
}
check signal_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above $high"

# SCAN
set flops {}
set plain {}
set enable [[$block findBTerm scan_en] getNet]
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
        lappend flops [$inst getName]
        if {[[$inst findITerm SCE] getNet] ne $enable} {
            lappend loose [$inst getName]
        }
    } elseif {[string match sg13g2_dfrbp* $master]} {
        lappend plain [$inst getName]
    } elseif {$master eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne $enable} {
        lappend loose [$inst getName]
    }
}
check scan_flops [expr {[llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] flops left without scan"

# scan_en may reach the cells through a tree of buffers and inverter pairs, so a
# loose SCE is traced back through them.
proc on_enable {net} {
    set inverters 0
    set guard 0
    while {$net ne $::enable && $guard < 64} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            incr inverters
        } elseif {![string match sg13g2_buf* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        incr guard
    }
    return [expr {$net eq $::enable && $inverters % 2 == 0}]
}
set stray {}
foreach name $loose {
    if {![on_enable [[[$block findInst $name] findITerm SCE] getNet]]} {
        lappend stray $name
    }
}
check scan_enable [expr {[llength $stray] == 0}] "[llength $stray] flops or clock gates whose SCE is not on scan_en [lrange $stray 0 2]"

set handle [open $build_dir/scan_chains.txt]
set lengths {}
set chained {}
while {[gets $handle line] >= 0} {
    if {[string match "chain *" $line]} {
        lappend lengths [lindex $line 2]
    } else {
        lappend chained [string trim $line]
    }
}
close $handle
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check chain_count [expr {[llength $lengths] == $scan_chains}] "[llength $lengths] chains of $scan_chains"
check chain_balance [expr {$longest <= 1.05 * $shortest}] "chains of $shortest to $longest flops"
check chain_cover [expr {[lsort $chained] eq [lsort $flops]}] \
    "[llength $chained] chained of [llength $flops] scan flops"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
