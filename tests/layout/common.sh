# The sourcing script sets check, the name that starts every line, and the option defaults.
fail() {
    echo "$check: $1"
    echo "$check: FAIL"
    exit 1
}

# OPTIONS
# Each option named in the first argument sets the variable of the same name, with
# dashes as underscores. --plant takes no value.
parse_options() {
    local names=" $1 " name
    shift
    while [ $# -gt 0 ]; do
        name=${1#--}
        if [ "$1" = --plant ]; then
            plant=1
            shift
        elif [ "$1" != "$name" ] && [[ $names == *" $name "* ]]; then
            printf -v "${name//-/_}" '%s' "$2"
            shift 2
        else
            echo "$check: unknown option $1"
            echo "$check: FAIL"
            exit 2
        fi
    done
}

# GDS
# $1 is the fault that plant_faults.py draws, $2 what the message calls it.
open_gds() {
    mkdir -p "$out" || fail "cannot make $out"
    [ -f "$gds" ] || fail "no GDS at $gds"
    command -v klayout > /dev/null || fail "klayout is not on PATH"
    echo "$check: $gds ($top), written $(date -r "$gds" '+%Y-%m-%d %H:%M')"

    if [ $plant = 1 ]; then
        python3 "$here/plant_faults.py" --input "$gds" --output "$out/planted.gds" --top "$top" --fault "$1" \
            || fail "could not plant $2"
        gds=$out/planted.gds
    fi
}

# DECK
# run_deck DECK REPORT [-rd NAME=VALUE ...] runs a deck in batch on $gds, with the report
# at $out/REPORT and the log at $out/klayout.log, and returns the deck's exit status.
run_deck() {
    local deck=$1 report=$2
    shift 2
    rm -f "$out/$report"
    timeout --kill-after=60 "$time_limit" env QT_QPA_PLATFORM=offscreen klayout -b -r "$deck" \
        -rd input="$(readlink -f "$gds")" -rd topcell="$top" -rd report="$(readlink -f "$out")/$report" \
        -rd threads="$threads" "$@" > "$out/klayout.log" 2>&1
}

deck_finished() {
    [ $1 = 124 ] || [ $1 = 137 ] && fail "the deck did not finish within $time_limit s"
    [ $1 = 0 ] || { tail -5 "$out/klayout.log"; fail "klayout exited with $1"; }
}
