"""Starting utilization of a floorplan database: standard cells, taps and SRAMs over the core area.

openroad -python -exit scripts/utilization.py 2_floorplan.odb
"""
import sys

import odb

TARGET = 48.0

# The outline is solved for the target from the synthesized area, so the floorplan misses it only by
# rounding the core to whole rows and sites.
TOLERANCE = 0.5


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # fillers and decaps of a routed database take no part in the utilization
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = dict.fromkeys(areas, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if "__fill" in name or "__decap" in name:
            continue
        kind = "macros" if master.isBlock() else "taps" if "__tapvpwrvgnd" in name else "cells"
        areas[kind] += master.getWidth() * master.getHeight() / micron**2
        counts[kind] += 1

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron**2
    used = sum(areas.values())
    utilization = 100.0 * used / core_area
    for kind, area in areas.items():
        print(f"{kind:8s} {counts[kind]:8d} {area:14.1f} um2 {100.0 * area / core_area:7.2f}%")
    print(f"{'core':8s} {'':8s} {core_area:14.1f} um2")
    passed = abs(utilization - TARGET) <= TOLERANCE
    print(f"utilization {utilization:.2f}%, target {TARGET:.0f}% +- {TOLERANCE}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
