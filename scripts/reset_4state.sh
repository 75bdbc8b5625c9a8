#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus: reset_4state.sh RTL_DIR OUTPUT_DIR
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$1
output=$2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$output"

# Icarus skips the concurrent assertions, which the sign-off bench runs.
iverilog -g2012 -gsupported-assertions -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY= -s reset_4state_tb \
  -o "$output/reset.vvp" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/*.sv "$rtl"/*.sv \
  "$root/tests/own/reset_4state_tb.sv"
vvp -n "$output/reset.vvp" | tee "$output/reset.log"
grep -q "^reset 4-state: .*: PASS$" "$output/reset.log"
