# VIA RESISTANCE
# The platform's RC settings give the cut layers a tenth of the kit's resistance (2 ohm
# a cut for 20 on Via1 to Via4), and set_layer_rc keeps that in the database, where
# extraction reads it. Sign-off takes the kit's values, so a net that climbs through
# many cuts reads far slower there: one clock net of the top, with 35 resistors, had
# 0.80 kohm in the flow's extraction and 1.41 in sign-off's. Before an extraction that
# judges a routed layout, each cut layer takes the resistance that the technology LEF
# gives it.
proc kit_via_resistance {} {
    set handle [open $::env(TECH_LEF)]
    set lines [split [read $handle] \n]
    close $handle
    set tech [ord::get_db_tech]
    set layer {}
    set cut 0
    set found {}
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne {} && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne {} && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {$layer ne {} && [regexp "^\\s*END\\s+[string map {. \\.} $layer]\\s*\$" $line]} {
            set layer {}
        }
    }
    if {![dict size $found]} {
        error "no cut layer resistance in $::env(TECH_LEF)"
    }
    dict for {name ohms} $found {
        set object [$tech findLayer $name]
        if {$object eq "NULL"} {
            error "cut layer $name of $::env(TECH_LEF) is not in the database"
        }
        $object setResistance $ohms
    }
    puts "via resistance: [join [lmap {name ohms} $found { format "%s %s" $name $ohms }] {, }] ohm a cut, from the technology LEF"
}
