#!/usr/bin/env bash
# the whole sign-off of releases 1.1 and 1.2, each revision with the project's own checks; every step runs
set -uo pipefail
cd "$(dirname "$0")/.."

results=${FLOW_RESULTS:-build/flow/results/asap7/cibch_tx/base}
eco=${ECO_DIR:-build/eco}
handshake=${HANDSHAKE_DIR:-build/handshake}
results_1_2=${FLOW_1_2_RESULTS:-build/flow_1_2/results/asap7/cibch_tx/base}
reports_1_2=${FLOW_1_2_REPORTS:-build/flow_1_2/reports/asap7/cibch_tx/base}
eco_1_2=${ECO_1_2_DIR:-build/eco_1_2}
release_1_0=${SIGNOFF_1_0:-0}
hold_buffers_max=1866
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

# Sign-off runs wait in a queue, and at most three run side by side, since each peaks at about
# 11 GB of the machine's 47 GB. fill starts queued runs while a place is free, and is called
# between groups of own checks.
queue=()
declare -A run_config run_threads
run() {
    run_config[$1]=$2
    run_threads[$1]=$3
    queue+=("$1")
}

running() {
    local name count=0
    for name in "${!jobs[@]}"; do
        [[ -e $log_dir/$name.exit ]] || count=$((count + 1))
    done
    echo "$count"
}

