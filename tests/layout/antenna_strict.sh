#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
check=antenna-strict
gds=${BUILD:-build}/ldc_top/6_final.gds
top=ldc_top
out=${BUILD:-build}/layout_checks/antenna
stand=220
time_limit=5400
threads=4
plant=0
source "$here/common.sh"
parse_options "gds top out stand time-limit threads" "$@"

open_gds antenna "the antenna nets"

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
start=$(date +%s)
echo "antenna-strict: deck on $gds, $threads threads, at most $time_limit s"
run_deck "$out/strict.drc" antenna.lyrdb -rd log="$(readlink -f "$out")/deck.log"
status=$?
echo "antenna-strict: deck ran $(( $(date +%s) - start )) s, exit $status"
deck_finished $status

# An empty read, such as a wrong top cell, would give no violation at all.
for layer in gatpoly_drw metal1_drw metal2_drw; do
    count=$(sed -nE "s/.* : $layer has ([0-9]+) polygons.*/\1/p" "$out/klayout.log" | tail -1)
    [ "${count:-0}" -gt 0 ] 2> /dev/null || fail "the deck read no $layer polygons from $gds"
done
grep -q 'Executing rule Ant.i' "$out/klayout.log" || fail "the deck log does not reach the last rule"

# VERDICT
python3 "$here/antenna_report.py" --report "$report" --stand "$stand"
