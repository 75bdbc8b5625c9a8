"""Holds a Liberty view to the flat timing of the routed block at the same corner.

python3 scripts/handoff_models.py VIEW.lib FLAT.tsv VIEW.sdc OUT_DIR [--margin NS]

The view is read as the one cell of a wrapper in OpenSTA, and every input's setup and hold figure and every
output's latest and earliest arrival is compared with the same figure of the flat block (FLAT.tsv from
flow/handoff_model.tcl). The views relate the ports on the divided clocks to clk_core, from which those
clocks are derived.
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from handoff_figures import read_figures

ROOT = "clk_core"
LATER = {"setup": max, "hold": max, "latest": max, "earliest": min}


def wrapper(liberty):
    """A Verilog module that brings every signal pin of the view out to a port of the same name."""
    text = Path(liberty).read_text()
    directions = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', text))
    widths = {}
    for pin, direction in directions.items():
        if pin in ("VDD", "VSS"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        widths.setdefault(name, [direction, None])
        if index is not None:
            widths[name][1] = max(widths[name][1] or 0, index)
    declarations = [f"  {direction} {'' if top is None else f'[{top}:0] '}{name};"
                    for name, (direction, top) in sorted(widths.items())]
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(widths))
    return (f"module rxfe_wrapper ({', '.join(sorted(widths))});\n" + "\n".join(declarations)
            + f"\n  rxfe u_rxfe (\n{connections}\n  );\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("flat")
    parser.add_argument("sdc")
    parser.add_argument("out")
    parser.add_argument("--margin", type=float, default=0.050)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    name = Path(arguments.liberty).stem

    (out / f"{name}_wrapper.v").write_text(wrapper(arguments.liberty))
    figures_file = out / f"{name}_figures.tsv"
    figures_file.unlink(missing_ok=True)
    environment = {"HANDOFF_LIBERTY": arguments.liberty, "HANDOFF_WRAPPER": str(out / f"{name}_wrapper.v"),
                   "HANDOFF_SDC": arguments.sdc, "HANDOFF_FIGURES": str(figures_file)}
    with open(out / f"{name}_sta.log", "w") as log:
        run = subprocess.run(["sta", "-no_splash", "-exit", str(Path(__file__).with_name("handoff_model_figures.tcl"))],
                             env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not figures_file.exists():
        print(f"{name}: FAIL, the model session stopped with code {run.returncode}, see {out / f'{name}_sta.log'}")
        return 1
    model = read_figures(figures_file)
    flat = read_figures(arguments.flat)

    # flat figures by the clock that the view relates them to, the worst of each
    inputs = {key[0] for key in flat if key[1] in ("setup", "hold")}
    held = {key[0] for key in flat if key[1] == "hold"}
    expected, unmodelled = {}, []
    for (port, kind, edge, clock), figure in flat.items():
        related = clock if clock in {key[3] for key in model} else ROOT
        if port in inputs and port not in held and related != clock:
            unmodelled.append(f"{port} {kind} {edge} to {clock}")
            continue
        key = (port, kind, edge, related)
        expected[key] = figure if key not in expected else LATER[kind](expected[key], figure, key=lambda item: item.value)

    lines, failures = [], 0
    for key in sorted(set(expected) | set(model)):
        port, kind, edge, clock = key
        if key not in model:
            verdict, detail = "FAIL", f"flat {expected[key].value:.3f}, no arc in the view"
        elif key not in expected:
            verdict, detail = "FAIL", f"view {model[key].value:.3f}, no path in the block"
        else:
            difference = model[key].value - expected[key].value
            verdict = "PASS" if abs(difference) <= arguments.margin else "FAIL"
            detail = (f"flat {expected[key].value:8.3f}  view {model[key].value:8.3f}  difference {difference:+.3f}"
                      f"  ({expected[key].startpoint} to {expected[key].endpoint})")
        failures += verdict == "FAIL"
        lines.append(f"{verdict}  {port:14s} {kind:8s} {edge:4s} {clock:8s} {detail}")

    summary = (f"{name}: {'PASS' if not failures else 'FAIL'}, {len(lines) - failures} of {len(lines)} figures"
               f" within {arguments.margin * 1000:.0f} ps of the flat block")
    report = [summary, ""]
    if unmodelled:
        report += [f"not in the view (asynchronous inputs keep their arcs to clk_core and hclk only): {len(unmodelled)}"]
        report += [f"  {item}" for item in sorted(unmodelled)] + [""]
    report += lines
    (out / f"{name}_check.txt").write_text("\n".join(report) + "\n")
    print(summary)
    for line in lines:
        if line.startswith("FAIL"):
            print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
