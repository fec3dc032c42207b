#!/usr/bin/env bash
# runs each landing check, keeps going after a failure, and ends with the count
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "$log_dir/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" > "$log_dir/$name.result"
    fi
}

report() {
    local name result
    for name in "$@"; do
        result=$(cat "$log_dir/$name.result" 2>/dev/null || echo "FAIL $name (no result)")
        echo "$result"
        if [[ $result == PASS* ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
            tail -25 "$log_dir/$name.log" | sed 's/^/    /'
        fi
    done
}

# Each release's layout and sign-off checks keep to their own folders, so they run side by side.
# The sources and netlists that several of them read are made first, and the lanes are told to
# leave them as made.
made=(-o handshake-src -o metal-src -o fix-src -o fix-metal-src -o handshake-synth -o metal-synth -o grade-synth)
lane() {
    local name
    for name in "$@"; do
        step "$name" ${commands[$name]}
    done
}
declare -A commands=(
    [model]="python3 tests/test_model.py"
    [sources]="make handshake-src metal-src fix-src fix-metal-src"
    [synth]="make synth"
    [synth_patched]="make ${made[*]:0:8} handshake-synth metal-synth"
    [synth_grade]="make ${made[*]:0:8} grade-synth"
    [function]="make signoff-function"
    [place]="make place"
    [verif]="make verif"
    [equivalence]="make equivalence-place"
    [early]="make signoff-early"
    [floorplan]="make check-floorplan"
    [handshake]="make ${made[*]} handshake-equivalence"
    [handshake_function]="make ${made[*]} signoff-function-handshake"
    [grade_function]="make ${made[*]} signoff-function-1200"
    [clock_probe]="make ${made[*]} bench-clock-probe"
    [handshake_safety]="make ${made[*]} handshake-safety-released"
    [four_state_part]="make ${made[*]} handshake-four-state-part"
    [fix_function]="make ${made[*]} signoff-function-fix"
    [fix_metal_function]="make ${made[*]} signoff-function-fix-metal"
    [fix_bench]="make ${made[*]} fix-bench"
    [fix_safety]="make ${made[*]} handshake-safety-fix"
    [fix_equivalence]="make ${made[*]} fix-equivalence"
    [fix_metal_equivalence]="make ${made[*]} fix-metal-equivalence"
    [place_1_2]="make ${made[*]} r12-place"
    [early_1_2]="make ${made[*]} signoff-early-1-2"
    [floorplan_1_2]="make ${made[*]} check-floorplan-1-2"
    [equivalence_1_2]="make ${made[*]} equivalence-place-1-2"
    [place_1200]="make ${made[*]} r13-place"
    [early_1200]="make ${made[*]} signoff-early-1200"
    [floorplan_1200]="make ${made[*]} check-floorplan-1200"
    [equivalence_1200]="make ${made[*]} equivalence-place-1200"
    [metal_function]="make ${made[*]} signoff-function-metal"
    [place_1_4]="make ${made[*]} r14-place"
    [spares_1_4]="make ${made[*]} check-spares-1-4"
    [floorplan_1_4]="make ${made[*]} check-floorplan-1-4"
    [early_1_4]="make ${made[*]} signoff-early-1-4"
    [equivalence_1_4]="make ${made[*]} equivalence-place-1-4"
    [place_rect]="make ${made[*]} rect-place"
    [early_rect]="make ${made[*]} signoff-early-rect"
    [floorplan_rect]="make ${made[*]} check-floorplan-rect"
    [spares_rect]="make ${made[*]} check-spares-rect"
    [spare_probe_rect]="make ${made[*]} spare-probe-rect"
    [equivalence_rect]="make ${made[*]} equivalence-place-rect"
    [rect_function]="make ${made[*]} signoff-function-rect"
)

first=(model sources synth synth_patched synth_grade)
lanes=(
    "place verif equivalence early floorplan"
    "place_1_2 early_1_2 floorplan_1_2 equivalence_1_2"
    "place_1200 early_1200 floorplan_1200 equivalence_1200"
    "place_1_4 spares_1_4 floorplan_1_4 early_1_4 equivalence_1_4"
    "place_rect early_rect floorplan_rect spares_rect spare_probe_rect equivalence_rect"
    "function handshake clock_probe handshake_safety four_state_part"
    "handshake_function grade_function"
    "metal_function rect_function"
    "fix_bench fix_safety fix_equivalence fix_metal_equivalence"
    "fix_function"
    "fix_metal_function"
)

# a lane that could not start for a failed first step reports each of its steps as failed
lane "${first[@]}"
report "${first[@]}"
if ((failed == 0)); then
    for steps in "${lanes[@]}"; do
        # shellcheck disable=SC2086
        lane $steps &
    done
    wait
fi
for steps in "${lanes[@]}"; do
    # shellcheck disable=SC2086
    report $steps
done

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
