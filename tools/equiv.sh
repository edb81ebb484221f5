#!/bin/sh
# Proves a netlist equal to the RTL in functional mode (scan_en held at 0), with eqcheck.
# usage: tools/equiv.sh TOP NETLIST FOLDER HINTS RTL..
# The scan outputs, which the RTL ties low and the stitch rewires, are taken off both designs.
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Only exit status 0 is a pass.
# EQUIV_DEFINES holds NAME=VALUE words that the RTL is read with, as in synthesis.
set -e
top=$1
netlist=$2
folder=$3
hints=$4
shift 4

defines=""
for define in ${EQUIV_DEFINES:-}; do
  defines="$defines -D $define"
done

library=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"

gatesyn ref --top "$top" --lib "$library" $defines --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
touch "$work/in/ref.v.boxes"

python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
rest = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PY

hint_line=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/hints"
  hint_line="hints: ['in/hints']"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$library']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
$hint_line
budget_wall_s: 600
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
