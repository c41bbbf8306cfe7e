# The hand-off extraction of each corner is the flow's own scaled copy, written by
# read_corner_spef beside a link to the final SPEF. The session reads no design, so
# read_spef is set aside.
source flow/common.tcl
set link [lindex $argv 0]
file mkdir [file dirname $link]
file delete $link
file link -symbolic $link [file normalize [stage_file 6_final spef]]
proc read_spef {args} {}
set session_corners {slow typ fast}
read_corner_spef $link
file delete $link
