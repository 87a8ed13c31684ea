#!/usr/bin/env bash
# Landing checks: function at both levels, the shift clocks across mode changes,
# the slice through global placement, equivalence of that netlist, early
# sign-off of both levels, floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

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
}

# FUNCTION, BOTH LEVELS, BESIDE THE SLICE FLOW
# The top's mutants are the longest group, so they run apart from its bench
# and coverage, with threads of their own.
step slice_function signoff run signoff/iq_slice.toml -j 3 --only lock,design,bench,coverage,mutants --out "$out/slice_function" &
step top_function signoff run signoff/iq_top.toml -j 3 --only lock,design,bench,coverage --out "$out/top_function" &
step top_mutants signoff run signoff/iq_top.toml -j "${TOP_MUTANT_JOBS:-5}" --only lock,design,mutants --out "$out/top_mutants" &
step shift_modes make check-shift-modes &

# SLICE FLOW, EQUIVALENCE, FLOORPLAN TARGETS, EARLY SIGN-OFF
step slice_flow make slice-ci NUM_CORES=8
step slice_early make slice-early
step top_early make top-early
wait

# SUMMARY
passed=0
failed=0
for status in "$out"/*.status; do
    name=$(basename "$status" .status)
    echo
    echo "== $name: $(cat "$status")"
    grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) ' "$out/$name.log" || true
    if grep -q PASS "$status"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "-- last lines of $out/$name.log"
        tail -n 30 "$out/$name.log"
    fi
done
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
