#!/usr/bin/env bash
# the whole sign-off of both revisions, each followed by the project's own checks; every step runs
set -uo pipefail
cd "$(dirname "$0")/.."

results=${FLOW_RESULTS:-build/flow/results/asap7/cibch_tx/base}
eco=${ECO_DIR:-build/eco}
signoff_args=(${SIGNOFF_ARGS:-})
if [[ ${RELEASE:-0} == 1 ]]; then
    signoff_args+=(--release)
fi
log_dir=build/signoff/steps
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name"
    fi
    tail -3 "$log_dir/$name.log" | sed 's/^/    /'
}

# a step in the background, whose result is taken by finish
start() {
    local name=$1
    shift
    ( "$@" > "$log_dir/$name.log" 2>&1; echo $? > "$log_dir/$name.exit" ) &
}

finish() {
    local name=$1
    if [[ $(cat "$log_dir/$name.exit" 2>/dev/null) == 0 ]]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name"
    fi
    tail -3 "$log_dir/$name.log" | sed 's/^/    /'
}

# both sign-off runs go side by side, since most of each is single-threaded deck and drop work;
# the ECO is built first, because its run reads its layout from the start
rm -f "$log_dir"/*.exit
step eco_build      make eco
start signoff       signoff run signoff/cibch_tx.toml -j 8 "${signoff_args[@]}" --out build/signoff/cibch_tx
start signoff_eco   signoff run signoff/cibch_tx_eco.toml -j 4 "${signoff_args[@]}" --out build/signoff/cibch_tx_eco

# the base's own checks
step scan_shift     make verif-scan SCAN_NETLIST="$results/6_final.v" SCAN_CHAINS="$results/scan_chains.tsv"
step four_state     make verif-four-state
step four_state_net make verif-four-state FOUR_STATE_NETLIST="$results/6_final.v" VERIF_DIR=build/verif/final
step latency        make verif-latency
step slvt_share     python3 scripts/vt_share.py "$results/6_final.v"
step floorplan      python3 scripts/check_floorplan.py --def "$results/3_place.def" --chains "$results/scan_chains.tsv"
step strip_nets     python3 scripts/strip_nets.py --def "$results/6_final.def"

# the ECO's own checks, those that depend on the outline; latency reads only the RTL
step eco_floorplan  python3 scripts/check_floorplan.py --eco --def "$eco/cibch_tx_eco.def" --base "$results/6_final.def" \
    --chains "$results/scan_chains.tsv"
step eco_strip      python3 scripts/strip_nets.py --eco --def "$eco/cibch_tx_eco.def"
step eco_scan_shift make verif-scan SCAN_NETLIST="$eco/cibch_tx_eco.v" SCAN_CHAINS="$results/scan_chains.tsv" \
    VERIF_DIR=build/verif/eco
step eco_four_state make verif-four-state FOUR_STATE_NETLIST="$eco/cibch_tx_eco.v" VERIF_DIR=build/verif/eco
step eco_slvt_share python3 scripts/vt_share.py "$eco/cibch_tx_eco.v"

wait
finish signoff
finish signoff_eco

# the worst paths of each mode, for the run records
step paths          python3 scripts/path_excerpt.py build/signoff/cibch_tx/timing
step eco_paths      python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco/timing

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
