"""Scan shift simulation through every chain of a placed level's netlist.

We write the netlist and the chain order from the placed database, then shift
random bits into every chain at once with scan_en and scan_mode high, and
expect each scan_out to return them after exactly as many clocks as its chain
has flops, inverted when the chain has an odd number of inverting stages. At
the top the banks' chains run through the bank's own placed netlist.
"""
import argparse
import random
import re
import time

from netlist_sim import BUILD, CheckFailed, cell_library, export, main_guard, simulate, sram_models, verdict

PATTERN_BITS = 64
PERIOD_NS = 10

# The first flop of a synchronizer, by its register name in xcm_sync and
# xcm_reset_sync
SYNC_FIRST_STAGE = re.compile(r"(^|/)(meta_reg|settled_reg.?.0.?.)$")

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["xcm_bank", "xcm"])
parser.add_argument("--db", help="database of the level instead of build/LEVEL/place.odb")
parser.add_argument("--bank-db", help="database of the bank instead of build/xcm_bank/place.odb")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
arguments = parser.parse_args()
NAME = f"scan-check {arguments.level}"


def ports(netlist, module):
    """Direction and width of every port of a module in a netlist."""
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if start is None:
        raise CheckFailed(f"no module {module} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    found = {}
    for direction, msb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*([^;]+);", body, re.M):
        for name in re.findall(r"[\w$]+", names):
            found[name] = (direction, int(msb) + 1 if msb else 1)
    return found


def chain_list(chains, banks):
    """Each chain's flops in shift order, with its inversions, from the traced databases."""
    result = {}
    for index, chain in chains["chains"].items():
        if "error" in chain:
            raise CheckFailed(f"chain {index}: {chain['error']}")
        flops = []
        inversions = chain["inversions"]
        for element in chain["elements"]:
            if isinstance(element, dict):
                if banks is None or str(element["chain"]) not in banks["chains"]:
                    raise CheckFailed(f"chain {index} runs through {element['block']} ({element['master']}), "
                                      "whose chains are unknown")
                inner = banks["chains"][str(element["chain"])]
                if "error" in inner:
                    raise CheckFailed(f"chain {index} through {element['block']}: {inner['error']}")
                flops += [f"{element['block']}/{name}" for name in inner["elements"]]
                inversions += inner["inversions"]
            else:
                flops.append(element)
        if chain["end"] != f"scan_out[{index}]":
            raise CheckFailed(f"chain scan_in[{index}] ends on {chain['end']}")
        result[int(index)] = (flops, inversions)
    return result


def harness(folder, module, port_map, count, cycles):
    """A testbench that shifts build/checks/LEVEL/scan_stimulus.hex and prints scan_out each cycle."""
    held = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "reg_rst_n": "1'b1"}
    connections = []
    for name, (direction, width) in sorted(port_map.items()):
        if name in ("clk", "reg_clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = held.get(name, f"{width}'b0")
            connections.append(f"    .{name}({value})")
    connections = ",\n".join(connections)
    clocks = "\n".join(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};"
                       for clock in ("clk", "reg_clk") if clock in port_map)
    text = f"""`timescale 1ns/1ps
module scan_tb;
  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;

  {module} dut (
{connections}
  );

{clocks}

  initial begin
    $readmemh("{folder}/scan_stimulus.hex", stimulus);
    scan_in = stimulus[0];
    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
    end
    $display("SCAN END");
    $finish;
  end
endmodule
"""
    path = folder / "scan_tb.v"
    path.write_text(text)
    return path


