#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
check=tm2-spacing
gds=${BUILD:-build}/ldc_top/6_final.gds
top=ldc_top
out=${BUILD:-build}/layout_checks/tm2
space=5.0
time_limit=1800
threads=4
plant=0
source "$here/common.sh"
parse_options "gds top out space time-limit threads" "$@"

open_gds tm2-spacing "the TopMetal2 lines"

# RUN
report=$out/tm2_spacing.lyrdb
run_deck "$here/tm2_spacing.drc" tm2_spacing.lyrdb -rd space="$space"
deck_finished $?

# The deck prints how many lines it found. No TopMetal2 at all, or no wide line,
# means the rule had nothing to see, which is never a pass.
counts=$(grep '^tm2-spacing:' "$out/klayout.log") || fail "the deck printed no shape count"
echo "$counts"
read -r lines wide <<< "$(echo "$counts" | sed -E 's/.* ([0-9]+) TopMetal2 shapes, ([0-9]+) wider.*/\1 \2/')"
[ "${lines:-0}" -gt 0 ] 2> /dev/null || fail "no TopMetal2 shape in $gds"
[ "${wide:-0}" -gt 0 ] 2> /dev/null || fail "no TopMetal2 line wider than 5 um in $gds"

edge=$(grep '^tm2-edge:' "$out/klayout.log") || fail "the deck printed no distance to the die edge"
echo "$edge"

# VERDICT
python3 "$here/tm2_report.py" --report "$report" --space "$space" --edge "$edge"
