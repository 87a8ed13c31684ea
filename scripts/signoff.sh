#!/usr/bin/env bash
# Every level from the RTL to GDS, the sign-off command on each level and
# workload, then the project's own checks on the final layouts.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.memory
slice=build/flow_slice/orfs/results/asap7/iq_slice/base
top=build/flow_top/results/asap7/iq_top/base

# SCHEDULE
# Sized for 15 cores and 47 GB. A whole run of the top peaks at about
# 21 GB (runs/signoff_memory.rst), so the top's two workloads run one after
# the other, and the slice's two runs share the machine with the top's layout.
# A check killed for memory fails its run like any other.
slice_jobs=${SLICE_SIGNOFF_JOBS:-4}
top_jobs=${TOP_SIGNOFF_JOBS:-14}

# SIGNOFF_RECORD=1 renews runs/signoff.csv from these runs, after a change
# that moves the main figures.
record=${SIGNOFF_RECORD:+--record}

# SIGNOFF_RELEASE=1 judges each level and workload with the release bars
# (--release): every check runs, nothing may stand open, and the figures
# must lie within runs/signoff.csv. The folders stay build/signoff/LEVEL-WORKLOAD,
# where the top's levels check finds the slice's runs.
release=${SIGNOFF_RELEASE:+--release}

# Each step's time and the peak memory of its processes
step() {
    local name=$1
    shift
    local start=$SECONDS
    if python3 scripts/peak_memory.py --report "$out/$name.memory" -- "$@" >"$out/$name.log" 2>&1; then
        echo "PASS" >"$out/$name.status"
    else
        echo "FAIL" >"$out/$name.status"
    fi
    echo "$(cat "$out/$name.status")  $name ($((SECONDS - start)) s, $(grep -m1 peak_total_gb "$out/$name.memory" 2>/dev/null | cut -d' ' -f2) GB)"
    grep -E '^SIGNOFF ' "$out/$name.log" || true
}

signoff_run() {
    local level=$1 variant=$2 jobs=$3
    step ${level}_signoff_$variant signoff run signoff/$level.toml -D variant=$variant -j "$jobs" \
        $record $release --out build/signoff/$level-$variant
}

# SLICE
step slice_layout make slice-views slice-picture-routed

# The top's layout needs the slice's views only, and its sign-off needs the
# slice's reports, so the top's layout runs beside the slice's sign-off.
signoff_run iq_slice virus "$slice_jobs" &
signoff_run iq_slice shift "$slice_jobs" &
step top_layout make top top-image-routed
wait

# TOP
for variant in virus shift; do
    signoff_run iq_top $variant "$top_jobs"
done

# OWN CHECKS ON THE FINAL LAYOUTS
step targets make check-targets CHECK_SLICE_DEF=$slice/6_final.def CHECK_SLICE_NETLIST=$slice/6_final.v \
    CHECK_TOP_DEF=$top/6_final.def CHECK_TOP_NETLIST=$top/6_final.v CHECK_SLICE_LEF=$slice/iq_slice.lef
step shift_slice make check-shift-slice SHIFT_SLICE_NETLIST=$slice/6_final.v
step shift_top make check-shift-top SHIFT_TOP_NETLIST=$top/6_final.v SHIFT_TOP_SLICE=$slice/6_final.v
step chains make chains-check
step xcheck_netlist make check-xcheck XCHECK_FILES="$top/6_final.v $slice/6_final.v"
step shift_modes make check-shift-modes
step shift_modes_netlist make check-shift-modes SHIFT_MODES_TOP=$top/6_final.v SHIFT_MODES_SLICE=$slice/6_final.v
step top_views make handoff-top-views
step flat_timing make check-flat-timing
step bad_inputs make check-bad-inputs
step bad_flat_timing make check-flat-timing-bad

# SUMMARY
passed=$(grep -l PASS "$out"/*.status | wc -l)
failed=$(grep -l FAIL "$out"/*.status | wc -l)
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
