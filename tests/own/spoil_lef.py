"""A LEF abstract with one pin moved to met3 and the obstruction of one layer removed, for the LEF check's
bad input.

python3 tests/own/spoil_lef.py IN.lef OUT.lef PIN LAYER
"""
import re
import sys
from pathlib import Path


def main():
    source, target, pin, layer = sys.argv[1:5]
    text = Path(source).read_text()
    pin_block = re.search(rf"  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", text, re.S)
    moved = re.sub(r"LAYER met\d ;", "LAYER met3 ;", pin_block.group(0))
    text = text[:pin_block.start()] + moved + text[pin_block.end():]
    obstruction = re.search(r"  OBS\n.*?\n  END\n", text, re.S)
    stripped = re.sub(rf"    LAYER {layer} ;\n(\s+RECT[^\n]*\n)+", "", obstruction.group(0))
    text = text[:obstruction.start()] + stripped + text[obstruction.end():]
    Path(target).write_text(text)
    print(f"{pin} moved to met3 and the {layer} obstruction removed in {target}")


if __name__ == "__main__":
    sys.exit(main())
