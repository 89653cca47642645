"""Cell count and threshold mix from the design hierarchy section of Yosys stat."""
import collections
import re
import sys

stat_path = sys.argv[1]
slvt_limit = float(sys.argv[2])

lines = open(stat_path).read().splitlines()
try:
    start = lines.index("=== design hierarchy ===")
except ValueError:
    sys.exit(f"report_cells: no design hierarchy section in {stat_path}")

counts = collections.Counter()
macros = collections.Counter()
flops = 0
for line in lines[start:]:
    match = re.match(r"\s+(\d+)\s+\S+\s+(\S+)$", line)
    if not match:
        continue
    number, cell = int(match.group(1)), match.group(2)
    flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if flavor:
        counts[flavor.group(1)] += number
        if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
            flops += number
    elif cell.startswith("fakeram"):
        macros[cell] += number

total = sum(counts.values())
if total == 0:
    sys.exit(f"report_cells: no standard cells in {stat_path}")
print(f"standard cells {total}, flops {flops}, macros {sum(macros.values())}")
for tag, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"  {name:5s} {counts[tag]:7d}  {100.0 * counts[tag] / total:5.1f}%")
share = 100.0 * counts["SL"] / total
if share > slvt_limit:
    sys.exit(f"report_cells: SLVT share {share:.1f}% is over {slvt_limit:.0f}%")
