source($input, $topcell)
report("TopMetal2 spacing of wide lines", $report)
deep
threads(($threads || 4).to_i)

space = ($space || 5.0).to_f
wide_width = ($wide_width || 5.0).to_f
parallel_run = ($parallel_run || 50.0).to_f
near = ($near || 2 * space).to_f
edge_space = ($edge_space || space / 2).to_f
grid = 0.005

# LAYERS
topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)
lines = topmetal2.not(inductor)

# WIDE LINES
# Shrinking by half the width and growing back removes every part of exactly
# wide_width or less, so what remains is wider.
wide = lines.sized(-wide_width / 2).sized(wide_width / 2)

puts "tm2-spacing: #{lines.count} TopMetal2 shapes, #{wide.count} wider than #{wide_width} um"

# RULE
# TopMetal2 lines must be at least space apart where one of them is wider than
# wide_width and they run side by side for more than parallel_run. A run of exactly
# parallel_run is left out by one grid step.
long_run = projection_limits((parallel_run + grid).um, nil)
close = lines.space(space.um, projection, long_run).interacting(wide)
close.output("TM2.bR", "TopMetal2 space below #{space} um beside a line wider than #{wide_width} um, parallel run over #{parallel_run} um")

# NEAREST PAIRS
# The same pairs out to twice the space, for the closest figure.
nearby = lines.space(near.um, projection, long_run).interacting(wide)
nearby.output("TM2.bR.near", "the same pairs under #{near} um")

# DIE EDGE
# TopMetal2 keeps half the space from the die edge, so that a neighbour's TopMetal2
# placed against the block is a full space away. The die is the top cell's extent.
die = extent
near_edge = lines.not(die.sized(-edge_space.um))
near_edge.output("TM2.edge", "TopMetal2 within #{edge_space} um of the die edge")

die_box = die.data.bbox
lines_box = lines.data.bbox
sides = [lines_box.left - die_box.left, die_box.right - lines_box.right,
         lines_box.bottom - die_box.bottom, die_box.top - lines_box.top].map { |value| value * dbu }
puts "tm2-edge: TopMetal2 to the die edge: west %.3f, east %.3f, south %.3f, north %.3f um" % sides
