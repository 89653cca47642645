"""Run-time copies of the fakeram Liberty with internal and leakage power removed.

The specification's SRAM figures are charged by sign-off as macro power, and
the kit's views already charge every clock edge and 128.9 uW of leakage, so
the copies carry timing alone and the figures count once.
"""

import re
import sys
from pathlib import Path


def without_groups(text, name):
    """The text with every 'name (...) { ... }' group taken out, nested braces included."""
    kept, start = [], 0
    for match in re.finditer(rf"\b{name}\s*\([^)]*\)\s*\{{", text):
        if match.start() < start:
            continue
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        kept.append(text[start:match.start()])
        start = index
    return "".join(kept) + text[start:]


def main(source, target):
    text = Path(source).read_text()
    text = without_groups(text, "internal_power")
    text = without_groups(text, "leakage_power")
    text = re.sub(r"(cell_leakage_power\s*:\s*)[\d.eE+-]+", r"\g<1>0", text)
    if re.search(r"internal_power|leakage_power\s*\(", text) or not re.search(r"cell_leakage_power\s*:\s*0\s*;", text):
        sys.exit(f"{source}: power left in the copy")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)


if __name__ == "__main__":
    main(*sys.argv[1:3])
