#!/usr/bin/env bash
# Arguments: top module, build folder, layout netlist. Two jobs prove the layout netlist equal to
# the RTL in functional mode, with scan_en held at 0 and scan_out taken off both sides. The first
# compares the RTL with the synthesized netlist, the second that netlist with the layout's,
# register by register.
set -euo pipefail
top=$1
build=$(realpath "$2")
netlist=$(realpath "$3")
root=$(pwd)

platform=$FLOW_HOME/platforms/asap7
libs=()
for vt in LVT SLVT; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for macro in fakeram_256x64 fakeram7_128x64 fakeram7_256x34; do
  libs+=("$platform/lib/NLDM/$macro.lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

# eqcheck refuses links and inputs in its working folder: jobs run in the real build folder, with
# their inputs one folder below.
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# A copy of a netlist without the scan_out port; the nets behind it stay as wires.
without_scan_out() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", body)
open(sys.argv[2], "w").write(head + ");" + body)
EOF
}
without_scan_out "$build/synth.v" in/synth.v
without_scan_out "$netlist" in/layout.v
cp -r "$build/hints" in/hints

# REFERENCE
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
sources=()
while read -r source; do
  sources+=("$root/$source")
done < "$build/rtl.f"
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "${sources[@]}"

# Where the reference holds x (reads past an end, undriven bits), the netlist may take any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
  golden_x=dont_care
fi

# RTL AGAINST SYNTHESIS
# Both clocks are listed; control_rule is off, as it must be with two clocks, so glitches and
# crossings are left to sign-off.
cat > rtl.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/hints']
threads: 4
budget_wall_s: 3600
report_json: 'rtl.json'
log_file: 'rtl.log'
EOF
echo "== rtl against synthesis"
eqcheck --config rtl.yaml

# SYNTHESIS AGAINST LAYOUT
# Registers keep their names through the layout, so they are paired one to one.
cat > layout.yaml <<EOF
input_paths: ['in/synth.v', 'in/layout.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
threads: 4
budget_wall_s: 1800
report_json: 'layout.json'
log_file: 'layout.log'
EOF
echo "== synthesis against layout"
eqcheck --config layout.yaml
