#!/usr/bin/env bash
# Mapping-time probe: the testbench's throughput load by CRS ports and beam-slot count.
#
# Usage: [SEEDS='1 2 3 4'] scripts/mapping_probe.sh OUT_DIR [SLOTS ...]
#
# For each slot count (default 2 and 8) the committed RTL and bench are copied from HEAD into
# OUT_DIR/slotsN, and in that copy only:
#   - the top's default NUM_BEAM_SLOTS is set to N;
#   - the throughput run reads +crs=CODE and sets crs_ports of all four carriers to it, for both of its
#     subframes (start symbol 1, then start symbol 0), and prints the REs accepted in each subframe;
#   - the design description's bench runs are replaced by '+test=throughput +crs=CODE' for codes 0, 1
#     and 2, with each seed of SEEDS (default 1 to 4; the seed draws the carriers' cell IDs).
# The sign-off command then runs the bench group only (no sign-off) in that copy, and the figures are
# gathered into OUT_DIR/mapping_probe.txt: one line a run with slots, CRS code, seed, the cycles at start
# symbol 1 and at start symbol 0, and the REs accepted at start symbol 1 and at start symbol 0. The throughput run's limit of 7,000 cycles applies to start symbol 1
# only, as in the committed bench. The committed files are not changed.
#
# A run that fails or prints no figure makes the script fail.
set -euo pipefail

out=${1:?usage: scripts/mapping_probe.sh OUT_DIR [SLOTS ...]}
shift
slots_list=("$@")
[ ${#slots_list[@]} -gt 0 ] || slots_list=(2 8)
export SEEDS=${SEEDS:-1 2 3 4}
root=$(git rev-parse --show-toplevel)
head=$(git -C "$root" rev-parse --short HEAD)
mkdir -p "$out"
out=$(cd "$out" && pwd)
table=$out/mapping_probe.txt
echo "# mapping probe on $head, seeds $SEEDS: slots crs_code seed cycles_start_symbol_1 cycles_start_symbol_0 res_start_symbol_1 res_start_symbol_0" > "$table"

for slots in "${slots_list[@]}"; do
    copy=$out/slots$slots
    rm -rf "$copy"
    mkdir -p "$copy"
    git -C "$root" archive HEAD rtl tb model signoff design.json constraints doc | tar -x -C "$copy"

    sed -i "s/^  parameter int NUM_BEAM_SLOTS = [0-9]*,/  parameter int NUM_BEAM_SLOTS = $slots,/" "$copy/rtl/epdcch.sv"
    grep -q "parameter int NUM_BEAM_SLOTS = $slots," "$copy/rtl/epdcch.sv"

    # the CRS code from the plusarg, set where the throughput run builds its configuration
    sed -i '/task automatic test_throughput/,/endtask/s/^      cfg\[c\]\.base_prb = bases\[c\];/&\n      void'"'"'($value$plusargs("crs=%d", cfg[c].crs_ports));/' "$copy/tb/epdcch_tb.sv"
    test "$(grep -c 'plusargs("crs=%d"' "$copy/tb/epdcch_tb.sv")" = 1

    # the REs accepted in each of the throughput run's subframes
    sed -i 's/^endmodule/  function automatic int probe_res(int t);\n    sub_rec rec;\n    rec = log_of(t);\n    return rec == null ? -1 : rec.got;\n  endfunction\n\n&/' "$copy/tb/epd_tb_core.sv"
    sed -i '/task automatic test_throughput/,/endtask/{
s/^    \$display("FIGURE map_cycles_mixed %0d", cycles);/&\n    $display("PROBE res %0d", u_core.probe_res(t));/
s/^    \$display("note: from start symbol 0 the same load.*$/&\n    $display("PROBE res %0d", u_core.probe_res(t_zero));/
}' "$copy/tb/epdcch_tb.sv"
    test "$(grep -c 'PROBE res' "$copy/tb/epdcch_tb.sv")" = 2
    test "$(grep -c 'function automatic int probe_res' "$copy/tb/epd_tb_core.sv")" = 1

    python3 - "$copy/design.json" <<'EOF'
import json, os, sys
path = sys.argv[1]
d = json.load(open(path))
d["bench"]["plusargs"] = [f"+test=throughput +crs={code} +seed={seed}" for code in (0, 1, 2) for seed in os.environ["SEEDS"].split()]
json.dump(d, open(path, "w"), indent=1)
EOF

    (cd "$copy" && signoff run signoff/epdcch.toml --only bench --out "$copy/out" > "$copy/bench.log" 2>&1) || true
    for code in 0 1 2; do
        for seed in $SEEDS; do
            log=$copy/out/bench/run.test=throughput,crs=$code,seed=$seed.log
            if [ ! -f "$log" ]; then
                echo "mapping_probe: no log for slots $slots, CRS code $code, seed $seed (see $copy/out)" >&2
                exit 1
            fi
            one=$(sed -n 's/^.*FIGURE map_cycles_mixed \([0-9]*\).*$/\1/p' "$log" | head -n 1)
            zero=$(sed -n 's/^.*from start symbol 0 the same load mapped in \([0-9]*\) cycles.*$/\1/p' "$log" | head -n 1)
            res=$(sed -n 's/^.*PROBE res \([0-9-]*\).*$/\1/p' "$log" | tr '\n' ' ')
            if [ -z "$one" ] || [ -z "$zero" ] || [ "$(echo $res | wc -w)" != 2 ]; then
                echo "mapping_probe: no figure in $log" >&2
                exit 1
            fi
            echo "$slots $code $seed $one $zero" $res >> "$table"
        done
    done
done
cat "$table"
