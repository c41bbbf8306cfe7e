#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
check=layout-check
level="ldc_lane ldc_top"
out=${BUILD:-build}/layout_checks/layout
top_dir=
lane_dir=
time_limit=900
plant=0
source "$here/common.sh"
parse_options "level out top-dir lane-dir time-limit" "$@"
levels=$level

mkdir -p "$out" || fail "cannot make $out"
command -v openroad > /dev/null || fail "openroad is not on PATH"
[ -n "${BUILD:-}" ] || fail "BUILD is not set"
top_dir=${top_dir:-$BUILD/ldc_top}
lane_dir=${lane_dir:-$BUILD/ldc_lane}

summary=()
failed=0
for level in $levels; do
    case $level in
        ldc_lane) lefs=${LANE_LEFS:-} ;;
        ldc_top) lefs=${TOP_LEFS:-} ;;
        *) summary+=("$level: unknown level"); failed=1; continue ;;
    esac
    folder=$lane_dir
    [ $level = ldc_top ] && folder=$top_dir
    def=$folder/6_final.def
    log=$out/$level.log
    if [ ! -f "$def" ] || [ -z "$lefs" ]; then
        summary+=("$level: no $def or no LEF list")
        failed=1
        continue
    fi
    echo "layout-check: $def, written $(date -r "$def" '+%Y-%m-%d %H:%M')"

    # BAD INPUT
    if [ $plant = 1 ]; then
        python3 "$here/plant_def.py" --level "$level" --input "$def" --output "$out/${level}_planted.def" \
            || { summary+=("$level: could not plant"); failed=1; continue; }
        def=$out/${level}_planted.def
    fi

    LEVEL=$level STAGE=final DEF=$def LEFS=$lefs BUILD_DIR=$folder \
        timeout --kill-after=30 "$time_limit" env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit tests/check_floorplan.tcl > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|NOTE) ' "$log"
    result=$(grep -E "^floorplan $level final: " "$log" | tail -1 | sed -E 's/^floorplan ([a-z_]+) final: (.*): (PASS|FAIL)$/\1: \2/')
    if [ -z "$result" ]; then
        grep -E '^(Error|\[ERROR)' "$log" | head -5
        result="$level: stopped with exit $status before its summary"
    fi
    summary+=("$result")
    [ $status = 0 ] || failed=1
done

verdict=PASS
[ $failed = 0 ] || verdict=FAIL
joined=$(printf '%s; ' "${summary[@]}")
echo "layout-check: ${joined%; }: $verdict"
[ $failed = 0 ]
