#!/usr/bin/env bash
# the whole sign-off of the four revisions, each with the project's own checks; every step runs
set -uo pipefail
cd "$(dirname "$0")/.."

results=${FLOW_RESULTS:-build/flow/results/asap7/cibch_tx/base}
eco=${ECO_DIR:-build/eco}
handshake=${HANDSHAKE_DIR:-build/handshake}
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
declare -A jobs
start() {
    local name=$1
    shift
    ( "$@" > "$log_dir/$name.log" 2>&1; echo $? > "$log_dir/$name.exit" ) &
    jobs[$name]=$!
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

# Three sign-off runs go side by side, since most of each is single-threaded deck and drop work,
# and each peaks at about 11 GB, so all four would not fit in the machine's 48 GB. The base's run
# is the shortest, and the base with the handshake change starts when it has ended. The layouts
# are built first, because each run reads its layout from the start.
rm -f "$log_dir"/*.exit
step eco_build       make eco
step handshake_build make handshake-eco
start signoff       signoff run signoff/cibch_tx.toml -j 5 "${signoff_args[@]}" --out build/signoff/cibch_tx
start signoff_eco   signoff run signoff/cibch_tx_eco.toml -j 4 "${signoff_args[@]}" --out build/signoff/cibch_tx_eco
start signoff_eco_handshake signoff run signoff/cibch_tx_eco_handshake.toml -j 4 "${signoff_args[@]}" \
    --out build/signoff/cibch_tx_eco_handshake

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

wait "${jobs[signoff]}"
start signoff_handshake signoff run signoff/cibch_tx_handshake.toml -j 5 "${signoff_args[@]}" \
    --out build/signoff/cibch_tx_handshake

# the handshake change's own checks on the patched RTL
# The four-state runs hold both resets for the shortest power-up reset that the specification gives,
# at each clock pair of the handshake sweeps, and read ROWCOUNT first after the resets.
xcheck=(FOUR_STATE_BENCH=tests/cibch_xcheck_handshake_tb.sv FOUR_STATE_CLOCKS=tests/cases/clock_pairs.txt)
handshake_rtl=$handshake/src/rtl/files.f
step hs_four_state_rtl  make verif-four-state RTL_LIST="$handshake_rtl" "${xcheck[@]}" VERIF_DIR=build/verif/handshake_rtl
step hs_latency         make verif-latency RTL_LIST="$handshake_rtl" VERIF_TB_DIR="$handshake/src/tb" \
    VERIF_DIR=build/verif/handshake_rtl

# on the base with the handshake change
base_hs=$handshake/base
step hs_scan_shift      make verif-scan SCAN_NETLIST="$base_hs/cibch_tx_handshake.v" SCAN_CHAINS="$base_hs/scan_chains.tsv" \
    VERIF_DIR=build/verif/handshake
step hs_four_state      make verif-four-state FOUR_STATE_NETLIST="$base_hs/cibch_tx_handshake.v" "${xcheck[@]}" \
    VERIF_DIR=build/verif/handshake
step hs_slvt_share      python3 scripts/vt_share.py "$base_hs/cibch_tx_handshake.v"
step hs_floorplan       python3 scripts/check_floorplan.py --def "$base_hs/cibch_tx_handshake.def" \
    --chains "$base_hs/scan_chains.tsv" --start "$results/6_final.def"
step hs_strip           python3 scripts/strip_nets.py --def "$base_hs/cibch_tx_handshake.def"

# on the framer growth with the handshake change
eco_hs=$handshake/eco
step eco_hs_scan_shift  make verif-scan SCAN_NETLIST="$eco_hs/cibch_tx_eco_handshake.v" SCAN_CHAINS="$eco_hs/scan_chains.tsv" \
    VERIF_DIR=build/verif/eco_handshake
step eco_hs_four_state  make verif-four-state FOUR_STATE_NETLIST="$eco_hs/cibch_tx_eco_handshake.v" "${xcheck[@]}" \
    VERIF_DIR=build/verif/eco_handshake
step eco_hs_slvt_share  python3 scripts/vt_share.py "$eco_hs/cibch_tx_eco_handshake.v"
step eco_hs_floorplan   python3 scripts/check_floorplan.py --eco --def "$eco_hs/cibch_tx_eco_handshake.def" \
    --base "$results/6_final.def" --chains "$eco_hs/scan_chains.tsv" --start "$eco/cibch_tx_eco.def"
step eco_hs_strip       python3 scripts/strip_nets.py --eco --def "$eco_hs/cibch_tx_eco_handshake.def"

wait
finish signoff
finish signoff_eco
finish signoff_handshake
finish signoff_eco_handshake

# the worst paths of each mode, for the run records
step paths              python3 scripts/path_excerpt.py build/signoff/cibch_tx/timing
step eco_paths          python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco/timing
step hs_paths           python3 scripts/path_excerpt.py build/signoff/cibch_tx_handshake/timing
step eco_hs_paths       python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco_handshake/timing

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
