#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
gds=${BUILD:-build}/ldc_top/6_final.gds
top=ldc_top
out=${BUILD:-build}/layout_checks/antenna
stand=220
time_limit=5400
threads=4
plant=0

while [ $# -gt 0 ]; do
    case $1 in
        --gds) gds=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --stand) stand=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --plant) plant=1; shift ;;
        *) echo "antenna-strict: unknown option $1"; echo "antenna-strict: FAIL"; exit 2 ;;
    esac
done

fail() {
    echo "antenna-strict: $1"
    echo "antenna-strict: FAIL"
    exit 1
}

mkdir -p "$out" || fail "cannot make $out"
[ -f "$gds" ] || fail "no GDS at $gds"
command -v klayout > /dev/null || fail "klayout is not on PATH"

echo "antenna-strict: $gds ($top), written $(date -r "$gds" '+%Y-%m-%d %H:%M')"

# BAD INPUT
if [ $plant = 1 ]; then
    python3 "$here/plant_faults.py" --input "$gds" --output "$out/planted.gds" --top "$top" --fault antenna \
        || fail "could not plant the antenna nets"
    gds=$out/planted.gds
fi

# STRICT DECK
# Nets with a diode get ratio 0 at every layer, and the per-net diode flag is cleared,
# so a gate that only a higher metal joins to a diode is judged on its own.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc" \
    || fail "sed failed on the kit's deck"
# Each edit must have taken, or the copy is the kit's deck under another name.
for edit in "has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    grep -qF "$edit" "$out/strict.drc" || fail "the strict copy lacks: $edit"
done

# RUN
report=$out/antenna.lyrdb
rm -f "$report"
start=$(date +%s)
echo "antenna-strict: deck on $gds, $threads threads, at most $time_limit s"
timeout --kill-after=60 "$time_limit" env QT_QPA_PLATFORM=offscreen klayout -b -r "$out/strict.drc" \
    -rd input="$(readlink -f "$gds")" -rd topcell="$top" -rd report="$(readlink -f "$out")/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$(readlink -f "$out")/deck.log" > "$out/klayout.log" 2>&1
status=$?
echo "antenna-strict: deck ran $(( $(date +%s) - start )) s, exit $status"
[ $status = 124 ] || [ $status = 137 ] && fail "the deck did not finish within $time_limit s"
[ $status = 0 ] || { tail -5 "$out/klayout.log"; fail "klayout exited with $status"; }

# An empty read, such as a wrong top cell, would give no violation at all.
for layer in gatpoly_drw metal1_drw metal2_drw; do
    count=$(sed -nE "s/.* : $layer has ([0-9]+) polygons.*/\1/p" "$out/klayout.log" | tail -1)
    [ "${count:-0}" -gt 0 ] 2> /dev/null || fail "the deck read no $layer polygons from $gds"
done
grep -q 'Executing rule Ant.i' "$out/klayout.log" || fail "the deck log does not reach the last rule"

# VERDICT
python3 "$here/antenna_report.py" --report "$report" --stand "$stand"
