"""Text map of a global route's overflow from its congestion report.

congestion_map.py REPORT [--tile UM] [--width UM] [--height UM]

Sums the overflow of every reported global-route cell into square tiles and
prints one row of tiles per line, north at the top, as horizontal/vertical
overflow ("." for none). Fails on a report that it cannot read.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--tile", type=float, default=25.0)
parser.add_argument("--width", type=float, required=True, help="die width, um")
parser.add_argument("--height", type=float, required=True, help="die height, um")
arguments = parser.parse_args()

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+")

try:
    text = open(arguments.report).read()
except OSError as error:
    sys.exit(f"congestion_map: {error}")
entries = ENTRY.findall(text)
rest = ENTRY.sub("", text).strip()
if rest:
    sys.exit(f"congestion_map: unparsed text in {arguments.report}: {rest[:80]!r}")

columns = int(arguments.width // arguments.tile) + 1
rows = int(arguments.height // arguments.tile) + 1
tiles = [[[0, 0] for _ in range(columns)] for _ in range(rows)]
total = [0, 0]
for kind, _capacity, _usage, overflow, x0, y0, x1, y1 in entries:
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    if not (0 <= x <= arguments.width and 0 <= y <= arguments.height):
        sys.exit(f"congestion_map: cell at ({x}, {y}) um lies outside the die")
    index = 0 if kind == "Horizontal" else 1
    tiles[int(y // arguments.tile)][int(x // arguments.tile)][index] += int(overflow)
    total[index] += int(overflow)

print(f"overflow per {arguments.tile:g} um tile, horizontal/vertical, north at the top; "
      f"x from 0 to {arguments.width:g} um")
for row in reversed(range(rows)):
    cells = []
    for column in range(columns):
        horizontal, vertical = tiles[row][column]
        cells.append(f"{horizontal}/{vertical}" if horizontal or vertical else ".")
    print(f"y {row * arguments.tile:5.0f} " + " ".join(f"{cell:>9}" for cell in cells))
print(f"total horizontal {total[0]}, vertical {total[1]}, {len(entries)} cells")
