"""A Liberty view with one table of one pin scaled, for the model check's bad input.

python3 tests/own/spoil_liberty.py IN.lib OUT.lib PIN TABLE FACTOR
"""
import re
import sys
from pathlib import Path


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0 and text[index] == "}":
            return index + 1
    raise ValueError("unbalanced group")


def main():
    source, target, pin, table, factor = sys.argv[1:6]
    text = Path(source).read_text()
    start = text.index(f'pin("{pin}")')
    table_start = text.index(f"{table}(", start)
    end = block_end(text, table_start)
    if end > block_end(text, start):
        raise SystemExit(f"{pin} has no {table} table")

    def scaled(match):
        return 'values("' + ",".join(f"{float(value) * float(factor):.5f}" for value in match.group(1).split(",")) + '")'

    spoiled = text[:table_start] + re.sub(r'values\("([^"]+)"\)', scaled, text[table_start:end]) + text[end:]
    Path(target).write_text(spoiled)
    print(f"{pin} {table} scaled by {factor} in {target}")


if __name__ == "__main__":
    sys.exit(main())
