#!/usr/bin/env bash
# Every level from the RTL to GDS, the sign-off command on each level and
# workload, then the project's own checks on the final layouts.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status
threads=${NUM_CORES:-8}
slice=build/flow_slice/orfs/results/asap7/iq_slice/base
top=build/flow_top/results/asap7/iq_top/base

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        echo "PASS" >"$out/$name.status"
    else
        echo "FAIL" >"$out/$name.status"
    fi
    echo "$(cat "$out/$name.status")  $name ($((SECONDS - start)) s)"
    grep -E '^SIGNOFF ' "$out/$name.log" || true
}

# SLICE
step slice_layout make slice-views slice-picture-routed
for variant in virus shift; do
    step slice_signoff_$variant signoff run signoff/iq_slice.toml -D variant=$variant -j "$threads" \
        --out build/signoff/iq_slice-$variant
done

# TOP
# The top's sign-off reads each slice run's report, so it comes after them.
step top_layout make top top-image-routed
for variant in virus shift; do
    step top_signoff_$variant signoff run signoff/iq_top.toml -D variant=$variant -j "$threads" \
        --out build/signoff/iq_top-$variant
done

# OWN CHECKS ON THE FINAL LAYOUTS
step targets make check-targets CHECK_SLICE_DEF=$slice/6_final.def CHECK_SLICE_NETLIST=$slice/6_final.v \
    CHECK_TOP_DEF=$top/6_final.def CHECK_TOP_NETLIST=$top/6_final.v CHECK_SLICE_LEF=$slice/iq_slice.lef
step shift_slice make check-shift-slice SHIFT_SLICE_NETLIST=$slice/6_final.v
step shift_top make check-shift-top SHIFT_TOP_NETLIST=$top/6_final.v SHIFT_TOP_SLICE=$slice/6_final.v
step xcheck_netlist make check-xcheck XCHECK_FILES="$top/6_final.v $slice/6_final.v"
step shift_modes make check-shift-modes
step flat_timing make check-flat-timing
step bad_inputs make check-bad-inputs
step bad_flat_timing make check-flat-timing-bad

# SUMMARY
passed=$(grep -l PASS "$out"/*.status | wc -l)
failed=$(grep -l FAIL "$out"/*.status | wc -l)
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
