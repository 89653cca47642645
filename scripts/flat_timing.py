"""Flat setup and hold of the top with all eight banks, one sta session per mode and corner."""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SCRATCH = BUILD / "signscripts"
BANKS = [f"u_bank_{side}{row}" for side in "we" for row in range(4)]
MODES = ("func", "shift")
CORNERS = ("SS", "FF")


class CheckFailed(Exception):
    pass


def add_input_options(parser):
    parser.add_argument("--stage", default="final",
                        help="database stage; any stage but final writes its netlists from build/LEVEL/STAGE.odb")
    parser.add_argument("--top-netlist", help="default build/xcm/final.v")
    parser.add_argument("--bank-netlist", help="default build/xcm_bank/final.v")
    parser.add_argument("--top-spef", help="default build/xcm/final.spef")
    parser.add_argument("--bank-spef", help="default build/xcm_bank/final.spef")
    parser.add_argument("--no-spef", action="store_true",
                        help="read no parasitics and estimate none; such a run never counts for sign-off")
    parser.add_argument("--output", default=os.environ.get("FLAT_OUTPUT", str(BUILD / "checks")),
                        help="folder for the joined SPEF, logs and reports (default build/checks)")
    parser.add_argument("--cpus", default=os.environ.get("FLAT_CPUS", "1-2"), help="cores for taskset")
    parser.add_argument("--threads", default=os.environ.get("FLAT_THREADS", "2"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")


def run(command, log, timeout, cpus, env=None):
    """Run a tool pinned to the given cores, its output in log; an error or time-out fails."""
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["taskset", "-c", cpus] + [str(part) for part in command], cwd=ROOT,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **(env or {})})
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckFailed(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-3:]
        raise CheckFailed(f"{Path(command[0]).name} exited with {result.returncode}: " + " | ".join(tail))
    return time.time() - started


def inputs(arguments):
    """Netlists and SPEF files of both levels, each checked to exist."""
    if arguments.stage != "final" and not arguments.no_spef:
        raise CheckFailed(f"stage {arguments.stage} has no extracted parasitics, so it needs --no-spef")
    files = {}
    for level, key in (("xcm", "top"), ("xcm_bank", "bank")):
        netlist = getattr(arguments, f"{key}_netlist")
        if netlist is None and arguments.stage != "final":
            netlist = export(level, arguments.stage, arguments.cpus)
        files[f"{key}_netlist"] = Path(netlist or BUILD / level / "final.v")
        spef = getattr(arguments, f"{key}_spef")
        files[f"{key}_spef"] = None if arguments.no_spef else Path(spef or BUILD / level / "final.spef")
    for path in files.values():
        if path is not None and not path.is_file():
            raise CheckFailed(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path} is missing")
    files["spef"] = None
    files["join"] = None
    if not arguments.no_spef:
        files["spef"], files["join"] = joined_spef(files, arguments)
    return files


def joined_spef(files, arguments):
    """The flat SPEF from scripts/spef_join.py, made again unless its summary names the same inputs."""
    folder = Path(arguments.output) / "joined"
    folder.mkdir(parents=True, exist_ok=True)
    spef = folder / "xcm.spef"
    summary = folder / "xcm.json"
    script = ROOT / "scripts" / "spef_join.py"
    sources = [files["top_spef"], files["bank_spef"], script]
    if spef.is_file() and summary.is_file():
        try:
            record = json.loads(summary.read_text())
        except ValueError:
            record = {}
        newest = max(path.stat().st_mtime for path in sources)
        same = (record.get("top") == str(files["top_spef"].resolve())
                and record.get("bank") == str(files["bank_spef"].resolve()))
        if same and spef.stat().st_mtime > newest and summary.stat().st_mtime > newest:
            return spef, record
    summary.unlink(missing_ok=True)
    command = [sys.executable, script, "--top", files["top_spef"], "--bank", files["bank_spef"], "--output", spef]
    for bank in BANKS:
        command += ["--instance", bank]
    run(command, folder / "xcm.log", arguments.timeout, arguments.cpus)
    if not summary.is_file():
        raise CheckFailed(f"spef_join.py wrote no summary, see {folder / 'xcm.log'}")
    return spef, json.loads(summary.read_text())


