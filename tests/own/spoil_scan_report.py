"""A scan stitching report written from the traced chains, in the stitcher's terms, with one fault in one
chain, for the scan check's bad inputs. 'flops' swaps two neighbouring flops, and 'lockup' gives the
lockup latch after the divider flops the tree of the flop that it feeds.

python3 tests/own/spoil_scan_report.py CHAINS.json OUT.txt CHAIN flops|lockup
"""
import json
import sys
from pathlib import Path


# The stitcher calls the divider flops' branch of clk_core 'divider', by instance name
def tree_of(cell):
    return "divider" if cell["cell"].startswith("u_clkgen.divide_") else cell["clock"]


def main():
    source, target, spoiled, fault = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    lines = []
    for chain in json.loads(Path(source).read_text()):
        cells = list(chain["cells"])
        if chain["chain"] == spoiled and fault == "flops":
            cells[10], cells[11] = cells[11], cells[10]
        launching = {}
        if chain["chain"] == spoiled and fault == "lockup":
            after = [index for index in range(1, len(cells) - 1)
                     if cells[index]["kind"] == "lockup" and tree_of(cells[index - 1]) == "divider"]
            if not after:
                raise SystemExit(f"chain {spoiled} has no lockup latch after the divider flops")
            launching[after[0]] = tree_of(cells[after[0] + 1])
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        lines.append(f"chain {chain['chain']} {chain['scan_in']} {len(flops)} flops")
        previous = None
        for index, cell in enumerate(cells):
            if cell["kind"] == "lockup":
                lines.append(f"  lockup {cell['cell']} {launching.get(index, previous)} to next")
            else:
                lines.append(f"  {cell['cell']} {tree_of(cell)}")
                previous = tree_of(cell)
        lines.append(f"chain {chain['chain']} {chain['scan_out']}")
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"chain {spoiled}: {fault} spoiled in {target}")


if __name__ == "__main__":
    sys.exit(main())
