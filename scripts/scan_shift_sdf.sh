#!/usr/bin/env bash
# Shift simulation through every scan chain of the final database with the layout's delays at one corner:
# scan_shift_sdf.sh DESIGN.odb PARASITICS.spef CORNER OUTPUT_DIR [SDF_EDIT]
# The SDF is written by OpenSTA from the database and the corner's parasitics (scripts/shift_sdf.tcl) and
# annotated on the kit's cell models with their specify paths (not the FUNCTIONAL models of
# scripts/scan_shift.sh). SDF_EDIT, a script run on the SDF before the simulation, makes a bad input.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
parasitics=$2
corner=$3
output=$4
edit=${5:-}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$output"

openroad -python -no_splash -exit "$root/scripts/scan_chains.py" "$design" "$output" > "$output/chains.log"
SHIFT_CORNER=$corner SHIFT_ODB=$design SHIFT_SPEF=$parasitics SHIFT_SDF="$output/written.sdf" \
  SHIFT_PINS="$output/shift_pins.txt" openroad -no_splash -no_init -threads 4 -exit "$root/scripts/shift_sdf.tcl" \
  > "$output/sdf.log" 2>&1 || { tail -20 "$output/sdf.log"; exit 1; }
python3 "$root/scripts/shift_sdf.py" "$output/netlist.v" "$output/written.sdf" "$output/shift_pins.txt" \
  "$output/netlist_sdf.v" "$output/shift.sdf" | tee "$output/prepare.log"
if [ -n "$edit" ]; then
  python3 "$edit" "$output/shift.sdf"
fi

iverilog -g2012 -gspecify -ginterconnect -Wno-timescale -DSCAN_SDF -I "$output" -s scan_shift_tb \
  -o "$output/shift_sdf.vvp" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/*.sv \
  "$output/netlist_sdf.v" "$root/scripts/scan_shift_tb.sv" > "$output/compile.log" 2>&1 \
  || { grep -v warning "$output/compile.log" | head -20; exit 1; }
vvp -n "$output/shift_sdf.vvp" +sdf="$output/shift.sdf" > "$output/shift.log" 2>&1 || true
grep -v "^chain\|^scan shift" "$output/shift.log" | head -20
grep "^chain\|^scan shift" "$output/shift.log"
# an SDF line that the annotator could not place leaves delays out: that fails, as the chains do
if grep -q "SDF ERROR\|SDF WARNING" "$output/shift.log"; then
  echo "scan shift ($corner, layout delays): the SDF was not fully annotated"
  exit 1
fi
grep -q "^scan shift: PASS$" "$output/shift.log"
