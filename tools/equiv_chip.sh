#!/bin/sh
# Proves a netlist of the whole chip equal to the RTL in functional mode (SCAN_EN and TEST_MODE held
# at 0), with eqcheck.
# usage: tools/equiv_chip.sh NETLIST FOLDER RTL..
# The partition, the monitor and the analog pads are black boxes, compared at their pins. The analog
# pins are taken as plain inputs and outputs, since the reference refuses a net with several drivers.
# Digital pads become wires, so that the held inputs reach the logic behind them, and the supply pads,
# bond pads, I/O fillers, corners, fill cells and antenna diodes, which carry no logic, are taken out of
# a copy of the netlist. Only exit status 0 is a pass.
# EQUIV_DEFINES holds NAME=VALUE words that the RTL is read with, as in synthesis, and EQUIV_SRAMS the
# SRAM masters of the design, the released ones by default. EQUIV_GOLDEN names a netlist of the whole
# chip that takes the RTL's place as the golden design, prepared as the candidate is. The RTL then
# gives the boxes alone.
set -e
netlist=$1
folder=$2
shift 2

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
srams=${EQUIV_SRAMS:-RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
for master in $srams; do
  libraries="$libraries $sram/${master}_slow_1p08V_125C.lib"
done
defines=""
for define in ${EQUIV_DEFINES:-}; do
  defines="$defines -D $define"
done

mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"

cat > "$work/in/boxes.v" <<'VERILOG'
module sg13g2_IOPadAnalog (input pad, output padres);
endmodule
module lrp_ptmon (input MON_A, input MON_B);
endmodule
VERILOG

cat > "$work/in/pads.v" <<'VERILOG'
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut4mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
VERILOG

sources=""
for file in "$@"; do
  case $file in
    */lrp_ptmon.v|*/analog_pad.v) ;;
    *) sources="$sources $file" ;;
  esac
done
library_flags=""
for library in $libraries; do
  library_flags="$library_flags --lib $library"
done
gatesyn ref --top lrp_chip $library_flags $defines --three-state --blackbox lrp_lanes --blackbox lrp_ptmon \
  --blackbox sg13g2_IOPadAnalog --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  $sources "$work/in/boxes.v" "$work/in/pads.v"

python3 - "$netlist" "$work/in/net.v" ${EQUIV_GOLDEN:+"$EQUIV_GOLDEN" "$work/in/golden.v"} <<'PY'
import re, sys
empty = re.compile(r"^\s*(bondpad_70x70|sg13g2_Filler\d+|sg13g2_Corner|sg13g2_fill_\d+|sg13g2_antennanp"
                   r"|sg13g2_IOPad(?:IO)?V(?:dd|ss))\s+\S+\s*\(.*?\);\n", re.S | re.M)
for source, target in zip(sys.argv[1::2], sys.argv[2::2]):
    text = open(source).read()
    text, count = empty.subn("", text)
    # Synthesis joins the analog pads' supply pins to nets of their own, which the reference lacks.
    text = re.sub(r"\.(?:io)?v(?:dd|ss)\([^()]*\),?\s*", "", text)
    open(target, "w").write(text)
    print(f"equiv_chip: {count} cells without logic taken out of {source}")
PY

golden="['in/ref.v', 'in/ref.v.boxes']"
if [ -n "${EQUIV_GOLDEN:-}" ]; then
  golden="['in/golden.v', 'in/pads.v', 'in/ref.v.boxes']"
fi

quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - $golden
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: 'lrp_chip'
verilog_design2_top: 'lrp_chip'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
three_state: logic
clock: ['CLK', 'TS_CLK', 'SCLK']
control_rule: off
constants: {SCAN_EN: 0, TEST_MODE: 0}
reset: {RST_N: 0}
reset_cycles: 4
budget_wall_s: 1200
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