fill() {
    local name config
    while ((${#queue[@]})) && (($(running) < 3)); do
        name=${queue[0]}
        queue=("${queue[@]:1}")
        config=${run_config[$name]}
        start "$name" signoff run "$config" -j "${run_threads[$name]}" "${signoff_args[@]}" \
            --out "build/signoff/$(basename "$config" .toml)"
    done
}

drain() {
    while ((${#queue[@]})); do
        wait -n
        fill
    done
    wait
}

# The layouts are built first, because each run reads its layout from the start. The release 1.0
# layouts are built in any case, as the start of the handshake ECO.
rm -f "$log_dir"/*.exit
step handshake_build make handshake-eco
step build_1_2       make r12-eco

# the framer-growth runs are the longest, so they go first
run signoff_eco_handshake signoff/cibch_tx_eco_handshake.toml 4
run signoff_eco_1_2       signoff/cibch_tx_eco_1_2.toml 4
run signoff_handshake     signoff/cibch_tx_handshake.toml 5
run signoff_1_2           signoff/cibch_tx_1_2.toml 5
if [[ $release_1_0 == 1 ]]; then
    run signoff_eco signoff/cibch_tx_eco.toml 4
    run signoff     signoff/cibch_tx.toml 5
fi
fill

# release 1.0, superseded by the handshake change of release 1.1
if [[ $release_1_0 == 1 ]]; then
    step scan_shift     make verif-scan SCAN_NETLIST="$results/6_final.v" SCAN_CHAINS="$results/scan_chains.tsv"
    step four_state     make verif-four-state
    step four_state_net make verif-four-state FOUR_STATE_NETLIST="$results/6_final.v" VERIF_DIR=build/verif/final
    step latency        make verif-latency
    step slvt_share     python3 scripts/vt_share.py "$results/6_final.v"
    step floorplan      python3 scripts/check_floorplan.py --def "$results/3_place.def" --chains "$results/scan_chains.tsv"
    step strip_nets     python3 scripts/strip_nets.py --def "$results/6_final.def"

    step eco_floorplan  python3 scripts/check_floorplan.py --eco --def "$eco/cibch_tx_eco.def" --base "$results/6_final.def" \
        --chains "$results/scan_chains.tsv"
    step eco_strip      python3 scripts/strip_nets.py --eco --def "$eco/cibch_tx_eco.def"
    step eco_scan_shift make verif-scan SCAN_NETLIST="$eco/cibch_tx_eco.v" SCAN_CHAINS="$results/scan_chains.tsv" \
        VERIF_DIR=build/verif/eco
    step eco_four_state make verif-four-state FOUR_STATE_NETLIST="$eco/cibch_tx_eco.v" VERIF_DIR=build/verif/eco
    step eco_slvt_share python3 scripts/vt_share.py "$eco/cibch_tx_eco.v"
    fill
fi

# the handshake change's own checks on the patched RTL, which release 1.2 implements unchanged
# The four-state runs hold both resets for the shortest power-up reset that the specification gives,
# at each clock pair of the handshake sweeps, and read ROWCOUNT first after the resets.
xcheck=(FOUR_STATE_BENCH=tests/cibch_xcheck_handshake_tb.sv FOUR_STATE_CLOCKS=tests/cases/clock_pairs.txt)
handshake_rtl=$handshake/src/rtl/files.f
step hs_four_state_rtl  make verif-four-state RTL_LIST="$handshake_rtl" "${xcheck[@]}" VERIF_DIR=build/verif/handshake_rtl
step hs_latency         make verif-latency RTL_LIST="$handshake_rtl" VERIF_TB_DIR="$handshake/src/tb" \
    VERIF_DIR=build/verif/handshake_rtl
step hs_bench_remaining make handshake-bench-remaining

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
fill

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
fill

# release 1.2 base, a new placement held to the floorplan's targets and to the release 1.0 layout's
# register files, pins and blockages
step r12_scan_shift     make verif-scan SCAN_NETLIST="$results_1_2/6_final.v" SCAN_CHAINS="$results_1_2/scan_chains.tsv" \
    VERIF_DIR=build/verif/base_1_2
step r12_four_state     make verif-four-state FOUR_STATE_NETLIST="$results_1_2/6_final.v" "${xcheck[@]}" \
    VERIF_DIR=build/verif/base_1_2
step r12_slvt_share     python3 scripts/vt_share.py "$results_1_2/6_final.v"
step r12_floorplan      python3 scripts/check_floorplan.py --def "$results_1_2/3_place.def" \
    --chains "$results_1_2/scan_chains.tsv"
step r12_floorplan_1_0  python3 scripts/check_floorplan.py --def "$results_1_2/6_final.def" \
    --chains "$results_1_2/scan_chains.tsv" --start "$results/6_final.def"
step r12_strip          python3 scripts/strip_nets.py --def "$results_1_2/6_final.def"
step r12_hold_buffers   python3 scripts/hold_buffers.py "$results_1_2/6_final.v" --max "$hold_buffers_max"
step r12_west_arm       python3 scripts/west_arm_density.py "$reports_1_2/5_global_route_regions.rpt"
fill

# The framer growth of release 1.2 has no global route stage of its own, so its final layout's
# regions are measured instead, with any hold buffers that the ECO adds on the payload nets.
step eco_r12_scan_shift make verif-scan SCAN_NETLIST="$eco_1_2/cibch_tx_eco.v" SCAN_CHAINS="$results_1_2/scan_chains.tsv" \
    VERIF_DIR=build/verif/eco_1_2
step eco_r12_four_state make verif-four-state FOUR_STATE_NETLIST="$eco_1_2/cibch_tx_eco.v" "${xcheck[@]}" \
    VERIF_DIR=build/verif/eco_1_2
step eco_r12_slvt_share python3 scripts/vt_share.py "$eco_1_2/cibch_tx_eco.v"
step eco_r12_floorplan  python3 scripts/check_floorplan.py --eco --def "$eco_1_2/cibch_tx_eco.def" \
    --base "$results_1_2/6_final.def" --chains "$results_1_2/scan_chains.tsv" --start "$eco/cibch_tx_eco.def"
step eco_r12_strip      python3 scripts/strip_nets.py --eco --def "$eco_1_2/cibch_tx_eco.def"
step eco_r12_hold_buffers python3 scripts/hold_buffers.py "$eco_1_2/cibch_tx_eco.v" --max "$hold_buffers_max"
step eco_r12_west_arm   make layout-regions REGION_LAYOUT="$eco_1_2/cibch_tx_eco.odb" REGION_DIR=build/regions/eco_1_2

drain
if [[ $release_1_0 == 1 ]]; then
    finish signoff
    finish signoff_eco
fi
finish signoff_handshake
finish signoff_eco_handshake
finish signoff_1_2
finish signoff_eco_1_2

# the worst paths of each mode for the run records, and the paths from pl_valid of release 1.2
if [[ $release_1_0 == 1 ]]; then
    step paths          python3 scripts/path_excerpt.py build/signoff/cibch_tx/timing
    step eco_paths      python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco/timing
fi
step hs_paths           python3 scripts/path_excerpt.py build/signoff/cibch_tx_handshake/timing
step eco_hs_paths       python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco_handshake/timing
step r12_paths          python3 scripts/path_excerpt.py build/signoff/cibch_tx_1_2/timing
step eco_r12_paths      python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco_1_2/timing
step r12_pl_valid       make pl-valid-paths PL_VALID_LAYOUT="$results_1_2/6_final.odb" PL_VALID_NAME=cibch_tx_1_2
step eco_r12_pl_valid   make pl-valid-paths PL_VALID_LAYOUT="$eco_1_2/cibch_tx_eco.odb" PL_VALID_NAME=cibch_tx_eco_1_2

# hold buffers by class, flow against sign-off hold slack, clock arrivals and power of both release 1.2
# revisions, for the release record
step hold_report_1_2    make hold-report-1-2

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
