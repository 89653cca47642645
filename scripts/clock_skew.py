"""Clock insertion delay and skew across both levels, from flat sessions at the slow and the fast corner."""
import argparse
import math
import sys
from pathlib import Path

from flat_timing import BANKS, ROOT, CheckFailed, add_input_options, inputs, session

CORNERS = ("SS", "FF")
SRAMS_PER_BANK = 7


def sinks(path, count):
    """Rows of arrivals.tsv as (pin, clock, arrival in ps, cell)."""
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckFailed(f"unparsed line in {path.name}: {line[:120]}")
        pin, clock, arrival, cell = fields
        try:
            arrival = float(arrival)
        except ValueError:
            raise CheckFailed(f"unparsed arrival in {path.name}: {line[:120]}")
        rows.append((pin, clock, arrival, cell))
    if len(rows) != count:
        raise CheckFailed(f"{path.name} has {len(rows)} sinks, the session counted {count}")
    return rows


def spread(rows, port):
    """Latest and earliest sink of a set, with the insertion delay from the clock port."""
    latest = max(rows, key=lambda row: row[2])
    earliest = min(rows, key=lambda row: row[2])
    return latest[2] - port, latest[0], earliest[2] - port, earliest[0]


def measure(corner, files, arguments):
    folder = Path(arguments.output) / "skew"
    values = session(ROOT / "scripts" / "clock_skew.tcl", files, "func", corner, folder, arguments)
    try:
        port = float(values["port_arrival_ps"][0])
        count = int(values["sinks"][0])
    except (KeyError, ValueError):
        raise CheckFailed(f"{corner}: no clock port arrival or sink count")
    rows = sinks(folder / f"func_{corner}" / "arrivals.tsv", count)
    problems = []

    # Every sink has exactly one clock and a finite arrival.
    domains = {}
    for row in rows:
        if row[1] not in ("clk", "reg_clk") or not math.isfinite(row[2]):
            problems.append(f"{row[0]} has clock '{row[1]}' and arrival {row[2]}")
            continue
        domains.setdefault(row[1], []).append(row)
    if problems:
        raise CheckFailed(f"{corner}: {len(problems)} sinks without one clock, first {problems[0]}")
    core = domains.get("clk", [])
    srams = [row for row in core if row[3].startswith("fakeram")]
    if len(srams) != SRAMS_PER_BANK * len(BANKS):
        raise CheckFailed(f"{corner}: {len(srams)} SRAM clock pins on clk, expected {SRAMS_PER_BANK * len(BANKS)}")
    per_bank = {bank: [row for row in core if row[0].startswith(bank + "/")] for bank in BANKS}
    sizes = {len(group) for group in per_bank.values()}
    if len(sizes) != 1 or 0 in sizes:
        raise CheckFailed(f"{corner}: the banks have different numbers of clk sinks: {sorted(sizes)}")
    spine = [row for row in core if not any(row[0].startswith(bank + "/") for bank in BANKS)]

    latest, latest_pin, earliest, earliest_pin = spread(core, port)
    skew = latest - earliest
    pins = {}
    for line in values.get("bank_clock", []):
        fields = line.split()
        if len(fields) != 3:
            raise CheckFailed(f"{corner}: unparsed bank clock line: {line}")
        pins[fields[0]] = (fields[1], float(fields[2]) - port)
    if sorted(pins) != sorted(BANKS):
        raise CheckFailed(f"{corner}: bank clock pins of {sorted(pins)}")
    bank_spread = max(value for _, value in pins.values()) - min(value for _, value in pins.values())

    if latest > arguments.max_insertion:
        problems.append(f"insertion {latest:.1f} ps over {arguments.max_insertion:g} at {latest_pin}")
    if skew > arguments.max_skew:
        problems.append(f"skew {skew:.1f} ps over {arguments.max_skew:g} ({latest_pin} to {earliest_pin})")
    if bank_spread > arguments.max_bank_spread:
        problems.append(f"bank clock pins spread {bank_spread:.1f} ps over {arguments.max_bank_spread:g}")

    # report
    parasitics = "no parasitics" if arguments.no_spef else "extracted parasitics"
    summary = [f"clock arrival from the clk port, flat, mode func, corner {corner}, {parasitics}, no derates",
               "",
               "domain clk            sinks    latest    earliest   skew (ps)"]
    for label, group in (("both levels", core), ("spine", spine)) + tuple((bank, per_bank[bank]) for bank in BANKS):
        high, _, low, _ = spread(group, port)
        summary.append(f"  {label:<18} {len(group):>6} {high:>9.1f} {low:>11.1f} {high - low:>8.1f}")
    high, _, low, _ = spread(srams, port)
    summary.append(f"  {'SRAMs':<18} {len(srams):>6} {high:>9.1f} {low:>11.1f} {high - low:>8.1f}")
    summary += ["", f"latest sink    {latest_pin}", f"earliest sink  {earliest_pin}", "",
                "bank clock pins (first cell behind u_bank_*/clk)"]
    for bank in BANKS:
        summary.append(f"  {bank}/clk {pins[bank][1]:>9.1f}   {pins[bank][0]}")
    summary.append(f"  spread {bank_spread:.1f} ps")
    register = domains.get("reg_clk", [])
    if register:
        high, _, low, _ = spread(register, port)
        summary += ["", f"domain reg_clk (own port, no limit): {len(register)} sinks, latest {high:.1f}, "
                        f"earliest {low:.1f}, skew {high - low:.1f} ps"]
    if arguments.no_spef:
        summary.append("no parasitics: wires have no delay, so this run never counts for sign-off")
    summary.append("FAIL " + "; ".join(problems) if problems else "PASS")
    (folder / f"func_{corner}.txt").write_text("\n".join(summary) + "\n")
    figures = f"{corner} insertion {latest:.1f} skew {skew:.1f} bank pins {bank_spread:.1f}"
    return figures, [f"{corner} {problem}" for problem in problems]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_input_options(parser)
    parser.add_argument("--max-insertion", type=float, default=600.0, help="ps from the clk port to any sink")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps between the latest and earliest sink")
    parser.add_argument("--max-bank-spread", type=float, default=10.0, help="ps between the eight bank clock pins")
    arguments = parser.parse_args()
    name = "clock-skew xcm"
    figures = []
    problems = []
    try:
        files = inputs(arguments)
        for corner in CORNERS:
            text, failed = measure(corner, files, arguments)
            figures.append(text)
            problems += failed
    except CheckFailed as error:
        print(f"{name}: FAIL {error}")
        sys.exit(1)
    note = " (no parasitics, not for sign-off)" if arguments.no_spef else " (extracted parasitics)"
    if problems:
        print(f"{name}: FAIL " + "; ".join(problems) + note)
        sys.exit(1)
    print(f"{name}: PASS " + "; ".join(figures) + " ps" + note)


if __name__ == "__main__":
    main()
