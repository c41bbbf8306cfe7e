read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE)
