#!/usr/bin/env bash
# Four-state netlist simulation: FILE_LIST TOP LOG. Poppy starts every register and net unknown.
set -euo pipefail
poppy sim -f "$1" --top "$2" --timescale 1ns/1ps -nospecify --seed 1 > "$3" 2>&1
