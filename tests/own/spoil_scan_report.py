"""A scan stitching report written from the traced chains, with two neighbouring flops of one chain
swapped, for the scan check's bad input.

python3 tests/own/spoil_scan_report.py CHAINS.json OUT.txt CHAIN
"""
import json
import sys
from pathlib import Path


def main():
    source, target, spoiled = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lines = []
    for chain in json.loads(Path(source).read_text()):
        cells = list(chain["cells"])
        if chain["chain"] == spoiled:
            cells[10], cells[11] = cells[11], cells[10]
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        lines.append(f"chain {chain['chain']} {chain['scan_in']} {len(flops)} flops")
        previous = None
        for cell in cells:
            if cell["kind"] == "lockup":
                lines.append(f"  lockup {cell['cell']} {previous} to next")
            else:
                lines.append(f"  {cell['cell']} {cell['clock']}")
                previous = cell["clock"]
        lines.append(f"chain {chain['chain']} {chain['scan_out']}")
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"chain {spoiled}: flops 10 and 11 swapped in {target}")


if __name__ == "__main__":
    sys.exit(main())
