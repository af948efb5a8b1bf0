#!/bin/bash
# Core tree redesign trials (run record runs/tree-redesign.rst).
#
# Applies flow/trials/cts_redesign.patch to a copy of flow/cts.tcl and builds
# the clock tree once per variant on the flow's scan database, each variant in
# a folder of its own under build/trials/, at a pinned thread count. Prints a
# table of the core tree's insertion and skew at ss_100C_1v60 on placement
# parasitics, as the tree stage reports them. A variant whose log lacks that
# line fails the script.
#
#   scripts/tree_trials.sh [variant ...]     (default: every variant)
#
# FLOW_OUT (build/flow) must hold scan.odb and platform/, as `make scan` leaves
# them. TRIAL_THREADS (4) and TRIAL_JOBS (3) set the threads a run and the
# runs side by side.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_out=$(realpath -m "${FLOW_OUT:-build/flow}")
out=$(realpath -m "${TRIAL_OUT:-build/trials}")
threads=${TRIAL_THREADS:-4}
jobs=${TRIAL_JOBS:-3}

declare -A variants=(
    [base]=""
    [leaves_all]="TRIAL_GATE_LEAVES=1 TRIAL_LEAF_SPAN=1e9"
    [leaves_300]="TRIAL_GATE_LEAVES=1 TRIAL_LEAF_SPAN=300"
    [leaves_500]="TRIAL_GATE_LEAVES=1 TRIAL_LEAF_SPAN=500"
    [branches]="TRIAL_GATE_LEAVES=1 TRIAL_LEAF_SPAN=300 TRIAL_GATES=4 TRIAL_GROUP=300 TRIAL_REPEAT=1100"
    [branches_direct]="TRIAL_GATE_LEAVES=1 TRIAL_LEAF_SPAN=300 TRIAL_GATES=4 TRIAL_GROUP=300 TRIAL_REPEAT=1100 TRIAL_DIRECT_SPAN=1800"
    [gate_taps]="TRIAL_GATE_LEAVES=1 TRIAL_LEAF_SPAN=500 TRIAL_GATE_TAP=1"
    [gate_taps_direct]="TRIAL_GATE_LEAVES=1 TRIAL_LEAF_SPAN=500 TRIAL_GATE_TAP=1 TRIAL_DIRECT_SPAN=2300"
    [gate_taps_six]="TRIAL_GATE_LEAVES=1 TRIAL_LEAF_SPAN=500 TRIAL_GATE_TAP=1 TRIAL_DIRECT_SPAN=2300 TRIAL_GATES=6"
    [roots4_clone80]="TRIAL_ROOTS=4 TRIAL_CLONE=80"
    [roots4_small]="TRIAL_ROOTS=4 TRIAL_GATES=4 TRIAL_GROUP=300 TRIAL_CLONE=80"
    [roots4_small_repeat]="TRIAL_ROOTS=4 TRIAL_GATES=4 TRIAL_GROUP=300 TRIAL_REPEAT=1100 TRIAL_CLONE=80"
    [roots4_small_repeat_leaves]="TRIAL_ROOTS=4 TRIAL_GATES=4 TRIAL_GROUP=300 TRIAL_REPEAT=1100 TRIAL_CLONE=80 TRIAL_GATE_LEAVES=1 TRIAL_LEAF_SPAN=300"
)
order=(base leaves_all leaves_300 leaves_500 branches branches_direct gate_taps gate_taps_direct gate_taps_six
       roots4_clone80 roots4_small roots4_small_repeat roots4_small_repeat_leaves)
if [ $# -gt 0 ]; then
    order=("$@")
fi
for name in "${order[@]}"; do
    if [ -z "${variants[$name]+set}" ]; then
        echo "tree_trials: no variant named $name" >&2
        exit 2
    fi
done
for need in "$flow_out/scan.odb" "$flow_out/platform"; do
    if [ ! -e "$need" ]; then
        echo "tree_trials: $need is missing (run make scan first)" >&2
        exit 2
    fi
done
command -v openroad >/dev/null || { echo "tree_trials: openroad not on PATH" >&2; exit 2; }

mkdir -p "$out/script"
cp flow/settings.tcl "$out/script/settings.tcl"
patch -s -o "$out/script/cts_redesign.tcl" flow/cts.tcl < flow/trials/cts_redesign.patch

run_variant() {
    local name=$1 dir=$out/$1
    rm -rf "$dir"
    mkdir -p "$dir"
    ln -s "$flow_out/scan.odb" "$dir/scan.odb"
    ln -s "$flow_out/platform" "$dir/platform"
    echo "${variants[$name]}" > "$dir/settings.txt"
    # shellcheck disable=SC2086
    env ${variants[$name]} FLOW_OUT="$dir" \
        openroad -exit -no_init -threads "$threads" -log "$dir/cts.log" \
        "$out/script/cts_redesign.tcl" > "$dir/run.out" 2>&1 || echo "openroad exit $?" >> "$dir/run.out"
}

running=0
for name in "${order[@]}"; do
    run_variant "$name" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n || true
        running=$((running - 1))
    fi
done
wait

status=0
printf '%-28s %-10s %-10s %-12s %s\n' variant mux_ns insertion skew settings
for name in "${order[@]}"; do
    log=$out/$name/cts.log
    line=$(grep -E '^core_clk insertion [0-9.]+ ns' "$log" 2>/dev/null || true)
    mux=$(grep -E '^u_core_clk_mux/u_cell +arrival' "$log" 2>/dev/null | head -1 | awk '{print $3}' || true)
    if [ -z "$line" ] || [ -z "$mux" ]; then
        printf '%-28s %s\n' "$name" "FAIL: no insertion or mux line in $log"
        status=1
        continue
    fi
    insertion=$(echo "$line" | awk '{print $3}')
    skew=$(echo "$line" | sed -E 's/.*skew ([0-9.]+) ns.*/\1/')
    printf '%-28s %-10s %-10s %-12s %s\n' "$name" "$mux" "$insertion" "$skew" "${variants[$name]:-(none)}"
done
exit $status
