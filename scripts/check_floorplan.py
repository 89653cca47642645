"""Hold a placed level and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# Targets of the plan (architecture, sections Floorplan and Clocks, resets, scan and clock gating)
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 60.0
PIN_CHANNEL_UM = 5.0
CLUSTER_HEIGHT_UM = 84.0
# gap between stacked SRAMs, at most the flow's setting rounded up to the next
# M4 track (0.048 um)
STACK_GAP_ROUNDING_UM = 0.048
HALO_UM = 1.0
CHANNEL_MAX_UM = 12.0
# the band and the channel under row 0 as the plan gives them after changes
# C1 and C3 of the design review table
BAND_UM = 45.0 + 12.0
TOP_LAYERS = {"xcm_bank": "M6", "xcm": "M7"}
SCAN_CHAINS = {"xcm_bank": {"clk": [0, 1]}, "xcm": {"clk": [16, 17], "reg_clk": [18]}}
SRAM_COLUMNS = [("fakeram7_256x32", "fakeram7_64x28"), ("fakeram_256x64",), ("fakeram_256x64",), ("fakeram_256x128",)]

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["xcm_bank", "xcm"])
parser.add_argument("--stage", default="place", choices=["gplace", "place"])
parser.add_argument("--db", help="database to check instead of the stage's")
parser.add_argument("--config", help="flow settings to check instead of the level's")
arguments = parser.parse_args()

level = arguments.level
database = arguments.db or f"build/{level}/{arguments.stage}.odb"
config_path = arguments.config or f"flow/config/{level}.mk"
results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


for path in (database, config_path, f"signoff/{level}.limits.toml"):
    if not os.path.isfile(path):
        print(f"FAIL inputs: {path} is missing")
        print("0 passed, 1 failed")
        sys.exit(1)

settings = {}
for line in open(config_path):
    match = re.match(r"\s*([A-Z_]+)\s*=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
with open(f"signoff/{level}.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# routing layers: flow settings against the locked limits
locked = limits.get("routing", {}).get("top_layer")
check("routing layer setting", settings.get("MAX_ROUTING_LAYER") == TOP_LAYERS[level] == locked,
      f"flow {settings.get('MAX_ROUTING_LAYER')}, plan {TOP_LAYERS[level]}, limits {locked}")
# signal pins up to the level's top routing layer, supply pins up to its
# supply layer (the top's bump mesh is on M9)
top_number = int(TOP_LAYERS[level][1:])
supply_layer = limits.get("routing", {}).get("top_supply_layer", TOP_LAYERS[level])
supply_number = int(supply_layer[1:])
high_pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
             for box in pin.getBoxes()
             if int(box.getTechLayer().getName()[1:]) >
             (supply_number if bterm.getSigType() in ("POWER", "GROUND") else top_number)]
check("pin layers", not high_pins,
      f"{len(high_pins)} above {TOP_LAYERS[level]} (signals) or {supply_layer} (supplies), first {high_pins[:2]}"
      if high_pins else "")
if level == "xcm_bank":
    high_straps = [f"{net.getName()} on {wire.getTechLayer().getName()}" for net in block.getNets() if net.isSpecial()
                   for swire in net.getSWires() for wire in swire.getWires()
                   if not wire.isVia() and int(wire.getTechLayer().getName()[1:]) > top_number]
    check("grid layers", not high_straps, ", ".join(high_straps[:3]))
    supply_layers = {box.getTechLayer().getName() for name in ("VDD", "VSS") for bterm in [block.findBTerm(name)]
                     if bterm for pin in bterm.getBPins() for box in pin.getBoxes()}
    check("supply pins on M6 straps", supply_layers == {"M6"}, f"layers {sorted(supply_layers)}")

# utilization of cells, taps and macros over the core
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu
utilization = 100.0 * area / (core.dx() * core.dy() / dbu / dbu)
if level == "xcm_bank":
    check("utilization setting", abs(float(settings.get("CORE_UTILIZATION", 0)) * 100 - UTILIZATION) < 1e-6,
          f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')}")
    if arguments.stage == "gplace":
        check("utilization at first placement", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"{utilization:.2f}% against {UTILIZATION}%")
    else:
        check("utilization after repair", UTILIZATION - UTILIZATION_TOLERANCE <= utilization <= PLACED_UTILIZATION_MAX,
              f"{utilization:.2f}%")
else:
    print(f"INFO utilization {utilization:.2f}%")

# every instance placed inside the core
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
check("all placed", not unplaced, f"{len(unplaced)} unplaced, first {unplaced[:1]}")


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


if level == "xcm_bank":
    # SRAM cluster: four columns on the outer (west) edge, wheels outermost and
    # the tag SRAM nearest the logic, flush south, every SRAM mirrored
    wrong = [inst.getName() for inst in macros if inst.getOrient() != "MY"]
    check("SRAM orientation MY", len(macros) == 7 and not wrong, f"{len(macros)} SRAMs, not MY: {wrong}")
    columns = {}
    for inst in macros:
        columns.setdefault(inst.getBBox().xMax(), []).append(inst)
    order = sorted(columns)
    names = [tuple(sorted({inst.getMaster().getName() for inst in columns[x]})) for x in order]
    expected = [tuple(sorted(column)) for column in SRAM_COLUMNS]
    check("SRAM columns", names == expected, f"{names}")
    west = min(inst.getBBox().xMin() for inst in macros)
    south = min(inst.getBBox().yMin() for inst in macros)
    top = max(inst.getBBox().yMax() for inst in macros)
    check("cluster on the west core edge", 0 <= west - core.xMin() < 0.06 * dbu, f"{um(west - core.xMin()):.3f} um in")
    check("cluster flush south", 0 <= south - core.yMin() < 0.05 * dbu, f"{um(south - core.yMin()):.3f} um up")
    # The SRAMs of the tallest column fill the plan's 84 um; the gaps between
    # stacked SRAMs come on top and may not exceed the flow's setting.
    stack_gaps = []
    tallest = 0
    for x in order:
        stack = sorted(columns[x], key=lambda inst: inst.getBBox().yMin())
        column_gaps = [upper.getBBox().yMin() - lower.getBBox().yMax() for lower, upper in zip(stack, stack[1:])]
        stack_gaps.extend(column_gaps)
        if stack[-1].getBBox().yMax() - south > tallest:
            tallest = stack[-1].getBBox().yMax() - south
            tallest_gaps = sum(column_gaps)
    allowed = float(settings.get("MACRO_STACK_GAP", 0)) + STACK_GAP_ROUNDING_UM
    check("SRAM stack gaps", all(0 <= gap <= allowed * dbu for gap in stack_gaps),
          " ".join(f"{um(gap):.3f}" for gap in stack_gaps) + f" um, at most {allowed:.3f}")
    check("cluster height", abs(um(top - south - tallest_gaps) - CLUSTER_HEIGHT_UM) < 0.01,
          f"{um(top - south):.3f} um with {um(tallest_gaps):.3f} um of stack gaps")
    gaps = []
    for left, right in zip(order, order[1:]):
        gaps.append(min(inst.getBBox().xMin() for inst in columns[right]) - left)
    check("pin channels", gaps and min(gaps) >= PIN_CHANNEL_UM * dbu, " ".join(f"{um(gap):.3f}" for gap in gaps))
    east = max(order)
    halo = HALO_UM * dbu
    keepout = (west, south, east + halo, top + halo)
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *keepout)]
    check("no rows in cluster, channels and halo", not rows, f"{len(rows)} rows, first {rows[:2]}")
    if arguments.stage == "place":
        intruders = [inst.getName() for inst in cells if overlaps(inst.getBBox(), *keepout)]
        check("cluster, channels and halo free of cells", not intruders, f"{len(intruders)} cells, first {intruders[:2]}")

    # pins: all on the spine-facing (east) edge, lanes and answers south, clock at mid-height
    middle = (die.yMin() + die.yMax()) / 2
    misplaced = []
    south_breach = []
    clock_y = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            if box.xMax() != die.xMax() or pin.getBoxes()[0].getTechLayer().getDirection() != "HORIZONTAL":
                misplaced.append(bterm.getName())
            centre = (box.yMin() + box.yMax()) / 2
            if re.match(r"(lane_|ans_)", bterm.getName()) and centre >= middle:
                south_breach.append(bterm.getName())
            if bterm.getName() == "clk":
                clock_y = centre
    check("pins on the east edge", not misplaced, f"{len(misplaced)} elsewhere, first {misplaced[:2]}")
    check("lane and answer pins south", not south_breach, f"{len(south_breach)} north of mid-height")
    check("clock pin at mid-height", clock_y is not None and abs(clock_y - middle) <= 2 * dbu,
          f"{um(clock_y - middle):.3f} um off" if clock_y is not None else "no clk pin")
else:
    # banks: west column R0, east column MY, rows south to north with channels
    # of at most 12 um, the strip between the columns, the band below row 0
    banks = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "xcm_bank"}
    check("eight banks", sorted(banks) == sorted(f"u_bank_{side}{row}" for side in "we" for row in range(4)),
          f"{sorted(banks)}")
    if len(banks) == 8:
        wrong = [name for name, inst in banks.items() if inst.getOrient() != ("R0" if name[7] == "w" else "MY")]
        check("bank orientation", not wrong, f"wrong: {wrong}")
        strip = banks["u_bank_e0"].getBBox().xMin() - banks["u_bank_w0"].getBBox().xMax()
        check("spine strip", 0 < strip <= CHANNEL_MAX_UM * dbu, f"{um(strip):.3f} um")
        channels = [banks[f"u_bank_{side}{row + 1}"].getBBox().yMin() - banks[f"u_bank_{side}{row}"].getBBox().yMax()
                    for side in "we" for row in range(3)]
        check("row channels", all(0 < gap <= CHANNEL_MAX_UM * dbu for gap in channels),
              " ".join(f"{um(gap):.3f}" for gap in channels))
        band = banks["u_bank_w0"].getBBox().yMin() - core.yMin()
        check("south band", abs(um(band) - BAND_UM) < 1.0, f"{um(band):.3f} um")
        outlines = [bank.getBBox() for bank in banks.values()]
        outlines = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in outlines]
        intruders = [inst.getName() for inst in cells for outline in outlines if overlaps(inst.getBBox(), *outline)]
        check("banks free of cells", not intruders, f"{len(intruders)} cells")

    centre_x = (die.xMin() + die.xMax()) / 2
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            if re.match(r"(tcp_|rdma_|tmo_)", name):
                ok = box.yMin() == die.yMin() and abs((box.xMin() + box.xMax()) / 2 - centre_x) < die.dx() / 6
            elif name == "clk":
                ok = box.xMin() == die.xMin() and box.yMax() < 10 * dbu or box.yMin() == die.yMin() and box.xMax() < 10 * dbu
            elif name.startswith("reg_"):
                ok = box.xMin() == die.xMin()
            else:
                ok = True
            if not ok:
                misplaced.append(name)
    check("port sides", not misplaced, f"{len(misplaced)} misplaced, first {misplaced[:3]}")

# scan: every flop a scan flop on scan_en, chained per clock from scan_in to scan_out
enable = block.findBTerm("scan_en")
enable_net = enable.getNet() if enable else None
flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
plain = [inst.getName() for inst in cells if re.match(r"DFFHQ", inst.getMaster().getName())]
check("no flop without scan", not plain, f"{len(plain)} DFFHQ*, first {plain[:2]}")


def buffered_source(net):
    """The net ahead of any buffers that drive this one."""
    for _ in range(256):
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"BUF", drivers[0].getInst().getMaster().getName()):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


off_enable = [inst.getName() for inst in flops if inst.findITerm("SE").getNet() is None
              or buffered_source(inst.findITerm("SE").getNet()) != enable_net]
check("scan enable", enable_net is not None and not off_enable, f"{len(off_enable)} flops off scan_en")

chain_settings = {}
for entry in settings.get("SCAN_CHAINS", "").split():
    clock, index = entry.split(":")
    chain_settings.setdefault(clock, []).append(int(index))
check("chain settings", chain_settings == SCAN_CHAINS[level], f"{chain_settings}")



def buffered_loads(net):
    """Input pins and ports on a net and behind any buffers that it drives."""
    pins, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ports.extend(current.getBTerms())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if re.match(r"BUF", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            else:
                pins.append(term)
    return pins, ports


seen = set()
lengths = []
for clock, indices in SCAN_CHAINS[level].items():
    for index in indices:
        port_in, port_out = block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")
        net = port_in.getNet() if port_in else None
        count = 0
        closed = False
        while net is not None and count <= len(flops):
            pins, ports = buffered_loads(net)
            if port_out is not None and port_out in ports and count > 0:
                closed = True
                break
            following = [term.getInst() for term in pins if term.getMTerm().getName() == "SI"
                         and term.getInst().getMaster().getName().startswith("SDFH")]
            if len(following) != 1 or following[0].getName() in seen:
                break
            seen.add(following[0].getName())
            count += 1
            net = following[0].findITerm("QN").getNet()
        lengths.append(count)
        check(f"chain {index} on {clock}", closed, f"{count} flops" + ("" if closed else ", open"))
missing = len(flops) - len(seen)
check("every scan flop on a chain", missing == 0, f"{missing} of {len(flops)} off the chains")
if level == "xcm_bank" and len(lengths) == 2:
    check("bank chains balanced", abs(lengths[0] - lengths[1]) <= 1, f"{lengths}")

passed = sum(results)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
