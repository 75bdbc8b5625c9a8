"""Holds a placed RXFE database and the flow's settings to the floorplan targets.

Run with OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py --config flow/config.mk PLACED.odb
"""
import argparse
import re
import sys
from pathlib import Path

import odb

# port sides from the port table
SIDES = {
    "north": ["clk_core", "rst_n", "scan_mode", "scan_en", "scan_in*", "scan_out*"],
    "west": ["afe_clk", "afe_frame", "afe_valid", "afe_data*"],
    "east": ["tone_clk", "tone_valid", "tone_data*", "tone_index*", "tone_line*", "tone_first",
             "tone_last", "tone_ready"],
    "south": ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready",
              "hrdata*", "hreadyout", "hresp", "irq"],
}

# SRAM columns from west to east, each stack from north to south, with orientations
COLUMNS = [
    [("u_ring0", "R0"), ("u_ring1", "R0"), ("u_taps", "MY"), ("u_state", "MY")],
    [("u_sym0", "R0"), ("u_sym1", "R0"), ("u_sym2", "R0"), ("u_sym3", "R0")],
    [("u_bank0", "R0"), ("u_bank1", "R0")],
]

# The outline is solved for the target from the synthesized area with scan flops, so the floorplan misses
# it only by rounding to rows and sites and by the rows that the SRAM keep-outs take from the tap estimate,
# each well under a quarter of a point. Placement then adds port buffers and timing repair. The tree and
# the later repairs add a few points more, and a sky130hd block at 68% still routed on met1 to met4, so the
# placed design must stay at 60% or below.
UTILIZATION_TOLERANCE = 0.5
PLACED_UTILIZATION_LIMIT = 60.0
ASPECT_TOLERANCE = 0.001
LAYERS = ["met1", "met2", "met3", "met4", "met5"]


