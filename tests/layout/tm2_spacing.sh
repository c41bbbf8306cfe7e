#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
gds=${BUILD:-build}/ldc_top/6_final.gds
top=ldc_top
out=${BUILD:-build}/layout_checks/tm2
space=5.0
time_limit=1800
threads=4
plant=0

while [ $# -gt 0 ]; do
    case $1 in
        --gds) gds=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --space) space=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --plant) plant=1; shift ;;
        *) echo "tm2-spacing: unknown option $1"; echo "tm2-spacing: FAIL"; exit 2 ;;
    esac
done

fail() {
    echo "tm2-spacing: $1"
    echo "tm2-spacing: FAIL"
    exit 1
}

mkdir -p "$out" || fail "cannot make $out"
[ -f "$gds" ] || fail "no GDS at $gds"
command -v klayout > /dev/null || fail "klayout is not on PATH"
echo "tm2-spacing: $gds ($top), written $(date -r "$gds" '+%Y-%m-%d %H:%M')"

# BAD INPUT
if [ $plant = 1 ]; then
    python3 "$here/plant_faults.py" --input "$gds" --output "$out/planted.gds" --top "$top" --fault tm2-spacing \
        || fail "could not plant the TopMetal2 lines"
    gds=$out/planted.gds
fi

# RUN
report=$out/tm2_spacing.lyrdb
rm -f "$report"
timeout --kill-after=60 "$time_limit" env QT_QPA_PLATFORM=offscreen klayout -b -r "$here/tm2_spacing.drc" \
    -rd input="$(readlink -f "$gds")" -rd topcell="$top" -rd report="$(readlink -f "$out")/tm2_spacing.lyrdb" \
    -rd threads="$threads" -rd space="$space" > "$out/klayout.log" 2>&1
status=$?
[ $status = 124 ] || [ $status = 137 ] && fail "the deck did not finish within $time_limit s"
[ $status = 0 ] || { tail -5 "$out/klayout.log"; fail "klayout exited with $status"; }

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
