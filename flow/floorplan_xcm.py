"""Bank placement, keep-outs and port pins of the top level."""
import re

import odb

from odbutil import Stage, bus_key, cut_rows, fail, place_pin

stage = Stage("floorplan_init")
block = stage.block
config = stage.config
core = block.getCoreArea()
die = block.getDieArea()

banks = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "xcm_bank":
        continue
    match = re.fullmatch(r"u_bank_([we])([0-3])", inst.getName())
    if not match:
        fail(f"bank instance {inst.getName()} is not u_bank_w0 to u_bank_e3")
    banks[match.group(1), int(match.group(2))] = inst
if len(banks) != 8:
    fail(f"expected 8 banks, found {len(banks)}")

master = banks["w", 0].getMaster()
width, height = master.getWidth(), master.getHeight()
channel = stage.dbu_of(float(config["CHANNEL"]))
band = stage.dbu_of(float(config["BAND_HEIGHT"]))
# A channel along the top of the band, under row 0, kept free of the spine's
# logic like the row channels (run 018)
band_channel = stage.dbu_of(float(config.get("BAND_CHANNEL", "0")))
halo = stage.dbu_of(float(config["MACRO_HALO"]))

# Bank pins are on the M4 and M6 tracks of the bank, so each bank sits on a
# multiple of both pitches (0.192 um) and keeps its pins on the top's tracks.
step = 1
for layer in ("M4", "M6"):
    pitch = stage.track_grid(layer)[1]
    a, b = step, pitch
    while b:
        a, b = b, a % b
    step = step * pitch // a
row_pitch = (height + channel) // step * step
first_row = -(-(core.yMin() + band + band_channel) // step) * step
east_x = core.xMin() + width + channel

keepouts = []
for (side, row), inst in sorted(banks.items()):
    y = first_row + row * row_pitch
    if side == "w":
        inst.setOrient("R0")
        inst.setLocation(core.xMin(), y)
    else:
        inst.setOrient("MY")
        inst.setLocation(east_x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{inst.getName()} does not fit in the core")
    keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    print(f"{inst.getName()} {inst.getOrient()} at ({stage.um(box.xMin()):.3f}, {stage.um(box.yMin()):.3f})")
print(f"band {stage.um(first_row - core.yMin()):.3f} um, channels {stage.um(row_pitch - height):.3f} um, "
      f"strip {stage.um(channel):.3f} um")

for box in keepouts:
    odb.dbBlockage_create(block, *box)
cut_rows(stage, keepouts)

# The strip and the row channels carry the crossbar wires, so the spine's
# logic is kept in the band. The blockages are soft: global placement keeps
# out, while repair may still put repeaters there.
west = banks["w", 0].getBBox()
east = banks["e", 0].getBBox()
strip = (west.xMax(), west.yMin(), east.xMin(), core.yMax())
odb.dbBlockage_create(block, *strip).setSoft()
if band_channel:
    odb.dbBlockage_create(block, core.xMin(), core.yMin() + band, core.xMax(), first_row).setSoft()
for row in range(3):
    low = banks["w", row].getBBox().yMax()
    high = banks["w", row + 1].getBBox().yMin()
    odb.dbBlockage_create(block, core.xMin(), low, core.xMax(), high).setSoft()

# Event, response and timeout ports at the centre of the south edge, the
# register port, resets and scan on the west edge, the clock at its south end.
south_groups = [r"tcp_ev_.*", r"tcp_rsp_.*", r"tmo_.*", r"rdma_rsp_.*", r"rdma_ev_.*"]
west_groups = [r"rst_n", r"reg_clk", r"reg_rst_n", r"reg_.*", r"scan_.*"]
groups = {pattern: [] for pattern in south_groups + west_groups}
clock = block.findBTerm("clk")
if clock is None:
    fail("no clk port")
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND") or name == "clk":
        continue
    for pattern in groups:
        if re.fullmatch(pattern, name):
            groups[pattern].append(bterm)
            break
    else:
        fail(f"port {name} belongs to no pin group")


def ordered(patterns):
    for pattern in patterns:
        yield from sorted(groups[pattern], key=lambda b: bus_key(b.getName()))


pitch = stage.dbu_of(0.192)
south_pins = list(ordered(south_groups))
vertical = config["PIN_LAYERS"].split()
start = (die.xMin() + die.xMax()) // 2 - len(south_pins) * pitch // 2
for number, bterm in enumerate(south_pins):
    place_pin(stage, bterm, vertical[number % len(vertical)], "south", start + number * pitch)

horizontal = config["WEST_PIN_LAYERS"].split()
position = place_pin(stage, clock, horizontal[0], "west", core.yMin() + stage.dbu_of(1.0))
for number, bterm in enumerate(ordered(west_groups)):
    position += pitch
    place_pin(stage, bterm, horizontal[number % len(horizontal)], "west", position)
if position > first_row:
    fail("west pins run past the band")
print(f"pins: {len(south_pins)} south from x {stage.um(start):.3f} um, "
      f"clock and {len(list(ordered(west_groups)))} west up to y {stage.um(position):.3f} um")

stage.save("floorplan_macros")