def read_settings(path):
    """Variables of the flow's make files, following their includes."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        include = re.match(r"include\s+\$\(RXFE_ROOT\)/(\S+)", line)
        if include:
            settings.update(read_settings(Path(path).parent.parent / include.group(1)))
            continue
        assignment = re.match(r"(?:export\s+)?(\w+)\s*:?\??=\s*(.*)", line)
        if assignment:
            settings[assignment.group(1)] = assignment.group(2).strip()
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:14s} {detail}")
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def utilization(block):
    boxes = [inst.getBBox() for inst in block.getInsts()]
    used = sum(microns(block, box.getDX()) * microns(block, box.getDY()) for box in boxes)
    return 100.0 * used / area(block, block.getCoreArea())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", help="the floorplan database, by default 2_floorplan.odb beside the placed one")
    parser.add_argument("odb")
    arguments = parser.parse_args()
    settings = read_settings(arguments.config)
    block = read_block(arguments.odb)
    checker = Checker()

    # utilization, cells, taps and macros over the core: at the floorplan against the target, once placed
    # against the ceiling
    core = block.getCoreArea()
    die = block.getDieArea()
    target = 100.0 * float(settings["FLOORPLAN_UTILIZATION"])
    floorplan = utilization(read_block(arguments.floorplan or str(Path(arguments.odb).parent / "2_floorplan.odb")))
    checker.check(abs(floorplan - target) <= UTILIZATION_TOLERANCE, "utilization",
                  f"{floorplan:.2f}% at the floorplan, against {target:.0f}% +- {UTILIZATION_TOLERANCE}")
    placed = utilization(block)
    checker.check(placed <= PLACED_UTILIZATION_LIMIT, "utilization",
                  f"{placed:.2f}% placed, at most {PLACED_UTILIZATION_LIMIT:.0f}%")

    # aspect ratio of the outline
    aspect = die.dx() / die.dy()
    target = float(settings["FLOORPLAN_ASPECT"])
    checker.check(abs(aspect - target) <= ASPECT_TOLERANCE, "aspect",
                  f"{aspect:.4f} ({microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um) against {target}")

    # SRAMs: orientation, columns, channels and the 6.9 um grid of their top edges
    macros = {inst.getName().split(".")[0]: inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    planned = {name for column in COLUMNS for name, _ in column}
    checker.check(set(macros) == planned, "sram set", ", ".join(sorted(macros)))
    top_channel = float(settings["MACRO_TOP_CHANNEL"])
    stack_channel = float(settings["MACRO_STACK_CHANNEL"])
    previous_east = microns(block, core.xMin())
    for column in COLUMNS:
        present = [(macros[name], orient) for name, orient in column if name in macros]
        for inst, orient in present:
            checker.check(inst.getOrient() == orient, "orientation", f"{inst.getName()} {inst.getOrient()}, planned {orient}")
            top = microns(block, inst.getBBox().yMax())
            offset = (top - 0.8) / 6.9
            checker.check(abs(offset - round(offset)) < 1e-3, "top edge", f"{inst.getName()} at {top:.2f} um")
        wests = {microns(block, inst.getBBox().xMin()) for inst, _ in present}
        checker.check(len(wests) == 1 and min(wests) > previous_east, "column",
                      f"{', '.join(inst.getName() for inst, _ in present)} at x {sorted(wests)}")
        previous_east = max(microns(block, inst.getBBox().xMax()) for inst, _ in present)
        boxes = [inst.getBBox() for inst, _ in present]
        gaps = [microns(block, upper.yMin() - lower.yMax()) for upper, lower in zip(boxes, boxes[1:])]
        for gap in gaps:
            checker.check(stack_channel <= gap < stack_channel + 6.9, "stack channel", f"{gap:.2f} um, at least {stack_channel:.0f}")
        if column is not COLUMNS[2]:
            top_gap = microns(block, core.yMax() - boxes[0].yMax())
            bottom_gap = microns(block, boxes[-1].yMin() - core.yMin())
            checker.check(top_channel <= top_gap < top_channel + 6.9, "top channel", f"{top_gap:.2f} um, at least {top_channel:.0f}")
            bottom_channel = float(settings["MACRO_BOTTOM_CHANNEL"])
            checker.check(bottom_gap >= bottom_channel, "bottom channel", f"{bottom_gap:.2f} um, at least {bottom_channel:.0f}")

    # keep-out: rows stop short of every SRAM, so no cell can be legalized there
    keepout = float(settings["MACRO_KEEPOUT"]) * block.getDbUnitsPerMicron()
    close_rows = 0
    for row in block.getRows():
        box = row.getBBox()
        for sram in macros.values():
            fence = sram.getBBox()
            if (box.xMin() < fence.xMax() + keepout and fence.xMin() - keepout < box.xMax()
                    and box.yMin() < fence.yMax() + keepout and fence.yMin() - keepout < box.yMax()):
                close_rows += 1
    checker.check(not close_rows, "keep-out", f"{close_rows} rows within {settings['MACRO_KEEPOUT']} um of an SRAM")

    # pin sides, with clk_core over channel A
    ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    for side, patterns in SIDES.items():
        names = [name for name in ports if any(re.fullmatch(pattern.replace("*", r"(\[\d+\])?"), name) for pattern in patterns)]
        wrong = []
        for name in names:
            if not ports[name].getBPins():
                wrong.append(name)
            for pin in ports[name].getBPins():
                box = pin.getBBox()
                found = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                         "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
                if not found[side]:
                    wrong.append(name)
        checker.check(names and not wrong, "pin edge", f"{len(names)} ports on the {side} edge" + (f", off it: {', '.join(wrong[:5])}" if wrong else ""))
    missing = [name for name in ports if not any(re.fullmatch(p.replace("*", r"(\[\d+\])?"), name) for ps in SIDES.values() for p in ps)]
    checker.check(not missing, "pin table", f"{len(ports)} signal ports" + (f", not in the table: {', '.join(missing)}" if missing else ""))
    column_1 = max(microns(block, macros[name].getBBox().xMax()) for name, _ in COLUMNS[0] if name in macros)
    column_2 = min(microns(block, macros[name].getBBox().xMin()) for name, _ in COLUMNS[1] if name in macros)
    clock_x = [microns(block, (pin.getBBox().xMin() + pin.getBBox().xMax()) / 2) for pin in ports["clk_core"].getBPins()]
    checker.check(clock_x and all(column_1 < x < column_2 for x in clock_x), "clock pin",
                  f"clk_core at x {clock_x} um, channel A {column_1:.2f} to {column_2:.2f} um")

    # divider flops beside the clk_core pin, on the short branch of the clock
    reach = (microns(block, die.yMax() - core.yMax()) + float(settings["CLOCK_BRANCH_OFFSET"])
             + float(settings["CLOCK_BRANCH_HEIGHT"]) + float(settings["CLOCK_BRANCH_WIDTH"]) / 2)
    clock_pins = [pin.getBBox() for pin in ports["clk_core"].getBPins()]
    dividers = [inst for inst in block.getInsts() if inst.getName().startswith("u_clkgen.divide_")]
    distances = []
    for inst in dividers:
        box = inst.getBBox()
        for pin in clock_pins:
            distances.append(microns(block, abs(box.xMin() - pin.xMin()) + abs(box.yMax() - pin.yMax())))
    checker.check(len(dividers) == 2 and distances and max(distances) <= reach, "clock branch",
                  f"{len(dividers)} divider flops, at most {max(distances, default=0):.1f} um from clk_core, limit {reach:.0f} um")

    # routing and supply layers
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    checker.check(LAYERS.index(low) == 0 and LAYERS.index(high) == 4, "routing layers", f"{low} to {high}")
    pin_layers = {box.getTechLayer().getName() for bterm in ports.values() for pin in bterm.getBPins() for box in pin.getBoxes()}
    checker.check(pin_layers <= set(LAYERS), "pin layers", ", ".join(sorted(pin_layers)))
    supply = settings["SUPPLY_LAYER"]
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires() if not box.isVia()}
        top = max(layers, key=LAYERS.index) if layers <= set(LAYERS + ["li1"]) else sorted(layers)
        checker.check(top == supply, "supply layer", f"{net.getName()} up to {top}, planned {supply}")
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        checker.check(supply in pins, "supply pins", f"{net.getName()} pins on {', '.join(sorted(pins)) or 'no layer'}")

    # scan flops in place, their enables on scan_en
    flops = [inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__s(e)?df", inst.getMaster().getName())]
    unenabled = [inst.getName() for inst in scan if inst.findITerm("SCE").getNet() is None
                 or inst.findITerm("SCE").getNet().getName() != "scan_en"]
    checker.check(not flops and scan and not unenabled, "scan flops",
                  f"{len(scan)} scan flops, {len(flops)} plain flops, {len(unenabled)} without scan_en")

    print(f"{'FLOORPLAN PASS' if not checker.failures else 'FLOORPLAN FAIL'}: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