def export(level, stage, cpus):
    """Netlist of a level written from build/LEVEL/STAGE.odb, without taps and fillers."""
    database = BUILD / level / f"{stage}.odb"
    if not database.is_file():
        raise CheckFailed(f"build/{level}/{stage}.odb is missing")
    folder = SCRATCH / stage
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{level}.v"
    if netlist.is_file() and netlist.stat().st_mtime > database.stat().st_mtime:
        return netlist
    netlist.unlink(missing_ok=True)
    run(["openroad", "-python", "-exit", ROOT / "scripts" / "netlist_export.py", database, netlist,
         folder / f"{level}.chains.json"], folder / f"{level}.export.log", 600, cpus)
    if not netlist.is_file():
        raise CheckFailed(f"no netlist from {database}")
    return netlist


def session(script, files, mode, corner, folder, arguments):
    """One sta session; returns its FLAT lines as a dict of lists. Any other line fails."""
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{mode}_{corner}.log"
    reports = folder / f"{mode}_{corner}"
    reports.mkdir(exist_ok=True)
    env = {
        "FLOW_DIR": "flow",
        "SIGNOFF_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_THREADS": str(arguments.threads),
        "FLAT_REPORTS": str(reports),
        "FLAT_TOP_NETLIST": str(files["top_netlist"]),
        "FLAT_BANK_NETLIST": str(files["bank_netlist"]),
        "FLAT_SPEF": str(files["spef"] or ""),
    }
    seconds = run(["sta", "-no_init", "-no_splash", "-exit", script], log, arguments.timeout, arguments.cpus, env)
    values = {}
    for line in log.read_text(errors="replace").splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"FLAT (\w+) ?(.*)", line.strip())
        if match is None:
            raise CheckFailed(f"{mode} {corner}: unexpected line in {log.name}: {line.strip()[:120]}")
        values.setdefault(match.group(1), []).append(match.group(2))
    if "done" not in values:
        raise CheckFailed(f"{mode} {corner}: session ended early, see {log}")
    values["seconds"] = [f"{seconds:.0f}"]
    return values


def number(values, key, mode, corner):
    try:
        return float(values[key][0])
    except (KeyError, IndexError, ValueError):
        raise CheckFailed(f"{mode} {corner}: no figure {key}")


def field(values, key, mode, corner):
    if not values.get(key):
        raise CheckFailed(f"{mode} {corner}: no {key} in the session's output")
    return values[key][0]


