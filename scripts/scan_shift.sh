#!/usr/bin/env bash
# Shift simulation through every scan chain of a database or netlist: scan_shift.sh DESIGN OUTPUT_DIR
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
output=$2
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$output"

openroad -python -no_splash -exit "$root/scripts/scan_chains.py" "$design" "$output"

# The kit's flops get 1 ns from clock to output. With none, Icarus lets a flop on a deeper branch of the
# zero-delay clock tree take its neighbor's new bit, which was seen to break a sound chain. Hold in shift
# is timed by sign-off.
iverilog -g2012 -Wno-timescale -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$output" -s scan_shift_tb -o "$output/shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/*.sv "$output/netlist.v" \
  "$root/scripts/scan_shift_tb.sv"
vvp -n "$output/shift.vvp" | tee "$output/shift.log"
grep -q "^scan shift: PASS$" "$output/shift.log"
