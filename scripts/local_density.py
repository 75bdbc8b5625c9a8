"""Local placement density: standard-cell area over row area in square bins of the core.

openroad -python -exit scripts/local_density.py DATABASE [REPORT]
"""
import sys

import odb

BIN = 50.0
LIMIT = 60.0

# Bins that rows cover only in part, beside an SRAM or at the core's edge, count once their rows reach
# a fifth of the bin, so that a packed sliver still shows.
MIN_ROW_SHARE = 0.2


def spread(box, bins, xmin, ymin, size, columns, rows, weight=1.0):
    """Add the area of a box to the bins it overlaps."""
    first_column = max(0, int((box[0] - xmin) // size))
    last_column = min(columns - 1, int((box[2] - xmin) // size))
    first_row = max(0, int((box[1] - ymin) // size))
    last_row = min(rows - 1, int((box[3] - ymin) // size))
    for column in range(first_column, last_column + 1):
        left = xmin + column * size
        width = min(box[2], left + size) - max(box[0], left)
        if width <= 0:
            continue
        for row in range(first_row, last_row + 1):
            bottom = ymin + row * size
            height = min(box[3], bottom + size) - max(box[1], bottom)
            if height > 0:
                bins[row][column] += width * height * weight


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    report = open(sys.argv[2], "w") if len(sys.argv) > 2 else sys.stdout
    block = database.getChip().getBlock()
    micron = float(block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    size = BIN * micron
    columns = int(core.dx() // size) + 1
    rows = int(core.dy() // size) + 1
    row_area = [[0.0] * columns for _ in range(rows)]
    cell_area = [[0.0] * columns for _ in range(rows)]

    for row in block.getRows():
        box = row.getBBox()
        spread((box.xMin(), box.yMin(), box.xMax(), box.yMax()), row_area, core.xMin(), core.yMin(), size, columns, rows)

    # fillers and decaps fill what is left, so they are not placed logic
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or "__fill" in name or "__decap" in name or not inst.isPlaced():
            continue
        box = inst.getBBox()
        spread((box.xMin(), box.yMin(), box.xMax(), box.yMax()), cell_area, core.xMin(), core.yMin(), size, columns, rows)
        cells += 1
    if not cells:
        print("no placed cells", file=report)
        return 1

    densities = []
    for row in range(rows):
        for column in range(columns):
            if row_area[row][column] >= MIN_ROW_SHARE * size * size:
                densities.append((100.0 * cell_area[row][column] / row_area[row][column], column, row))
    densities.sort(reverse=True)
    over = [entry for entry in densities if entry[0] > LIMIT]
    print(f"{cells} placed cells, {len(densities)} bins of {BIN:.0f} um with rows, limit {LIMIT:.0f}%", file=report)
    for share in (40, 50, 60, 70, 80):
        print(f"  bins over {share}%: {sum(1 for entry in densities if entry[0] > share)}", file=report)
    print("densest bins (x, y of the lower left corner in um):", file=report)
    for density, column, row in densities[:10]:
        x = (core.xMin() + column * size) / micron
        y = (core.yMin() + row * size) / micron
        print(f"  {density:6.1f}%  {x:8.1f} {y:8.1f}", file=report)
    passed = not over
    print(f"local density at most {densities[0][0]:.1f}%, limit {LIMIT:.0f}% in any bin: {'PASS' if passed else 'FAIL'}",
          file=report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