def check():
    started = time.time()
    level = arguments.level
    folder = BUILD / "scan" / level
    netlist, chains = export(level, folder, arguments.db)
    sources = [folder / "scan_tb.v", netlist]
    banks = None
    if level == "xcm":
        bank_netlist, banks = export("xcm_bank", folder / "xcm_bank", arguments.bank_db)
        sources.append(bank_netlist)
    sources += [sram_models(), cell_library()]
    order = chain_list(chains, banks)

    # Chain order from the databases
    problems = []
    port_map = ports(netlist, level)
    count = port_map.get("scan_in", ("input", 0))[1]
    if sorted(order) != list(range(count)) or port_map.get("scan_out", ("", 0))[1] != count:
        raise CheckFailed(f"chains {sorted(order)} do not match scan ports of width {count}")
    on_chains = [element for chain in chains["chains"].values() for element in chain["elements"]
                 if isinstance(element, str)]
    missing = sorted(set(chains["scan_flops"]) - set(on_chains))
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain (first {missing[0]})")
    if banks is not None:
        inside = [element for chain in banks["chains"].values() for element in chain.get("elements", [])]
        outside = sorted(set(banks["scan_flops"]) - set(inside))
        if outside:
            problems.append(f"{len(outside)} scan flops of the bank on no chain (first {outside[0]})")
    if len(on_chains) != len(set(on_chains)):
        problems.append("a scan flop is on two chains")
    for index, (flops, _) in sorted(order.items()):
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            problems.append(f"chain {index} ends on synchronizer first stage {flops[-1]}")
        if not flops:
            problems.append(f"chain {index} has no flops")

    # Random bits into every chain for the whole run, so that the functional
    # enables of the clock gates toggle too and only the test enable keeps them open.
    longest = max(len(flops) for flops, _ in order.values())
    cycles = longest + PATTERN_BITS + 2
    draw = random.Random(len(order))
    patterns = {index: [draw.getrandbits(1) for _ in range(cycles)] for index in order}
    with open(folder / "scan_stimulus.hex", "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[index][cycle] << index for index in order)
            handle.write(f"{word:x}\n")
    harness(folder, level, port_map, count, cycles)

    lines, compile_seconds, run_seconds = simulate(folder, sources, "scan_tb", folder / "scan_sim.log",
                                                   900, arguments.timeout)
    samples = {}
    for line in lines:
        match = re.fullmatch(r"SCAN (\d+) ([01xz]+)", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if "SCAN END" not in (line.strip() for line in lines) or sorted(samples) != list(range(1, cycles)):
        raise CheckFailed(f"simulation printed {len(samples)} of {cycles - 1} cycles, see {folder}/scan_sim.log")

    # After cycle k the last flop of a chain of length L holds stimulus bit k - L.
    report = []
    for index, (flops, inversions) in sorted(order.items()):
        length = len(flops)
        invert = (length + inversions) % 2
        trace = "".join(samples[cycle][index] for cycle in range(1, cycles))
        expected = "".join(str(bit ^ invert) for bit in patterns[index][:cycles - length])
        seen = trace[length - 1:]
        found = trace.find(expected[:PATTERN_BITS])
        report.append(f"chain {index}: {length} flops, {'inverted' if invert else 'not inverted'}, "
                      f"pattern seen after {found + 1 if found >= 0 else 'never'}")
        if seen == expected:
            continue
        first = next(position for position, (bit, want) in enumerate(zip(seen, expected)) if bit != want)
        if seen[first] in "xz":
            problems.append(f"chain {index}: scan_out unknown {first} cycles after the chain filled")
        elif found >= 0 and found + 1 != length:
            problems.append(f"chain {index}: pattern after {found + 1} shifts, expected {length}")
        elif found >= 0:
            problems.append(f"chain {index}: pattern arrives but is wrong {first} cycles later")
        else:
            inverse = "".join("1" if bit == "0" else "0" for bit in expected[:PATTERN_BITS])
            wrong = trace.find(inverse)
            problems.append(f"chain {index}: " + (f"pattern inverted after {wrong + 1} shifts" if wrong >= 0
                                                  else "pattern never seen, the chain does not shift"))

    with open(folder / "scan_report.txt", "w") as handle:
        handle.write("\n".join(report + problems) + "\n")
    for line in report:
        print(line)
    for line in problems:
        print("ERROR: " + line)
    total = sum(len(flops) for flops, _ in order.values())
    detail = (f"{len(order)} chains, {total} flops, longest {longest}, {cycles - 1} shift cycles, "
              f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, total {time.time() - started:.0f} s")
    if problems:
        detail = f"{len(problems)} problems, first: {problems[0]}; {detail}"
    return verdict(NAME, not problems, detail)


main_guard(NAME, check)
