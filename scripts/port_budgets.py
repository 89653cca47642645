"""Delay outside every bank instance at its spine-facing pins, flat, against the bank's port budgets."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from flat_timing import BANKS, ROOT, CheckFailed, add_input_options, inputs, session

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
GROUPS = (
    ("lanes", ("lane_*",)),
    ("commit bus", ("cmt_*",)),
    ("answers", ("ans_*",)),
    ("credits", ("credit*",)),
    ("expiry", ("exp_*",)),
    ("time", ("tick", "tick_hold", "live_*", "other_*")),
    ("reset", ("rst_n", "ready")),
    ("scan", ("scan_in*", "scan_out*")),
)


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def capture(path):
    """Capture edge and setup uncertainty of clk from the worst setup path into a clk register, in ps."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckFailed(f"no capture path: {error}")
    # The report gives one path per group, and the set_max_delay group has no capture clock.
    start = next((index for index, line in enumerate(lines) if line == "Path Group: clk"), None)
    if start is None:
        raise CheckFailed(f"no path of group clk in {path}")
    start = next((index for index in range(start, len(lines)) if lines[index].strip().endswith("data arrival time")),
                 None)
    if start is None:
        raise CheckFailed(f"no data arrival time in {path}")
    edge = None
    uncertainty = 0.0
    for line in lines[start + 1:]:
        match = re.fullmatch(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)", line)
        if match and edge is None:
            if match.group(3) != "clk":
                raise CheckFailed(f"the capture path in {path} is clocked by {match.group(3)}")
            edge = float(match.group(2))
        match = re.fullmatch(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty", line)
        if match:
            uncertainty = -float(match.group(1))
        if line.strip().endswith("data required time"):
            break
    if edge is None:
        raise CheckFailed(f"no capture edge in {path}")
    return edge, uncertainty


def measure(mode, corner, files, arguments):
    folder = Path(arguments.output) / "budgets"
    values = session(ROOT / "scripts" / "port_budgets.tcl", files, mode, corner, folder, arguments)
    edge, uncertainty = capture(folder / f"{mode}_{corner}" / "capture.txt")
    try:
        period = float(values["period"][0])
    except (KeyError, ValueError):
        raise CheckFailed(f"{mode} {corner}: no clock period")
    if abs(edge - period) > 0.5:
        raise CheckFailed(f"{mode} {corner}: capture edge {edge:.1f} ps, period {period:.1f} ps")
    means = {}
    for line in values.get("mean", []):
        bank, count, mean = line.split()
        means[bank] = (int(count), float(mean))
    if sorted(means) != sorted(BANKS):
        raise CheckFailed(f"{mode} {corner}: mean clock arrival of {sorted(means)}")
    if len(values.get("banks", [])) != 1 or sorted(values["banks"][0].split()) != sorted(BANKS):
        raise CheckFailed(f"{mode} {corner}: bank instances {values.get('banks')}")

    rows = []
    for line in values.get("pin", []):
        fields = line.split()
        if len(fields) not in (4, 5, 6):
            raise CheckFailed(f"{mode} {corner}: unparsed pin line: {line}")
        bank, port, direction, budget = fields[:4]
        group = group_of(port)
        state = fields[4] if len(fields) >= 5 else ""
        if budget == "none":
            rows.append({"bank": bank, "port": port, "group": group, "direction": direction, "state": "none"})
            continue
        if group is None:
            raise CheckFailed(f"{mode} {corner}: {bank}/{port} has a budget but belongs to no pin group")
        row = {"bank": bank, "port": port, "group": group, "direction": direction, "budget": float(budget),
               "state": state}
        if state not in ("false", "untimed"):
            outside = float(state)
            if direction == "output":
                outside += edge - uncertainty
            row.update(state="timed", outside=outside, through=fields[5])
        rows.append(row)
    counts = {bank: sum(1 for row in rows if row["bank"] == bank) for bank in BANKS}
    if len(set(counts.values())) != 1 or 0 in counts.values():
        raise CheckFailed(f"{mode} {corner}: pins per bank differ: {counts}")
    return rows, means, edge, uncertainty, values


def tighten(rows, overrides):
    for group, value in overrides.items():
        for row in rows:
            if row["group"] == group and "budget" in row:
                if value > row["budget"]:
                    raise CheckFailed(f"--budget {group}={value:g} is looser than the SDC's {row['budget']:g} ps")
                row["budget"] = value


def table(rows, means, mode, corner, edge, uncertainty, arguments):
    parasitics = "no parasitics" if arguments.no_spef else "joined parasitics"
    lines = [f"delay outside each bank instance, flat, mode {mode}, corner {corner}, {parasitics}",
             f"clk capture edge {edge:.1f} ps, setup uncertainty {uncertainty:.1f} ps (charged inside the bank)",
             ""]
    problems = []
    over = []
    untimed = []
    for bank in BANKS:
        count, mean = means[bank]
        lines.append(f"{bank}: mean clock arrival {mean:.1f} ps over {count} registers")
        lines.append(f"  {'group':<11} {'dir':<4} {'pins':>4} {'budget':>7} {'worst':>8} {'margin':>8}  worst pin")
        bank_rows = [row for row in rows if row["bank"] == bank]
        for group, _ in GROUPS:
            for direction in ("input", "output"):
                members = [row for row in bank_rows if row["group"] == group and row["direction"] == direction]
                if not members:
                    continue
                timed = [row for row in members if row["state"] == "timed"]
                skipped = [row for row in members if row["state"] == "false"]
                missing = [row for row in members if row["state"] == "untimed"]
                untimed += missing
                budget = max(row["budget"] for row in members)
                label = f"  {group:<11} {direction[:3]:<4} {len(members):>4} {budget:>7.0f}"
                if not timed:
                    reason = "no setup in this mode (false path in the SDC)" if skipped else "no timed path"
                    lines.append(f"{label} {'-':>8} {'-':>8}  {reason}")
                    continue
                worst = max(timed, key=lambda row: row["outside"] - row["budget"])
                margin = worst["budget"] - worst["outside"]
                lines.append(f"{label} {worst['outside']:>8.1f} {margin:>8.1f}  {worst['port']} "
                             f"({worst['through']})")
                over += [row for row in timed if row["outside"] > row["budget"]]
                if skipped:
                    lines.append(f"  {'':<11} {'':<4} {len(skipped):>4} pins with no setup in this mode")
        lines.append("")
    free = sorted({row["port"] for row in rows if row["state"] == "none"})
    lines.append(f"pins without a budget in the SDC: {', '.join(free) if free else 'none'}")
    if over:
        worst = max(over, key=lambda row: row["outside"] - row["budget"])
        banks = sorted({row["bank"] for row in over})
        problems.append(f"{len(over)} pins over their budget on {len(banks)} instances, worst "
                        f"{worst['bank']}/{worst['port']} {worst['outside']:.1f} ps against {worst['budget']:.0f}")
    if untimed:
        problems.append(f"{len(untimed)} pins with a budget and no timed path, first "
                        f"{untimed[0]['bank']}/{untimed[0]['port']}")
    lines.append("FAIL " + "; ".join(problems) if problems else "PASS")
    folder = Path(arguments.output) / "budgets"
    (folder / f"{mode}_{corner}.txt").write_text("\n".join(lines) + "\n")
    worst = max((row for row in rows if row["state"] == "timed"), key=lambda row: row["outside"] - row["budget"])
    figure = (f"{mode} {corner} worst {worst['bank']}/{worst['port']} {worst['outside']:.1f} of "
              f"{worst['budget']:.0f} ps")
    return figure, [f"{mode} {corner}: {problem}" for problem in problems], lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_input_options(parser)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--budget", action="append", default=[], metavar="GROUP=PS",
                        help="a tighter budget for one pin group, such as 'answers=300'")
    arguments = parser.parse_args()
    name = "port-budgets xcm"
    figures = []
    problems = []
    try:
        overrides = {}
        for item in arguments.budget:
            group, _, value = item.partition("=")
            if group not in dict(GROUPS):
                raise CheckFailed(f"--budget {item}: no pin group {group}")
            try:
                overrides[group] = float(value)
            except ValueError:
                raise CheckFailed(f"--budget {item}: no number of ps")
        files = inputs(arguments)
        for mode in arguments.modes:
            for corner in arguments.corners:
                rows, means, edge, uncertainty, _ = measure(mode, corner, files, arguments)
                tighten(rows, overrides)
                figure, failed, lines = table(rows, means, mode, corner, edge, uncertainty, arguments)
                print("\n".join(lines[:-1]))
                figures.append(figure)
                problems += failed
    except CheckFailed as error:
        print(f"{name}: FAIL {error}")
        sys.exit(1)
    note = " (no parasitics, not for sign-off)" if arguments.no_spef else " (joined parasitics)"
    if problems:
        print(f"{name}: FAIL " + "; ".join(problems) + note)
        sys.exit(1)
    print(f"{name}: PASS " + "; ".join(figures) + note)


if __name__ == "__main__":
    main()
