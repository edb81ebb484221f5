#!/bin/sh
# usage: tools/equiv_mutant.sh PATCH FOLDER RTL..
# The RTL files are named from the checkout's top, as the patch names them. EQUIV_TOP names a unit to
# prove in place of the chip: a mutant that changes none of the unit's outputs under any inputs changes
# none of the chip's. A unit's clocks are its clk and ts_clk, its resets rst_n and ts_rst_n, and its
# scan_en is held at 0.
set -e
patch_file=$(realpath "$1")
folder=$2
shift 2

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for size in 512x16 512x32 256x16; do
  libraries="$libraries $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib"
done
library_flags=""
for library in $libraries; do
  library_flags="$library_flags --lib $library"
done
threads=${THREADS:-4}
top=${EQUIV_TOP:-lrp_chip}

mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/patched"
mkdir -p "$work/in" "$work/patched"

# PATCHED COPY
for file in "$@"; do
  mkdir -p "$work/patched/$(dirname "$file")"
  cp "$file" "$work/patched/$file"
done
patch -d "$work/patched" -p1 --no-backup-if-mismatch -s -i "$patch_file"

# BOXES AND PADS
# As in equiv_chip.sh, but the partition is built from its RTL with the rest of the chip.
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

design_sources=""
for file in "$@"; do
  case $file in
    */lrp_ptmon.v|*/analog_pad.v) ;;
    *) design_sources="$design_sources $file" ;;
  esac
done
patched_sources=""
for file in $(find "$work/patched" -name '*.v' | sort); do
  case $file in
    */lrp_ptmon.v|*/analog_pad.v) ;;
    *) patched_sources="$patched_sources $file" ;;
  esac
done

# REFERENCES
boxes="--blackbox lrp_ptmon --blackbox sg13g2_IOPadAnalog"
gatesyn ref --top $top $library_flags --three-state $boxes --findings "$work/in/design_findings.txt" \
  -o "$work/in/design.v" $design_sources "$work/in/boxes.v" "$work/in/pads.v" > "$work/design_ref.log" 2>&1 \
  || { tail -5 "$work/design_ref.log"; exit 5; }
gatesyn ref --top $top $library_flags --three-state $boxes --findings "$work/in/patched_findings.txt" \
  -o "$work/in/patched.v" $patched_sources "$work/in/boxes.v" "$work/in/pads.v" > "$work/patched_ref.log" 2>&1 \
  || { tail -5 "$work/patched_ref.log"; exit 5; }

# NETLIST OF THE PATCHED RTL
# eqcheck takes a reference only as the golden design (a second one is refused as candidate-unparsable), so
# the patched RTL is synthesized, and that netlist is first proved equal to its own reference.
gatesyn --top $top $library_flags $boxes --same-polarity --provable --period 8333 --threads "$threads" \
  --stages "$work/in/stages" -o "$work/in/patched_net.v" $patched_sources "$work/in/boxes.v" "$work/in/pads.v" \
  > "$work/synthesis.log" 2>&1 || { tail -5 "$work/synthesis.log"; exit 5; }

# CLOCKS, RESETS AND HELD INPUTS
if [ "$top" = lrp_chip ]; then
  clocks="['CLK', 'TS_CLK', 'SCLK']"
  constants="{SCAN_EN: 0, TEST_MODE: 0}"
  resets="{RST_N: 0}"
else
  ports=$(sed -n "/^module $top\b/,/);/p" $patched_sources | grep -o 'input *wire *[a-z_]*' | awk '{print $NF}')
  clocks=$(printf '%s\n' $ports | grep -x 'clk\|ts_clk' | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g; s/.*/[&]/')
  resets=$(printf '%s\n' $ports | grep -x 'rst_n\|ts_rst_n' | sed 's/.*/&: 0/' | paste -sd, | sed 's/,/, /g; s/.*/{&}/')
  constants=$(printf '%s\n' $ports | grep -x 'scan_en' | sed 's/.*/&: 0/' | paste -sd, | sed 's/.*/{&}/')
  if [ "$clocks" = "[]" ] || [ -z "$clocks" ] || [ -z "$resets" ]; then
    echo "equiv_mutant: no clock or reset port found on $top"
    exit 5
  fi
  [ -n "$constants" ] || constants="{}"
fi

# JOBS
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done)
# name, golden, hint line
write_job() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/design.v.boxes']
  - ['in/patched_net.v', 'in/design.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
three_state: logic
clock: $clocks
control_rule: off
constants: $constants
reset: $resets
reset_cycles: ${EQUIV_RESET_CYCLES:-4}
$3
budget_wall_s: ${EQUIV_BUDGET:-1800}
threads: $threads
report_json: $1.json
log_file: $1.log
trace_vcd: $1.vcd
JOB
}
write_job netlist patched "hints: ['in/stages']"
write_job mutant design ""

# PROOFS
# name, what is proved
run_job() {
  start=$(date +%s)
  status=0
  eqcheck --config "$1.yaml" > "$1.out" 2>&1 || status=$?
  verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' "$1.out" | tail -1)
  echo "equiv_mutant: $2: ${verdict:-no verdict (exit $status)}, $(($(date +%s) - start)) s"
  return $status
}

cd "$work"
status=0
run_job netlist "netlist of the patched RTL against the patched RTL" || status=$?
if [ $status -ne 0 ]; then
  echo "equiv_mutant: the netlist is not proved equal to the patched RTL, so the mutant is not judged"
  exit $status
fi
run_job mutant "netlist of the patched RTL against the design RTL" || status=$?
grep -o 'Verdict: .*' mutant.out | tail -1
exit $status
