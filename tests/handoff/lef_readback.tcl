set design $::env(HANDOFF_LEVEL)
set lef $::env(HANDOFF_LEF)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
set tsv [open $out w]
proc emit {args} { puts $::tsv [join $args \t] }
emit run $design [file normalize $lef] [file size $lef]

# A fresh session with the technology LEF and the abstract alone.
read_lef $::env(TECH_LEF)
read_lef $lef

set master ""
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
        if {[$candidate getName] eq $design} { set master $candidate }
    }
}
if {$master eq ""} { error "lef readback: no macro $design in $lef" }
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::units}] }
emit macro $design [$master getType] [um [$master getWidth]] [um [$master getHeight]]

# PINS
foreach mterm [$master getMTerms] {
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { dict incr layers [$layer getName] }
        }
    }
    emit pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes [join [dict keys $layers] ,]
}

# OBSTRUCTIONS
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "cut_or_unknown" : [$layer getName]}]
    set area [expr {double([$box getDX]) * [$box getDY] / $units / $units}]
    dict update obstructions $name entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
        set entry [list [incr count] [expr {$sum + $area}]]
    }
}
dict for {name entry} $obstructions {
    lassign $entry count sum
    emit obstruction $name $count [format %.1f $sum]
}
emit end [llength [$master getMTerms]]
close $tsv
puts "lef readback: $design, [llength [$master getMTerms]] pins, obstructions on [dict size $obstructions] layers"
