"""Holds the scan chains traced from the final database to the report that scan stitching wrote.

python3 scripts/handoff_scan_check.py CHAINS.json scan_chains.txt

Both must give every chain the same cells in the same order, with the lockup latches in the same places
and every cell on the same clock.
"""
import json
import re
import sys
from pathlib import Path


# Stitching names the trees before the clock tree is built, and gives each lockup latch the tree of the
# flop before it. Its 'divider' is the divider flops' short branch of clk_core and no clock of its own, and
# the tree builder may move the latch after those flops onto the balanced clk_core tree, so both count as
# clk_core.
def clock_of(tree):
    return "clk_core" if tree == "divider" else tree


def stitched(path):
    chains, current = {}, None
    for line in Path(path).read_text().splitlines():
        start = re.match(r"chain (\d+) scan_in", line)
        if start:
            current = chains.setdefault(int(start.group(1)), [])
            continue
        if re.match(r"chain \d+ scan_out", line):
            current = None
            continue
        lockup = re.match(r"\s+lockup (\S+) (\S+) to (\S+)", line)
        cell = re.match(r"\s+(\S+) (\S+)$", line)
        if lockup:
            current.append((lockup.group(1).replace("\\", ""), "lockup", clock_of(lockup.group(2))))
        elif cell:
            current.append((cell.group(1).replace("\\", ""), "flop", clock_of(cell.group(2))))
    return chains


def main():
    traced_file, report = sys.argv[1:3]
    if not Path(report).is_file():
        print(f"scan chains against the stitching report: FAIL, no report {report}")
        return 1
    traced = {chain["chain"]: [(cell["cell"], cell["kind"], cell["clock"]) for cell in chain["cells"]]
              for chain in json.loads(Path(traced_file).read_text())}
    expected = stitched(report)
    failures = []
    for chain in sorted(set(traced) | set(expected)):
        ours, theirs = traced.get(chain, []), expected.get(chain, [])
        if ours == theirs:
            print(f"chain {chain}: {len(ours)} cells as stitched")
            continue
        first = next((index for index, (one, other) in enumerate(zip(ours, theirs)) if one != other),
                     min(len(ours), len(theirs)))
        failures.append(chain)
        print(f"chain {chain}: FAIL, {len(ours)} cells traced and {len(theirs)} stitched; first difference at "
              f"position {first}: {ours[first] if first < len(ours) else 'end'} traced, "
              f"{theirs[first] if first < len(theirs) else 'end'} stitched")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan chains against the stitching report: {verdict} ({len(traced) - len(failures)} of {len(traced)} chains agree)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
