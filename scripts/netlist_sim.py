"""Netlists, cell models and Icarus runs shared by the scan and four-state checks."""
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
CPU = os.environ.get("CHECK_CPUS", "8")
OPENROAD = os.environ.get("OPENROAD", "openroad")

CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
VT_TAGS = ("R", "L", "SL")

# name, words, bits
SRAMS = (("fakeram_256x128", 256, 128), ("fakeram_256x64", 256, 64),
         ("fakeram7_256x32", 256, 32), ("fakeram7_64x28", 64, 28))


class CheckFailed(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    """Run a tool pinned to the check's core, with its output in log; a time-out or error fails."""
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["taskset", "-c", CPU] + [str(part) for part in command], cwd=cwd,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckFailed(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-5:]
        raise CheckFailed(f"{Path(command[0]).name} exited with {result.returncode}: " + " | ".join(tail))
    return time.time() - started


def export(level, folder, database=None):
    """Netlist and scan chains of a placed level, written into folder."""
    database = Path(database or ROOT / "build" / level / "place.odb")
    if not database.is_file():
        raise CheckFailed(f"{database} is missing")
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    chains = folder / "chains.json"
    for path in (netlist, chains):
        path.unlink(missing_ok=True)
    run([OPENROAD, "-python", "-exit", ROOT / "scripts" / "netlist_export.py", database, netlist, chains],
        folder / "export.log", 600)
    if not netlist.is_file() or not chains.is_file():
        raise CheckFailed(f"no netlist or chain list from {database}")
    return netlist, json.loads(chains.read_text())


def replace(target, text):
    """Write a shared file whole, so that a check running beside us never reads half of it."""
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(f"{target.name}.{os.getpid()}")
    partial.write_text(text)
    os.replace(partial, target)
    return target


def tie_delayed(names, pins):
    """A wire declaration with every delayed_PIN net driven from its pin."""
    parts = []
    for name in re.findall(r"\w+", names):
        pin = name[len("delayed_"):] if name.startswith("delayed_") else None
        parts.append(f"{name} = {pin}" if pin in pins else name)
    return "wire " + ", ".join(parts) + ";"


def cell_library():
    """ASAP7 cell models that Icarus reads, for every threshold voltage in use.

    We drop the timing part of every model (Icarus rejects some of its paths,
    and its gates only feed timing checks) and tie the delayed_* nets that the
    timing checks would drive to their pins. Flop outputs
    get 10 ps of delay, because in a zero-delay netlist a flop behind a clock
    gate or a clock buffer would otherwise see its neighbour's new value.
    """
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckFailed("FLOW_HOME is not set")
    source = Path(home) / "platforms" / "asap7" / "verilog" / "stdcell"
    target = BUILD / "cells" / "asap7_cells.v"
    inputs = [source / name for name in CELL_FILES]
    for path in inputs:
        if not path.is_file():
            raise CheckFailed(f"{path} is missing")
    if target.is_file() and target.stat().st_mtime > max(path.stat().st_mtime for path in inputs + [Path(__file__)]):
        return target

    primitives = {}
    modules = {}
    for path in inputs:
        text = re.sub(r"//\s*Timing\b.*?(?=\bendmodule\b)", "", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            body = match.group(0)
            pins = set(re.findall(r"\w+", " ".join(re.findall(r"\binput\s+([^;]*);", body))))
            body = re.sub(r"\bwire\s+([^;]*);", lambda wires: tie_delayed(wires.group(1), pins), body)
            if re.search(r"\baltos_dff", body):
                body = re.sub(r"\bbuf\s*\((Q|QN),", r"buf #0.01 (\1,", body)
            modules.setdefault(match.group(1), body)
    if not modules or "SDFHx1" not in modules or "ICGx1" not in modules:
        raise CheckFailed(f"cell models in {source} were not recognised")

    text = ["`timescale 1ns/1ps\n"] + [body + "\n\n" for body in primitives.values()]
    for name, body in modules.items():
        for tag in VT_TAGS:
            text.append(body.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{tag}", 1) + "\n\n")
    return replace(target, "".join(text))


def sram_models():
    """Four-state SRAM models with the macros' pins.

    They behave like the bench's models (a write returns the old word, and read
    data is unknown after a cycle without ce_in), but an unknown chip enable,
    write enable or address corrupts what it may have written, where the
    bench's models would skip the write and hide an unknown control.
    """
    target = BUILD / "cells" / "srams.v"
    if target.is_file() and target.stat().st_mtime > Path(__file__).stat().st_mtime:
        return target
    lines = []
    for name, words, bits in SRAMS:
        address_bits = (words - 1).bit_length()
        lines += [
            f"module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);",
            f"  output reg [{bits - 1}:0] rd_out;",
            f"  input [{address_bits - 1}:0] addr_in;",
            "  input we_in;",
            f"  input [{bits - 1}:0] wd_in;",
            "  input clk;",
            "  input ce_in;",
            f"  reg [{bits - 1}:0] mem [0:{words - 1}];",
            "  integer word;",
            "",
            "  always @(posedge clk) begin",
            "    if (ce_in !== 1'b0 && we_in !== 1'b0) begin",
            "      if (^addr_in === 1'bx)",
            f"        for (word = 0; word < {words}; word = word + 1) mem[word] <= {{{bits}{{1'bx}}}};",
            "      else if (ce_in === 1'b1 && we_in === 1'b1)",
            "        mem[addr_in] <= wd_in;",
            "      else",
            f"        mem[addr_in] <= {{{bits}{{1'bx}}}};",
            "    end",
            "    if (ce_in === 1'b1 && ^addr_in !== 1'bx)",
            "      rd_out <= mem[addr_in];",
            "    else",
            f"      rd_out <= {{{bits}{{1'bx}}}};",
            "  end",
            "",
            "endmodule",
            "",
        ]
    return replace(target, "`timescale 1ns/1ps\n" + "\n".join(lines))


def simulate(folder, sources, top, log, compile_timeout, run_timeout, plusargs=()):
    """Compile with Icarus and run; return the run's output lines and the two durations."""
    image = Path(folder) / f"{top}.vvp"
    image.unlink(missing_ok=True)
    compile_seconds = run(["iverilog", "-g2012", "-o", image, "-s", top] + list(sources),
                          Path(folder) / f"{top}.compile.log", compile_timeout)
    run_seconds = run(["vvp", "-n", image] + list(plusargs), log, run_timeout)
    return Path(log).read_text(errors="replace").splitlines(), compile_seconds, run_seconds


def verdict(name, passed, detail):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {detail}")
    return 0 if passed else 1


def main_guard(name, body):
    """Run a check; any tool failure, missing input or time-out is a FAIL."""
    try:
        code = body()
    except CheckFailed as error:
        code = verdict(name, False, str(error))
    except Exception as error:
        code = verdict(name, False, f"internal error: {type(error).__name__}: {error}")
    sys.exit(code)
