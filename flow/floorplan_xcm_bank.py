"""SRAM cluster, keep-outs and spine-facing pins of the bank partition."""
import re

import odb

from odbutil import Stage, bus_key, cut_rows, fail, place_pin

stage = Stage("floorplan_init")
block = stage.block
config = stage.config
core = block.getCoreArea()
die = block.getDieArea()

# SRAMs by master
srams = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        srams.setdefault(inst.getMaster().getName(), []).append(inst)
for name in srams:
    srams[name].sort(key=lambda inst: inst.getName())


def take(master, count):
    found = srams.get(master, [])
    if len(found) != count:
        fail(f"expected {count} {master}, found {len(found)}")
    return found


# Columns from the outer (west) edge towards the logic: wheels, two of
# context ways, then the tag SRAM. Each column is a stack from the south edge.
fine_wheel = take("fakeram7_256x32", 1)
coarse_wheel = take("fakeram7_64x28", 1)
context = take("fakeram_256x64", 4)
tag = take("fakeram_256x128", 1)
columns = [fine_wheel + coarse_wheel, context[0:2], context[2:4], tag]

channel = stage.dbu_of(float(config["MACRO_CHANNEL"]))
halo = stage.dbu_of(float(config["MACRO_HALO"]))
stack_gap = stage.dbu_of(float(config["MACRO_STACK_GAP"]))
site_width = block.getRows()[0].getSite().getWidth()

# The SRAM pins sit 12 nm off the M4 tracks unless the cluster's south edge
# is on a multiple of the track pitch, at most one track above the core edge.
m4_pitch = stage.track_grid("M4")[1]
south = -(-core.yMin() // m4_pitch) * m4_pitch
# Stacked SRAMs keep a gap of whole M4 pitches, so that the wires to the pins
# at a lower SRAM's north corner keep their spacing to the SRAM above.
stack_gap = -(-stack_gap // m4_pitch) * m4_pitch

x = core.xMin()
cluster_top = south
for column in columns:
    width = max(inst.getMaster().getWidth() for inst in column)
    width = -(-width // site_width) * site_width
    y = south
    for inst in column:
        master = inst.getMaster()
        # Mirror so the pins, all on the master's west edge, face the logic,
        # and right-align every SRAM to the column's east edge.
        inst.setOrient("MY")
        inst.setLocation(x + width - master.getWidth(), y)
        inst.setPlacementStatus("FIRM")
        y += master.getHeight() + stack_gap
    y -= stack_gap
    cluster_top = max(cluster_top, y)
    print(f"column at x {stage.um(x):.3f}: {', '.join(i.getName() for i in column)}, "
          f"{stage.um(width):.3f} x {stage.um(y - south):.3f} um")
    x += width + channel
cluster_right = x - channel

if cluster_top > core.yMax():
    fail("SRAM cluster is taller than the core")

# One keep-out over the cluster, its pin channels and its halo
keepout = (core.xMin(), core.yMin(), cluster_right + halo, cluster_top + halo)
odb.dbBlockage_create(block, *keepout)
cut_rows(stage, [keepout])
print(f"cluster keep-out {stage.um(keepout[2] - keepout[0]):.3f} x {stage.um(keepout[3] - keepout[1]):.3f} um")

# Pins, all on the spine-facing (east) edge. Lanes and answers take the
# south part, the clock sits at mid-height, the rest stand above it.
# MY keeps every pin's height, so both columns see this order.
south_groups = [r"ans_.*", r"credit", r"lane_a_.*", r"lane_b_.*", r"cmt_.*"]
north_groups = [r"tick", r"tick_hold", r"live_.*", r"other_.*", r"exp_.*", r"ready", r"rst_n", r"scan_.*"]
groups = {pattern: [] for pattern in south_groups + north_groups}
clock = None
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if name == "clk":
        clock = bterm
        continue
    for pattern in groups:
        if re.fullmatch(pattern, name):
            groups[pattern].append(bterm)
            break
    else:
        fail(f"port {name} belongs to no pin group")
if clock is None:
    fail("no clk port")

layers = config["PIN_LAYERS"].split()
pitch = stage.dbu_of(0.144)
middle = (die.yMin() + die.yMax()) // 2


def place_run(patterns, start):
    position = start
    count = 0
    for pattern in patterns:
        for bterm in sorted(groups[pattern], key=lambda b: bus_key(b.getName())):
            place_pin(stage, bterm, layers[count % len(layers)], "east", position)
            position += pitch
            count += 1
    return position, count


south_end, south_count = place_run(south_groups, core.yMin() + stage.dbu_of(1.0))
if south_end > middle - stage.dbu_of(1.0):
    fail("south pins run past the clock pin")
place_pin(stage, clock, layers[-1], "east", middle)
north_end, north_count = place_run(north_groups, middle + stage.dbu_of(1.0))
if north_end > core.yMax():
    fail("north pins run past the core")
print(f"pins: {south_count} south up to {stage.um(south_end):.3f} um, clock at {stage.um(middle):.3f} um, "
      f"{north_count} north up to {stage.um(north_end):.3f} um")

stage.save("floorplan_macros")
