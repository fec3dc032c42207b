#!/usr/bin/env bash
# the whole sign-off of release 1.6 and of the starts of its ECOs, each revision with the project's own checks;
# every step runs
set -uo pipefail
cd "$(dirname "$0")/.."

results=${FLOW_RESULTS:-build/flow/results/asap7/cibch_tx/base}
eco=${ECO_DIR:-build/eco}
handshake=${HANDSHAKE_DIR:-build/handshake}
results_1_2=${FLOW_1_2_RESULTS:-build/flow_1_2/results/asap7/cibch_tx/base}
reports_1_2=${FLOW_1_2_REPORTS:-build/flow_1_2/reports/asap7/cibch_tx/base}
eco_1_2=${ECO_1_2_DIR:-build/eco_1_2}
results_1200=${FLOW_1200_RESULTS:-build/flow_1200/results/asap7/cibch_tx/base}
reports_1200=${FLOW_1200_REPORTS:-build/flow_1200/reports/asap7/cibch_tx/base}
eco_1200=${ECO_1200_DIR:-build/eco_1200}
results_1_4=${FLOW_1_4_RESULTS:-build/flow_1_4/results/asap7/cibch_tx/base}
reports_1_4=${FLOW_1_4_REPORTS:-build/flow_1_4/reports/asap7/cibch_tx/base}
eco_1_4=${ECO_1_4_DIR:-build/eco_1_4}
metal_1_4=${METAL_1_4_DIR:-build/metal_1_4}
metal_eco_1_4=${METAL_ECO_1_4_DIR:-build/metal_eco_1_4}
metal=${METAL_DIR:-build/metal}
results_rect=${FLOW_RECT_RESULTS:-build/flow_rect/results/asap7/cibch_tx/base}
reports_rect=${FLOW_RECT_REPORTS:-build/flow_rect/reports/asap7/cibch_tx/base}
release_1_0=${SIGNOFF_1_0:-0}
release_1_1=${SIGNOFF_1_1:-0}
release_1_5=${SIGNOFF_1_5:-0}
fix=${FIX_DIR:-build/fix}
fix_metal=${FIX_METAL_DIR:-build/fix_metal}
fix_eco=${FIX_ECO_DIR:-build/fix_eco}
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
# layouts are built in any case, since the floorplan checks compare the later layouts with them.
rm -f "$log_dir"/*.exit
step sources make handshake-src metal-src fix-src fix-metal-src

# Each layout build keeps to its own folders, but the release 1.2 and grade builds share the patched
# sources, so both are told to leave them as made above (-o), to avoid two calls rewriting their
# stamp at once.
# The release 1.2 and 1.4 builds share the patched RTL's synthesis too, which is made here first.
# The release 1.4 fix and the derivative share the synthesis of the release 1.4 RTL too.
step synth_1_1   make -o handshake-src handshake-synth
step synth_1_4   make -o handshake-src -o metal-src metal-synth
step synth_1_6   make -o handshake-src -o fix-src -o fix-metal-src fix-synth fix-grade-synth fix-metal-synth
start build_1_0  make final eco
start build_1_2  make -o handshake-src -o handshake-synth r12-eco
start build_1200 make -o handshake-src r13-eco
start build_1_4  make -o handshake-src -o handshake-synth -o metal-src -o metal-synth r14-eco metal-fix-base metal-fix-eco
start build_rect make -o handshake-src -o metal-src -o metal-synth rect-final
wait "${jobs[build_1_0]}" "${jobs[build_1_2]}" "${jobs[build_1200]}" "${jobs[build_1_4]}" "${jobs[build_rect]}"
finish build_1_0
finish build_1_2
finish build_1200
finish build_1_4
finish build_rect
if [[ $release_1_1 == 1 ]]; then
    step handshake_build make handshake-eco
fi

# the release 1.6 ECOs on the starts built above, each after its start's digest check where it
# has spares
fix_built=(-o handshake-src -o handshake-synth -o metal-src -o metal-synth -o fix-src -o fix-metal-src -o fix-synth
    -o fix-grade-synth -o fix-metal-synth)
start build_fix_1_2  make "${fix_built[@]}" fix-eco-1-6 fix-eco-eco-1-6
start build_fix_1200 make "${fix_built[@]}" fix-eco-1200-1-6 fix-eco-eco-1200-1-6
start build_fix_metal make "${fix_built[@]}" fix-metal-eco-1-6 fix-metal-eco-eco-1-6 fix-metal-eco-rect-1-6
wait "${jobs[build_fix_1_2]}" "${jobs[build_fix_1200]}" "${jobs[build_fix_metal]}"
finish build_fix_1_2
finish build_fix_1200
finish build_fix_metal

# hand-off views of every revision signed off
views=(views-fix)
if [[ $release_1_5 == 1 ]]; then
    views+=(views-base-1-2 views-eco-1-2 views-base-1200 views-eco-1200 views-base-1-4 views-eco-1-4 views-metal-1-4
        views-metal-eco-1-4 views-rect)
fi
if [[ $release_1_0 == 1 ]]; then
    views+=(views-base views-eco)
fi
if [[ $release_1_1 == 1 ]]; then
    views+=(views-handshake views-eco-handshake)
fi
step views make "${views[@]}"

# the framer-growth runs are the longest, so they go first
release_1_6=(cibch_tx_eco_1200_1_6 cibch_tx_eco_1_6 cibch_tx_eco_1_6_metal cibch_tx_rect_1_6 cibch_tx_1200_1_6
    cibch_tx_1_6 cibch_tx_1_6_metal)
for config in "${release_1_6[@]}"; do
    run "signoff_$config" "signoff/$config.toml" 5
done

# the configurations that release 1.6 supersedes
if [[ $release_1_5 == 1 ]]; then
    run signoff_eco_1200 signoff/cibch_tx_eco_1200.toml 4
    run signoff_rect     signoff/cibch_tx_rect.toml 5
    run signoff_eco_1_2  signoff/cibch_tx_eco_1_2.toml 4
    run signoff_eco_1_4  signoff/cibch_tx_eco_1_4.toml 4
    run signoff_eco_1_4_metal signoff/cibch_tx_eco_1_4_metal.toml 4
    run signoff_1200     signoff/cibch_tx_1200.toml 5
    run signoff_1_2      signoff/cibch_tx_1_2.toml 5
    run signoff_1_4      signoff/cibch_tx_1_4.toml 5
    run signoff_1_4_metal signoff/cibch_tx_1_4_metal.toml 5
fi
if [[ $release_1_1 == 1 ]]; then
    run signoff_eco_handshake signoff/cibch_tx_eco_handshake.toml 4
    run signoff_handshake signoff/cibch_tx_handshake.toml 5
fi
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

# the checks of the patched RTL, which releases 1.2 and 1.3 implement unchanged, and the latency at
# the grade's clock
# The four-state runs hold both resets for the shortest power-up reset that the specification gives,
# at each clock pair of the handshake sweeps and at two more, and make a core-bound access in the
# first hclk cycle after the fabric reset, some with rst_n released three clk cycles later.
xcheck=(FOUR_STATE_BENCH=tests/cibch_xcheck_handshake_tb.sv FOUR_STATE_RUNS=tests/cases/four_state_runs.txt)
handshake_rtl=$handshake/src/rtl/files.f
step hs_four_state_rtl  make verif-four-state RTL_LIST="$handshake_rtl" "${xcheck[@]}" VERIF_DIR=build/verif/handshake_rtl
step hs_latency         make verif-latency RTL_LIST="$handshake_rtl" VERIF_TB_DIR="$handshake/src/tb" \
    VERIF_DIR=build/verif/handshake_rtl
step hs_bench_remaining make handshake-bench-remaining
step hs_mutants         make handshake-mutants
step r13_latency        make verif-latency RTL_LIST="$handshake_rtl" VERIF_TB_DIR="$handshake/src/tb" \
    VERIF_DIR=build/verif/grade_rtl VERIF_PERIOD_NS=0.833

# release 1.1, the handshake ECO on both release 1.0 layouts, superseded by release 1.2
if [[ $release_1_1 == 1 ]]; then
    base_hs=$handshake/base
    step hs_scan_shift     make verif-scan SCAN_NETLIST="$base_hs/cibch_tx_handshake.v" SCAN_CHAINS="$base_hs/scan_chains.tsv" \
        VERIF_DIR=build/verif/handshake
    step hs_four_state     make verif-four-state FOUR_STATE_NETLIST="$base_hs/cibch_tx_handshake.v" "${xcheck[@]}" \
        VERIF_DIR=build/verif/handshake
    step hs_slvt_share     python3 scripts/vt_share.py "$base_hs/cibch_tx_handshake.v"
    step hs_floorplan      python3 scripts/check_floorplan.py --def "$base_hs/cibch_tx_handshake.def" \
        --chains "$base_hs/scan_chains.tsv" --start "$results/6_final.def"
    step hs_strip          python3 scripts/strip_nets.py --def "$base_hs/cibch_tx_handshake.def"
    fill

    eco_hs=$handshake/eco
    step eco_hs_scan_shift make verif-scan SCAN_NETLIST="$eco_hs/cibch_tx_eco_handshake.v" \
        SCAN_CHAINS="$eco_hs/scan_chains.tsv" VERIF_DIR=build/verif/eco_handshake
    step eco_hs_four_state make verif-four-state FOUR_STATE_NETLIST="$eco_hs/cibch_tx_eco_handshake.v" "${xcheck[@]}" \
        VERIF_DIR=build/verif/eco_handshake
    step eco_hs_slvt_share python3 scripts/vt_share.py "$eco_hs/cibch_tx_eco_handshake.v"
    step eco_hs_floorplan  python3 scripts/check_floorplan.py --eco --def "$eco_hs/cibch_tx_eco_handshake.def" \
        --base "$results/6_final.def" --chains "$eco_hs/scan_chains.tsv" --start "$eco/cibch_tx_eco.def"
    step eco_hs_strip      python3 scripts/strip_nets.py --eco --def "$eco_hs/cibch_tx_eco_handshake.def"
    fill
fi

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
fill

# the grade's base, with the checks and bars of the release 1.2 base
step r13_scan_shift     make verif-scan SCAN_NETLIST="$results_1200/6_final.v" SCAN_CHAINS="$results_1200/scan_chains.tsv" \
    VERIF_DIR=build/verif/base_1200
step r13_four_state     make verif-four-state FOUR_STATE_NETLIST="$results_1200/6_final.v" "${xcheck[@]}" \
    VERIF_DIR=build/verif/base_1200
step r13_slvt_share     python3 scripts/vt_share.py "$results_1200/6_final.v"
step r13_floorplan      python3 scripts/check_floorplan.py --def "$results_1200/3_place.def" \
    --chains "$results_1200/scan_chains.tsv"
step r13_floorplan_1_0  python3 scripts/check_floorplan.py --def "$results_1200/6_final.def" \
    --chains "$results_1200/scan_chains.tsv" --start "$results/6_final.def"
step r13_strip          python3 scripts/strip_nets.py --def "$results_1200/6_final.def"
step r13_hold_buffers   python3 scripts/hold_buffers.py "$results_1200/6_final.v" --max "$hold_buffers_max"
step r13_west_arm       python3 scripts/west_arm_density.py "$reports_1200/5_global_route_regions.rpt"
fill

# the grade's framer growth
step eco_r13_scan_shift make verif-scan SCAN_NETLIST="$eco_1200/cibch_tx_eco.v" SCAN_CHAINS="$results_1200/scan_chains.tsv" \
    VERIF_DIR=build/verif/eco_1200
step eco_r13_four_state make verif-four-state FOUR_STATE_NETLIST="$eco_1200/cibch_tx_eco.v" "${xcheck[@]}" \
    VERIF_DIR=build/verif/eco_1200
step eco_r13_slvt_share python3 scripts/vt_share.py "$eco_1200/cibch_tx_eco.v"
step eco_r13_floorplan  python3 scripts/check_floorplan.py --eco --def "$eco_1200/cibch_tx_eco.def" \
    --base "$results_1200/6_final.def" --chains "$results_1200/scan_chains.tsv" --start "$eco/cibch_tx_eco.def"
step eco_r13_strip      python3 scripts/strip_nets.py --eco --def "$eco_1200/cibch_tx_eco.def"
step eco_r13_hold_buffers python3 scripts/hold_buffers.py "$eco_1200/cibch_tx_eco.v" --max "$hold_buffers_max"
step eco_r13_west_arm   make layout-regions REGION_LAYOUT="$eco_1200/cibch_tx_eco.odb" REGION_DIR=build/regions/eco_1200

# release 1.4: the spare-cell base with the checks and bars of the release 1.2 base and the spare check
step r14_scan_shift     make verif-scan SCAN_NETLIST="$results_1_4/6_final.v" SCAN_CHAINS="$results_1_4/scan_chains.tsv" \
    VERIF_DIR=build/verif/base_1_4
step r14_four_state     make verif-four-state FOUR_STATE_NETLIST="$results_1_4/6_final.v" "${xcheck[@]}" \
    VERIF_DIR=build/verif/base_1_4
step r14_slvt_share     python3 scripts/vt_share.py "$results_1_4/6_final.v"
step r14_floorplan      python3 scripts/check_floorplan.py --def "$results_1_4/3_place.def" \
    --chains "$results_1_4/scan_chains.tsv"
step r14_floorplan_1_0  python3 scripts/check_floorplan.py --def "$results_1_4/6_final.def" \
    --chains "$results_1_4/scan_chains.tsv" --start "$results/6_final.def"
step r14_strip          python3 scripts/strip_nets.py --def "$results_1_4/6_final.def"
step r14_hold_buffers   python3 scripts/hold_buffers.py "$results_1_4/6_final.v" --max "$hold_buffers_max"
step r14_west_arm       python3 scripts/west_arm_density.py "$reports_1_4/5_global_route_regions.rpt"
step r14_spares_place   python3 scripts/check_spares.py --def "$results_1_4/3_place.def"
step r14_spares         python3 scripts/check_spares.py --def "$results_1_4/6_final.def"
step r14_spare_probe    make spare-probe
fill

# its framer growth, which moves no spare
step eco_r14_scan_shift make verif-scan SCAN_NETLIST="$eco_1_4/cibch_tx_eco.v" SCAN_CHAINS="$results_1_4/scan_chains.tsv" \
    VERIF_DIR=build/verif/eco_1_4
step eco_r14_four_state make verif-four-state FOUR_STATE_NETLIST="$eco_1_4/cibch_tx_eco.v" "${xcheck[@]}" \
    VERIF_DIR=build/verif/eco_1_4
step eco_r14_slvt_share python3 scripts/vt_share.py "$eco_1_4/cibch_tx_eco.v"
step eco_r14_floorplan  python3 scripts/check_floorplan.py --eco --def "$eco_1_4/cibch_tx_eco.def" \
    --base "$results_1_4/6_final.def" --chains "$results_1_4/scan_chains.tsv" --start "$eco/cibch_tx_eco.def"
step eco_r14_strip      python3 scripts/strip_nets.py --eco --def "$eco_1_4/cibch_tx_eco.def"
step eco_r14_hold_buffers python3 scripts/hold_buffers.py "$eco_1_4/cibch_tx_eco.v" --max "$hold_buffers_max"
step eco_r14_west_arm   make layout-regions REGION_LAYOUT="$eco_1_4/cibch_tx_eco.odb" REGION_DIR=build/regions/eco_1_4
step eco_r14_spares     python3 scripts/check_spares.py --def "$eco_1_4/cibch_tx_eco.def" --base "$results_1_4/6_final.def"
fill

# the release 1.4 function on the patched RTL, on the release 1.1 RTL, where its new checks must fail,
# and its mutants
metal_rtl=$metal/src/rtl/files.f
step metal_bench        make metal-bench
step metal_bench_1_1    make metal-bench-1-1
step metal_remaining    make metal-bench-remaining
step metal_mutants      make metal-mutants
step metal_hs_mutants   make handshake-mutants-1-4
step hs_rtl_traces      make handshake-rtl-traces
step metal_four_state_rtl make verif-four-state RTL_LIST="$metal_rtl" "${xcheck[@]}" VERIF_DIR=build/verif/metal_rtl
step metal_latency      make verif-latency RTL_LIST="$metal_rtl" VERIF_TB_DIR="$metal/src/tb" VERIF_DIR=build/verif/metal_rtl
fill

# the metal-only fix of both spare-cell revisions: wiring and M1 against the start, its netlist
# proved equal to the patched RTL, and the checks of its start
for revision in 1_4 eco_1_4; do
    if [[ $revision == 1_4 ]]; then
        dir=$metal_1_4 start_def="$results_1_4/6_final.def"
    else
        dir=$metal_eco_1_4 start_def="$eco_1_4/cibch_tx_eco.def"
    fi
    name=cibch_tx_${revision}_metal
    step "metal_${revision}_wiring" python3 scripts/def_wiring_diff.py "$start_def" "$dir/$name.def" \
        --lef "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" --nets "$dir/changed_nets.txt" \
        --layers V1 V2 V3 V4 M2 M3 M4 M5
    step "metal_${revision}_m1" make metal-m1-check METAL_M1_START="$start_def" METAL_M1_FINAL="$dir/$name.def"
    step "metal_${revision}_equivalence" make -o metal-src metal-equivalence EQ_NETLIST="$dir/$name.v" \
        EQ_DIR="$metal/synth/equivalence_$revision" EQ_HINTS=
    step "metal_${revision}_scan_shift" make verif-scan SCAN_NETLIST="$dir/$name.v" \
        SCAN_CHAINS="$results_1_4/scan_chains.tsv" VERIF_DIR="build/verif/metal_$revision"
    step "metal_${revision}_four_state" make verif-four-state FOUR_STATE_NETLIST="$dir/$name.v" "${xcheck[@]}" \
        VERIF_DIR="build/verif/metal_$revision"
    step "metal_${revision}_slvt_share" python3 scripts/vt_share.py "$dir/$name.v"
    step "metal_${revision}_hold_buffers" python3 scripts/hold_buffers.py "$dir/$name.v" --max "$hold_buffers_max"
    step "metal_${revision}_spares" python3 scripts/check_spares.py --def "$dir/$name.def" --base "$start_def" \
        --used "$dir/spares_used.tsv"
    fill
done

# release 1.5, the rectangular derivative: its floorplan, pins, spares and regions, the checks of
# the release 1.2 base on its netlist, and the utilization of its routed layout
step rect_scan_shift    make verif-scan SCAN_NETLIST="$results_rect/6_final.v" SCAN_CHAINS="$results_rect/scan_chains.tsv" \
    VERIF_DIR=build/verif/rect
step rect_four_state    make verif-four-state FOUR_STATE_NETLIST="$results_rect/6_final.v" "${xcheck[@]}" \
    VERIF_DIR=build/verif/rect
step rect_slvt_share    python3 scripts/vt_share.py "$results_rect/6_final.v"
step rect_floorplan     python3 scripts/check_floorplan.py --rect --def "$results_rect/3_place.def" \
    --chains "$results_rect/scan_chains.tsv"
step rect_floorplan_final python3 scripts/check_floorplan.py --rect --def "$results_rect/6_final.def" \
    --chains "$results_rect/scan_chains.tsv"
step rect_hold_buffers  python3 scripts/hold_buffers.py "$results_rect/6_final.v" --max "$hold_buffers_max" --spares spare_c
step rect_regions_place make rect-regions-place
step rect_regions       make rect-regions
step rect_utilization   make rect-utilization
step rect_spares_place  make check-spares-rect
step rect_spares        make check-spares-rect-final
step rect_spare_probe   make spare-probe-rect
step rect_equivalence_place make -o metal-src -o metal-synth equivalence-place-rect
fill

# release 1.6: the fixed RTL of both functions, with its testbench runs and cases, the property
# check of the handshake, which the released RTL must fail, and the mutants of the fix
fix_rtl=$fix/src/rtl/files.f
fix_metal_rtl=$fix_metal/src/rtl/files.f
step fix_bench          make -o fix-src fix-bench
step fix_metal_bench    make -o fix-metal-src fix-metal-bench
step fix_safety         make -o fix-src -o fix-metal-src handshake-safety-fix
step fix_safety_released make -o handshake-src -o metal-src handshake-safety-released
step fix_mutants        make -o fix-src handshake-mutants-fix
step fix_metal_mutants  make -o fix-metal-src handshake-mutants-fix-metal
step fix_four_state_rtl make verif-four-state RTL_LIST="$fix_rtl" "${xcheck[@]}" VERIF_DIR=build/verif/fix_rtl
step fix_metal_four_state_rtl make verif-four-state RTL_LIST="$fix_metal_rtl" "${xcheck[@]}" \
    VERIF_DIR=build/verif/fix_metal_rtl
step fix_latency        make verif-latency RTL_LIST="$fix_rtl" VERIF_TB_DIR="$fix/src/tb" VERIF_DIR=build/verif/fix_rtl
step fix_metal_latency  make verif-latency RTL_LIST="$fix_metal_rtl" VERIF_TB_DIR="$fix_metal/src/tb" \
    VERIF_DIR=build/verif/fix_metal_rtl
fill

# the functional ECOs: chains, start-up, Vt share, floorplan against the start, hold buffers, and
# the netlist proved equal to the fixed RTL
for revision in 1_6 eco_1_6 1200_1_6 eco_1200_1_6; do
    case $revision in
        1_6) start_def="$results_1_2/6_final.def" framer=() equivalence=fix-equivalence ;;
        eco_1_6) start_def="$eco_1_2/cibch_tx_eco.def" framer=(--eco --base "$results_1_2/6_final.def")
            equivalence=fix-equivalence ;;
        1200_1_6) start_def="$results_1200/6_final.def" framer=() equivalence=fix-grade-equivalence ;;
        eco_1200_1_6) start_def="$eco_1200/cibch_tx_eco.def" framer=(--eco --base "$results_1200/6_final.def")
            equivalence=fix-grade-equivalence ;;
    esac
    dir=$fix_eco/$revision
    name=cibch_tx_$revision
    step "fix_${revision}_scan_shift" make verif-scan SCAN_NETLIST="$dir/$name.v" SCAN_CHAINS="$dir/scan_chains.tsv" \
        VERIF_DIR="build/verif/fix_$revision"
    step "fix_${revision}_four_state" make verif-four-state FOUR_STATE_NETLIST="$dir/$name.v" "${xcheck[@]}" \
        VERIF_DIR="build/verif/fix_$revision"
    step "fix_${revision}_slvt_share" python3 scripts/vt_share.py "$dir/$name.v"
    step "fix_${revision}_floorplan" python3 scripts/check_floorplan.py "${framer[@]}" --def "$dir/$name.def" \
        --chains "$dir/scan_chains.tsv" --start "$start_def"
    step "fix_${revision}_strip" python3 scripts/strip_nets.py ${framer[0]:-} --def "$dir/$name.def"
    step "fix_${revision}_hold_buffers" python3 scripts/hold_buffers.py "$dir/$name.v" --max "$hold_buffers_max"
    step "fix_${revision}_equivalence" make -o fix-src -o fix-synth -o fix-grade-synth "$equivalence" \
        EQ_NETLIST="$dir/$name.v" EQ_DIR="$fix/synth/equivalence_$revision" EQ_HINTS=
    fill
done

# the functional ECOs of the spare-cell revisions: digests of their starts and the probe of that
# check, then the checks of the functional ECOs above, with the spares left as their starts have them
step fix_digests        make metal-start-digest
step fix_digest_probe   make metal-start-digest-probe
for revision in 1_6_metal eco_1_6_metal rect_1_6; do
    case $revision in
        1_6_metal) start_def="$metal_1_4/cibch_tx_1_4_metal.def" framer=() floorplan=()
            spares=(--used "$metal_1_4/spares_used.tsv") ;;
        eco_1_6_metal) start_def="$metal_eco_1_4/cibch_tx_eco_1_4_metal.def" framer=(--eco --base "$results_1_4/6_final.def")
            floorplan=() spares=(--used "$metal_eco_1_4/spares_used.tsv") ;;
        rect_1_6) start_def="$results_rect/6_final.def" framer=() floorplan=(--rect) spares=(--clusters 73) ;;
    esac
    dir=$fix_eco/$revision
    name=cibch_tx_$revision
    step "fix_${revision}_scan_shift" make verif-scan SCAN_NETLIST="$dir/$name.v" SCAN_CHAINS="$dir/scan_chains.tsv" \
        VERIF_DIR="build/verif/fix_$revision"
    step "fix_${revision}_four_state" make verif-four-state FOUR_STATE_NETLIST="$dir/$name.v" "${xcheck[@]}" \
        VERIF_DIR="build/verif/fix_$revision"
    step "fix_${revision}_slvt_share" python3 scripts/vt_share.py "$dir/$name.v"
    step "fix_${revision}_floorplan" python3 scripts/check_floorplan.py "${floorplan[@]}" "${framer[@]}" \
        --def "$dir/$name.def" --chains "$dir/scan_chains.tsv" --start "$start_def"
    step "fix_${revision}_hold_buffers" python3 scripts/hold_buffers.py "$dir/$name.v" --max "$hold_buffers_max" \
        --spares spare_c
    step "fix_${revision}_spares" python3 scripts/check_spares.py --def "$dir/$name.def" --base "$start_def" \
        "${spares[@]}"
    step "fix_${revision}_equivalence" make -o fix-metal-src -o fix-metal-synth fix-metal-equivalence \
        EQ_NETLIST="$dir/$name.v" EQ_DIR="$fix_metal/synth/equivalence_$revision" EQ_HINTS=
    fill
done

# the testbench's clock at periods off the 2 ps grid, and its old generator, which must fail
step r13_fabric_seeds   make grade-seeds
step bench_clock_probe  make bench-clock-probe

drain
if [[ $release_1_0 == 1 ]]; then
    finish signoff
    finish signoff_eco
fi
if [[ $release_1_1 == 1 ]]; then
    finish signoff_handshake
    finish signoff_eco_handshake
fi
for config in "${release_1_6[@]}"; do
    finish "signoff_$config"
done
if [[ $release_1_5 == 1 ]]; then
    for name in 1_2 eco_1_2 1200 eco_1200 1_4 eco_1_4 1_4_metal eco_1_4_metal rect; do
        finish "signoff_$name"
    done
fi

# the worst paths of each mode for the run records, and the paths from pl_valid of releases 1.2 and 1.3
if [[ $release_1_0 == 1 ]]; then
    step paths          python3 scripts/path_excerpt.py build/signoff/cibch_tx/timing
    step eco_paths      python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco/timing
fi
if [[ $release_1_1 == 1 ]]; then
    step hs_paths       python3 scripts/path_excerpt.py build/signoff/cibch_tx_handshake/timing
    step eco_hs_paths   python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco_handshake/timing
fi
for config in "${release_1_6[@]}"; do
    step "paths_$config" python3 scripts/path_excerpt.py "build/signoff/$config/timing"
done
for corner in ss ff; do
    for view in fix_1_6 fix_1200_1_6 fix_1_6_metal fix_rect_1_6; do
        step "models_${view}_$corner" python3 scripts/model_figures.py "build/views/$view/cibch_tx_$corner.lib" \
            --ports pl_data pl_valid pl_ready row_data hrdata
    done
done

# the superseded configurations' paths, path classes, east cut, timing models and hold reports, from
# their own sign-off runs and views
if [[ $release_1_5 == 1 ]]; then
    step r12_paths          python3 scripts/path_excerpt.py build/signoff/cibch_tx_1_2/timing
    step eco_r12_paths      python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco_1_2/timing
    step r13_paths          python3 scripts/path_excerpt.py build/signoff/cibch_tx_1200/timing
    step eco_r13_paths      python3 scripts/path_excerpt.py build/signoff/cibch_tx_eco_1200/timing
    for config in cibch_tx_1_4 cibch_tx_eco_1_4 cibch_tx_1_4_metal cibch_tx_eco_1_4_metal cibch_tx_rect; do
        step "paths_$config" python3 scripts/path_excerpt.py "build/signoff/$config/timing"
    done
    step r12_pl_valid       make pl-valid-paths PL_VALID_LAYOUT="$results_1_2/6_final.odb" PL_VALID_NAME=cibch_tx_1_2
    step eco_r12_pl_valid   make pl-valid-paths PL_VALID_LAYOUT="$eco_1_2/cibch_tx_eco.odb" PL_VALID_NAME=cibch_tx_eco_1_2
    step r13_pl_valid       make pl-valid-paths PL_VALID_LAYOUT="$results_1200/6_final.odb" PL_VALID_NAME=cibch_tx_1200 \
        PL_VALID_SDC=constraints/cibch_tx_1200_func.sdc
    step eco_r13_pl_valid   make pl-valid-paths PL_VALID_LAYOUT="$eco_1200/cibch_tx_eco.odb" PL_VALID_NAME=cibch_tx_eco_1200 \
        PL_VALID_SDC=constraints/cibch_tx_1200_func.sdc
    step r14_pl_valid       make pl-valid-paths PL_VALID_LAYOUT="$results_1_4/6_final.odb" PL_VALID_NAME=cibch_tx_1_4
    step eco_r14_pl_valid   make pl-valid-paths PL_VALID_LAYOUT="$eco_1_4/cibch_tx_eco.odb" PL_VALID_NAME=cibch_tx_eco_1_4
    step metal_1_4_pl_valid make pl-valid-paths PL_VALID_LAYOUT="$metal_1_4/cibch_tx_1_4_metal.odb" \
        PL_VALID_NAME=cibch_tx_1_4_metal
    step metal_eco_1_4_pl_valid make pl-valid-paths PL_VALID_LAYOUT="$metal_eco_1_4/cibch_tx_eco_1_4_metal.odb" \
        PL_VALID_NAME=cibch_tx_eco_1_4_metal
    step rect_pl_valid      make pl-valid-paths PL_VALID_LAYOUT="$results_rect/6_final.odb" PL_VALID_NAME=cibch_tx_rect

    # setup by path class on sign-off's parasitics, the east cut and the timing models' figures of both
    # releases' bases, for the release record
    step r12_classes        make path-classes CLASS_LAYOUT="$results_1_2/6_final.odb" CLASS_PARASITICS=spef \
        CLASS_SPEF=build/signoff/cibch_tx_1_2/parasitics/SS.spef CLASS_CLOCK_TREE=1 CLASS_SLACK_MAX=250 \
        CLASS_SDC=constraints/cibch_tx_func.sdc CLASS_REPORT=build/paths/classes_1_2.rpt
    step r13_classes        make path-classes CLASS_LAYOUT="$results_1200/6_final.odb" CLASS_PARASITICS=spef \
        CLASS_SPEF=build/signoff/cibch_tx_1200/parasitics/SS.spef CLASS_CLOCK_TREE=1 CLASS_SLACK_MAX=250 \
        CLASS_REPORT=build/paths/classes_1200.rpt
    step eco_r13_classes    make path-classes CLASS_LAYOUT="$eco_1200/cibch_tx_eco.odb" CLASS_PARASITICS=spef \
        CLASS_SPEF=build/signoff/cibch_tx_eco_1200/parasitics/SS.spef CLASS_CLOCK_TREE=1 CLASS_SLACK_MAX=250 \
        CLASS_REPORT=build/paths/classes_eco_1200.rpt
    step r12_east_cut       make east-cut EAST_CUT_DEF="$results_1_2/6_final.def"
    step r13_east_cut       make east-cut EAST_CUT_DEF="$results_1200/6_final.def"
    for corner in ss ff; do
        for view in base_1_2 base_1200 base_1_4 metal_1_4 rect; do
            step "models_${view}_$corner" python3 scripts/model_figures.py "build/views/$view/cibch_tx_$corner.lib" \
                --ports pl_data pl_valid pl_ready row_data hrdata
        done
    done

    # hold buffers by class, flow against sign-off hold slack, clock arrivals and power of both revisions
    # of each release, for the release records
    step hold_report_1_2    make hold-report-1-2
    step hold_report_1200   make hold-report-1200
fi

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
