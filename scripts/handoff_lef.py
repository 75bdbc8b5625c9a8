"""Holds the block's LEF abstract to the floorplan: outline, pin edges and layers, obstructions, supply pins.

openroad -python -exit scripts/handoff_lef.py --config flow/config.mk RXFE.lef PIN_MAP.txt

The pin map lists each edge's pins in order along it, buses as one line, for the integration notes.
"""
import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import SIDES, Checker, read_settings  # noqa: E402

# the specification's grid layers, on which the chip meets the block's supply pins
SUPPLY_LAYERS = {"met4", "met5"}
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
TOLERANCE = 0.005


def parse(text):
    macro = re.search(r"MACRO (\S+)\n(.*?)\nEND \1", text, re.S)
    body = macro.group(2)
    pins = {}
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        name, pin = match.groups()
        shapes, layer = [], None
        for line in pin.splitlines():
            layer_line = re.match(r"\s*LAYER (\S+) ;", line)
            rect = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if layer_line:
                layer = layer_line.group(1)
            elif rect:
                shapes.append((layer, *map(float, rect.groups())))
        use = re.search(r"USE (\w+) ;", pin)
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        pins[name] = {"use": use.group(1) if use else None, "direction": direction.group(1) if direction else None,
                      "shapes": shapes}
    obstruction = re.search(r"  OBS\n(.*?)\n  END", body, re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    kind = re.search(r"CLASS (\w+) ;", body)
    return macro.group(1), kind.group(1) if kind else None, tuple(map(float, size.groups())), pins, obstructed


def edges_touched(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    touched = set()
    if abs(x0) < TOLERANCE:
        touched.add("west")
    if abs(x1 - width) < TOLERANCE:
        touched.add("east")
    if abs(y0) < TOLERANCE:
        touched.add("south")
    if abs(y1 - height) < TOLERANCE:
        touched.add("north")
    return touched


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("lef")
    parser.add_argument("pin_map")
    arguments = parser.parse_args()
    settings = read_settings(arguments.config)
    platform = read_settings(Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/config.mk")
    layers = {"west": platform["IO_PLACER_H"], "east": platform["IO_PLACER_H"],
              "north": platform["IO_PLACER_V"], "south": platform["IO_PLACER_V"]}
    name, kind, (width, height), pins, obstructed = parse(Path(arguments.lef).read_text())
    checker = Checker()

    # outline, fixed at RTL freeze
    die = [float(value) for value in settings["FLOORPLAN_DIE"].split()]
    checker.check(name == "rxfe" and kind == "BLOCK", "macro", f"{name}, class {kind}")
    checker.check(abs(width - die[0]) < TOLERANCE and abs(height - die[1]) < TOLERANCE, "outline",
                  f"{width} x {height} um, the floorplan's die {die[0]} x {die[1]} um")

    # signal pins on the edges of the port table, on the edge's pin layer
    signals = {pin: facts for pin, facts in pins.items() if facts["use"] not in ("POWER", "GROUND")}
    side_of = {}
    for side, patterns in SIDES.items():
        for pattern in patterns:
            matched = [pin for pin in signals if fnmatch.fnmatchcase(pin, pattern.replace("[", "[[]"))]
            checker.check(bool(matched), "port table", f"{pattern} on the {side} edge has {len(matched)} pins")
            for pin in matched:
                side_of[pin] = side
    for pin in sorted(set(signals) - set(side_of)):
        checker.check(False, "port table", f"{pin} is in no edge's list")
    misplaced = []
    for pin, side in side_of.items():
        shapes = signals[pin]["shapes"]
        if not shapes or any(side not in edges_touched(shape, width, height) or shape[0] != layers[side]
                             for shape in shapes):
            misplaced.append(f"{pin} ({', '.join(f'{shape[0]} at {shape[1]:.2f},{shape[2]:.2f}' for shape in shapes)})")
    checker.check(not misplaced, "pin edge", f"{len(side_of) - len(misplaced)} of {len(side_of)} signal pins on their"
                  f" edge and layer" + "".join(f"\n      {item}" for item in misplaced))

    # supply pins: the ring on met4 and met5, reaching all four edges
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        facts = pins.get(supply)
        checker.check(facts is not None and facts["use"] == use, "supply pin", f"{supply} USE {facts and facts['use']}")
        if facts is None:
            continue
        used = {shape[0] for shape in facts["shapes"]}
        reached = set().union(*(edges_touched(shape, width, height) for shape in facts["shapes"]))
        checker.check(used <= SUPPLY_LAYERS and used, "supply pin", f"{supply} on {', '.join(sorted(used))}")
        checker.check(reached == {"north", "south", "east", "west"}, "supply pin",
                      f"{supply} reaches the {', '.join(sorted(reached))} edges")

    # obstructions over every routing layer, since the block routes on all of them
    missing = [layer for layer in ROUTING_LAYERS if layer not in obstructed]
    checker.check(not missing, "obstruction", f"on {', '.join(sorted(obstructed & set(ROUTING_LAYERS)))}"
                  + (f", none on {', '.join(missing)}" if missing else ""))

    # pin map: each edge from its west or south end, buses as one line
    lines = []
    for side in ("north", "west", "east", "south"):
        horizontal = side in ("north", "south")
        placed = sorted((min(shape[1] if horizontal else shape[2] for shape in signals[pin]["shapes"]), pin)
                        for pin, pin_side in side_of.items() if pin_side == side and signals[pin]["shapes"])
        lines.append(f"{side} edge, {layers[side]}, position along the edge from its "
                     f"{'west' if horizontal else 'south'} end in um:")
        groups = {}
        for position, pin in placed:
            groups.setdefault(bus_name(pin), []).append(position)
        for bus, positions in sorted(groups.items(), key=lambda item: min(item[1])):
            width_text = f"[{len(positions) - 1}:0]" if len(positions) > 1 else ""
            span = (f"{min(positions):9.2f} to {max(positions):9.2f}" if len(positions) > 1
                    else f"{positions[0]:9.2f}")
            lines.append(f"  {bus + width_text:18s} {span}")
    Path(arguments.pin_map).write_text("\n".join(lines) + "\n")

    print(f"LEF abstract: {'PASS' if not checker.failures else 'FAIL'} ({checker.failures} failures)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
