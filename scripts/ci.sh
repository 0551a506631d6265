#!/usr/bin/env bash
# Runs every CI step, counts them and ends on one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$(date +%s)
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok $name ($(( $(date +%s) - started )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - started )) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# A step beside the others: its status line goes to build/ci/NAME.status, and finish_beside
# counts it once it has ended.
beside_pids=""
beside_names=""
start_beside() {
  local name=$1
  shift
  echo "=== $name (beside the next steps)"
  (
    started=$(date +%s)
    if "$@" > "build/ci/$name.log" 2>&1; then
      echo "ok $name ($(( $(date +%s) - started )) s)" > "build/ci/$name.status"
    else
      echo "FAIL $name ($(( $(date +%s) - started )) s)" > "build/ci/$name.status"
    fi
  ) &
  beside_pids="$beside_pids $!"
  beside_names="$beside_names $name"
}

finish_beside() {
  local pid name
  set -- $beside_names
  for pid in $beside_pids; do
    name=$1
    shift
    wait "$pid"
    echo "=== $name"
    if grep -q '^ok ' "build/ci/$name.status" 2>/dev/null; then
      passed=$((passed + 1))
      cat "build/ci/$name.status"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      cat "build/ci/$name.status" 2>/dev/null || echo "FAIL $name (no status written)"
      echo "last lines of build/ci/$name.log:"
      tail -n 25 "build/ci/$name.log"
    fi
  done
}

# MODEL SELF-TEST
model_selftest() {
  rm -rf build/ci/model_obj
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module model_selftest \
    -Mdir build/ci/model_obj model/epd_model.sv tests/cases/model_selftest.sv > build/ci/model_build.log 2>&1 || return 1
  build/ci/model_obj/Vmodel_selftest +verilator+quiet | tee build/ci/model_run.txt
  grep -Eq '^[0-9]+ passed, 0 failed$' build/ci/model_run.txt
}

# SIGN-OFF: LOCK, DESIGN, BENCH, COVERAGE AND MUTANTS
# OPEN (exit 0) is accepted: every failure must then stand in signoff/pending.
signoff_function() {
  signoff run signoff/epdcch.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 4
}

# FLOW THROUGH GLOBAL PLACEMENT, CHECKS AND EQUIVALENCE
flow() {
  make ci-flow
}

floorplan_check_fails_on_bad_case() {
  make check-floorplan-bad
}

# SIGN-OFF: CONSTRAINTS AND TAPS ON THE PLACED DESIGN
signoff_early() {
  signoff run signoff/epdcch.toml --early build/epdcch/scan_stitch.def --out build/signoff/ci-early -j 4
}

# KIT UPDATE AND THE ECO LEVEL'S CONSTRAINTS ON THE PLACED DESIGN
kit_update() {
  make kit-update check-kit-update check-kit-update-bad
}

signoff_early_eco() {
  signoff run signoff/epdcch_eco.toml --early build/epdcch/scan_stitch.def --out build/signoff/ci-early-eco -j 4
}

# THE FROZEN LEVEL'S LAYOUT
# The derivatives take their pins from the released layout, so the frozen level is built to its DEF.
# Its pins come from the pin table, whose check must fail on pins moved from it.
frozen_layout() {
  make build/epdcch/final.def &&
    make check-floorplan-frozen-bad
}

# THE COMPACT DERIVATIVE THROUGH THE CLOCK TREE
# The floorplan check, the equivalence of the chains stitched again by clock-tree leaf, the check's
# bad case at the compact outline, and sign-off's early check of the placed design.
flow_compact() {
  make place equiv LEVEL=epdcch_compact &&
    make check-floorplan-compact-bad
}

signoff_early_compact() {
  signoff run signoff/epdcch_compact.toml --early build/epdcch_compact/detail_place.def --out build/signoff/ci-early-compact -j 4
}

# THE SPEED GRADE
# Synthesis at 1 GHz, the floorplan with the released pins and the supply grid, and the scan swap: the
# first database that sign-off's early check can judge, since the shift constraints name the scan
# flops. Then placement with the floorplan check, and the check's bad case with released pins moved.
flow_fast() {
  make LEVEL=epdcch_fast build/epdcch_fast/scan_swap.odb &&
    signoff run signoff/epdcch_fast.toml --early build/epdcch_fast/scan_swap.def --out build/signoff/ci-early-fast -j 4 &&
    make LEVEL=epdcch_fast place &&
    make check-floorplan-fast-bad
}

# The early checks read the placed design and the kit update and write only their own folders, and
# the speed grade builds in a folder of its own, so they run beside the compact level's flow.
step model_selftest model_selftest
signoff_function > build/ci/signoff_function.log 2>&1 &
function_pid=$!
step flow flow
step floorplan_check_fails_on_bad_case floorplan_check_fails_on_bad_case
start_beside signoff_early signoff_early
step kit_update kit_update
start_beside signoff_early_eco signoff_early_eco
step frozen_layout frozen_layout
start_beside flow_fast flow_fast
step flow_compact flow_compact
step signoff_early_compact signoff_early_compact
finish_beside
echo "=== signoff_function"
if wait $function_pid; then
  passed=$((passed + 1))
  echo "ok signoff_function"
else
  failed=$((failed + 1))
  failures="$failures signoff_function"
  echo "FAIL signoff_function"
fi
grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF)|^ +(fail|open)' build/ci/signoff_function.log | head -40

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
