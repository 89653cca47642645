"""Write a placed level's netlist for simulation and trace its scan chains in the database."""
import argparse
import json
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("netlist")
parser.add_argument("chains")
arguments = parser.parse_args(sys.argv[1:])

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    print(f"ERROR: {arguments.database} holds no block")
    sys.exit(1)

# Netlist without taps and fillers, which have no model
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {{{arguments.netlist}}}")

REPEATER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_PIN = re.compile(r"scan_in\[(\d+)\]$")
errors = []


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def scan_loads(net, inversions=0, depth=0):
    """Scan endpoints fed by a net, through buffers and inverters."""
    found = []
    if depth > 32:
        errors.append(f"net {net.getName()}: repeater tree deeper than 32")
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(("port", bterm.getName(), inversions))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster()
        if master.isBlock():
            match = SCAN_PIN.match(pin)
            if match:
                found.append(("block", inst, int(match.group(1)), inversions))
        elif is_scan_flop(inst) and pin == "SI":
            found.append(("flop", inst, inversions))
        elif REPEATER.match(master.getName()):
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                step = 1 if INVERTER.match(master.getName()) else 0
                found.extend(scan_loads(output.getNet(), inversions + step, depth + 1))
    return found


def trace(index):
    """Walk chain index from its scan_in port to a scan_out port."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return {"error": f"scan_in[{index}] is missing or unconnected"}
    elements = []
    flops = 0
    inversions = 0
    seen = set()
    net = port.getNet()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            names = ", ".join(str(load[1]) if load[0] == "port" else load[1].getName() for load in loads)
            return {"error": f"net {net.getName()} after {flops} flops feeds {len(loads)} scan inputs ({names})",
                    "elements": elements}
        load = loads[0]
        inversions += load[-1]
        if load[0] == "port":
            return {"elements": elements, "flops": flops, "inversions": inversions, "end": load[1]}
        inst = load[1]
        if inst.getName() in seen:
            return {"error": f"chain loops at {inst.getName()}", "elements": elements}
        seen.add(inst.getName())
        if load[0] == "block":
            chain = load[2]
            elements.append({"block": inst.getName(), "master": inst.getMaster().getName(), "chain": chain})
            out_term = inst.findITerm(f"scan_out[{chain}]")
        else:
            elements.append(inst.getName())
            flops += 1
            out_term = inst.findITerm("QN")
        if out_term is None or out_term.getNet() is None:
            return {"error": f"{inst.getName()} has no scan output net", "elements": elements}
        net = out_term.getNet()


indices = sorted(int(SCAN_PIN.match(bterm.getName()).group(1))
                 for bterm in block.getBTerms() if SCAN_PIN.match(bterm.getName()))
chains = {str(index): trace(index) for index in indices}
scan_flops = sorted(inst.getName() for inst in block.getInsts() if is_scan_flop(inst))
with open(arguments.chains, "w") as handle:
    json.dump({"design": block.getName(), "chains": chains, "scan_flops": scan_flops, "errors": errors},
              handle, indent=1)
print(f"{block.getName()}: {len(block.getInsts())} instances, {len(scan_flops)} scan flops, {len(indices)} chains")
