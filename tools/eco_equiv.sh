#!/usr/bin/env bash
# Arguments: top module, work folder, frozen netlist, ECO netlist. One job proves the ECO's netlist
# equal to the frozen netlist, register by register, in every mode: scan_en stays free and scan_out
# is compared, since both netlists hold the same chains.
set -euo pipefail
top=$1
mkdir -p "$2"
work=$(realpath "$2")
frozen=$(realpath "$3")
eco=$(realpath "$4")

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
for lib in "${libs[@]}"; do
  test -f "$lib" || { echo "eco equivalence: no $lib"; exit 1; }
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

# eqcheck refuses links and inputs in its working folder: the job runs in the work folder, with its
# inputs one folder below.
rm -rf "$work/in" "$work/eco.json" "$work/eco.log"
mkdir -p "$work/in"
cp "$frozen" "$work/in/frozen.v"
cp "$eco" "$work/in/eco.v"
cd "$work"

cat > eco.yaml <<EOF
input_paths: ['in/frozen.v', 'in/eco.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
clock: ['clk', 'ring_clk']
control_rule: off
threads: 4
budget_wall_s: 1800
report_json: 'eco.json'
log_file: 'eco.log'
EOF
echo "== frozen netlist against the ECO netlist"
eqcheck --config eco.yaml
