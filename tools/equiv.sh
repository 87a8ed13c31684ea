#!/usr/bin/env bash
# equiv.sh TOP FILE_LIST NETLIST STAGES_DIR WORK_DIR
# Proves a layout netlist equal to the RTL in functional mode: scan_en is held
# at 0 and the scan outputs are taken off both sides.
set -euo pipefail
top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
root=$(cd "$(dirname "$0")/.." && pwd)

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# The file list names its sources from the project's root.
seq_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
(cd "$root" && gatesyn ref --top "$top" --lib "$seq_lib" --remove-port scan_out --findings "$work/in/ref.found" \
    -o "$work/in/ref.v" -f "$file_list")
python3 "$root/flow/common/drop_ports.py" "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"
cd "$work"

# An x of the RTL may take any value where the reference names one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.found; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case)\b' in/ref.found
fi

libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_SS_nldm_*.lib* \
    | grep -v 250407 | sed "s/.*/'&'/" | paste -sd, -)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${NUM_CORES:-8}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

eqcheck --config job.yaml