def check(arguments):
    files = inputs(arguments)
    folder = Path(arguments.output) / "flat"
    parasitics = "no parasitics" if arguments.no_spef else "extracted parasitics"
    results = []
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            values = session(ROOT / "scripts" / "flat_timing.tcl", files, mode, corner, folder, arguments)
            figures = {key: number(values, key, mode, corner) for key in
                       ("setup_wns_ps", "setup_tns_ps", "setup_violations", "hold_wns_ps", "hold_tns_ps",
                        "hold_violations", "unconstrained_endpoints", "unclocked_registers")}
            banks = field(values, "banks", mode, corner).split()
            if sorted(banks) != sorted(BANKS):
                raise CheckFailed(f"{mode} {corner}: bank instances {banks}")
            failures = []
            if figures["setup_wns_ps"] < 0:
                failures.append(f"setup {figures['setup_wns_ps']:.1f} ps")
            if figures["hold_wns_ps"] < 0:
                failures.append(f"hold {figures['hold_wns_ps']:.1f} ps")
            for key in ("unconstrained_endpoints", "unclocked_registers"):
                if figures[key] > 0:
                    failures.append(f"{figures[key]:.0f} {key.replace('_', ' ')}")
            if not arguments.no_spef:
                unannotated = number(values, "unannotated_drivers", mode, corner)
                if unannotated > 0:
                    failures.append(f"{unannotated:.0f} drivers without parasitics")
                crossing = number(values, "crossing_nets", mode, corner)
                crossing_open = number(values, "crossing_unannotated", mode, corner)
                if crossing_open > 0:
                    failures.append(f"{crossing_open:.0f} nets across a bank's edge without full parasitics")
                if crossing != files["join"]["crossing_nets"]:
                    failures.append(f"{crossing:.0f} nets across a bank's edge, "
                                    f"{files['join']['crossing_nets']} joined in the SPEF")
            verdict = "FAIL " + ", ".join(failures) if failures else "PASS"
            summary = [
                f"flat timing of xcm with eight xcm_bank instances, mode {mode}, corner {corner}, {parasitics}",
                f"worst setup slack     {figures['setup_wns_ps']:.1f} ps",
                f"setup TNS             {figures['setup_tns_ps']:.1f} ps",
                f"setup violations      {figures['setup_violations']:.0f} endpoints",
                f"worst setup path      {field(values, 'setup_path', mode, corner)}",
                f"worst hold slack      {figures['hold_wns_ps']:.1f} ps",
                f"hold TNS              {figures['hold_tns_ps']:.1f} ps",
                f"hold violations       {figures['hold_violations']:.0f} endpoints",
                f"worst hold path       {field(values, 'hold_path', mode, corner)}",
                f"unconstrained         {figures['unconstrained_endpoints']:.0f} endpoints",
                f"unclocked             {figures['unclocked_registers']:.0f} register pins",
            ]
            summary += [f"  unconstrained pin   {pin}" for pin in values.get("unconstrained_example", [])]
            summary.append(f"no hold check         {number(values, 'hold_unchecked', mode, corner):.0f} endpoints "
                           "with a setup slack only")
            if mode == "shift":
                summary.append(f"clock gate SE pins    {number(values, 'free_gate_enables', mode, corner):.0f} left free "
                               "so that the clock passes the gates")
            summary += [f"port reference pin    {pin}" for pin in values.get("reference_pin", [])]
            if arguments.no_spef:
                summary.append("no parasitics: wires have no delay, so this run never counts for sign-off")
            else:
                summary += [
                    f"drivers without parasitics  {number(values, 'unannotated_drivers', mode, corner):.0f}",
                    f"drivers without a load      {number(values, 'unloaded_drivers', mode, corner):.0f}",
                    f"nets across a bank's edge   {number(values, 'crossing_nets', mode, corner):.0f}, "
                    f"{number(values, 'crossing_unannotated', mode, corner):.0f} without full parasitics "
                    f"({files['join']['crossing_nets']} joined at {files['join']['bank_pins']} bank pins)",
                ]
                summary += [f"  without parasitics  {pin}" for pin in values.get("unannotated_example", [])]
                summary += [f"  crossing, open      {net}" for net in values.get("crossing_example", [])]
            summary.append(verdict)
            (folder / f"{mode}_{corner}.txt").write_text("\n".join(summary) + "\n")
            results.append(f"{mode} {corner} setup {figures['setup_wns_ps']:.1f} hold {figures['hold_wns_ps']:.1f}")
            if failures:
                problems.append(f"{mode} {corner}: " + ", ".join(failures))
    return results, problems, parasitics


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_input_options(parser)
    arguments = parser.parse_args()
    name = "flat-timing xcm"
    try:
        results, problems, parasitics = check(arguments)
    except CheckFailed as error:
        print(f"{name}: FAIL {error}")
        sys.exit(1)
    note = " (no parasitics, not for sign-off)" if arguments.no_spef else f" ({parasitics})"
    if problems:
        print(f"{name}: FAIL " + "; ".join(problems) + note)
        sys.exit(1)
    print(f"{name}: PASS " + "; ".join(results) + " ps" + note)


if __name__ == "__main__":
    main()
