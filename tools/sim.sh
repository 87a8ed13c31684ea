#!/usr/bin/env bash
# sim.sh TOP LOG [SOURCE | FILE_LIST.f | +PLUSARG] ...
# Four-state, zero-delay run from the current folder. Only exit 0 passes.
set -uo pipefail

top=$1
log=$2
shift 2

arguments=()
for item in "$@"; do
    case $item in
        *.f) arguments+=(-f "$item") ;;
        *) arguments+=("$item") ;;
    esac
done

threads=${SIM_THREADS:-2}
mkdir -p "$(dirname "$log")"
timeout "${SIM_TIMEOUT:-3600}" poppy sim --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" \
    "${arguments[@]}" --top "$top" >"$log" 2>&1
status=$?
tail -n 30 "$log"
[ "$status" -eq 124 ] && echo "sim.sh: $top timed out after ${SIM_TIMEOUT:-3600} s"
exit "$status"
