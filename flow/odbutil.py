"""Loading, saving and geometry helpers for the OpenDB scripts of the flow."""
import os
import re
import sys

import odb
from openroad import Design, Tech

LEVEL_DIR = os.environ["LEVEL_DIR"]


def read_config():
    settings = {}
    with open(os.environ["LEVEL_CONFIG"]) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Z_]+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Stage:
    """One database of the level, opened from a stage's file."""

    def __init__(self, name):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(os.path.join(LEVEL_DIR, name + ".odb"))
        self.db = self.design.getDb()
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.config = read_config()

    def save(self, name):
        self.design.writeDb(os.path.join(LEVEL_DIR, name + ".odb"))

    def um(self, value):
        return value / self.dbu

    def dbu_of(self, microns):
        return int(round(microns * self.dbu))

    def layer(self, name):
        layer = self.db.getTech().findLayer(name)
        if layer is None:
            fail(f"no layer {name}")
        return layer

    def track_grid(self, layer_name):
        """Offset and pitch in dbu of the tracks across a layer's direction."""
        layer = self.layer(layer_name)
        grid = self.block.findTrackGrid(layer)
        if grid is None:
            fail(f"no tracks on {layer_name}")
        if layer.getDirection() == "HORIZONTAL":
            origin, count, step = grid.getGridPatternY(0)
        else:
            origin, count, step = grid.getGridPatternX(0)
        return origin, step

    def snap_to_track(self, layer_name, position):
        origin, step = self.track_grid(layer_name)
        return origin + round((position - origin) / step) * step


def fail(message):
    print("ERROR: " + message, file=sys.stderr)
    sys.exit(1)


def bus_key(name):
    """Sort key of a port: its bus name, then its bit index."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def place_pin(stage, bterm, layer_name, side, position, length=0.2):
    """A pin of minimum width on the die edge, centred on a track at position (dbu)."""
    layer = stage.layer(layer_name)
    die = stage.block.getDieArea()
    half = layer.getWidth() // 2
    depth = stage.dbu_of(length)
    centre = stage.snap_to_track(layer_name, position)
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(bterm)
    if side == "east":
        box = (die.xMax() - depth, centre - half, die.xMax(), centre + half)
    elif side == "west":
        box = (die.xMin(), centre - half, die.xMin() + depth, centre + half)
    elif side == "south":
        box = (centre - half, die.yMin(), centre + half, die.yMin() + depth)
    else:
        box = (centre - half, die.yMax() - depth, centre + half, die.yMax())
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
    return centre


def cut_rows(stage, keepouts, min_width=2.0):
    """Remove row sites under the keep-out rectangles (dbu), keeping pieces of min_width um or more."""
    minimum = stage.dbu_of(min_width)
    for row in list(stage.block.getRows()):
        box = row.getBBox()
        pieces = [(box.xMin(), box.xMax())]
        for x1, y1, x2, y2 in keepouts:
            if y1 >= box.yMax() or y2 <= box.yMin():
                continue
            kept = []
            for start, end in pieces:
                if x2 <= start or x1 >= end:
                    kept.append((start, end))
                    continue
                if x1 > start:
                    kept.append((start, x1))
                if x2 < end:
                    kept.append((x2, end))
            pieces = kept
        if pieces == [(box.xMin(), box.xMax())]:
            continue
        site = row.getSite()
        width = site.getWidth()
        name, orient, y = row.getName(), row.getOrient(), box.yMin()
        origin_x = box.xMin()
        odb.dbRow.destroy(row)
        for index, (start, end) in enumerate(pieces):
            first = origin_x + -(-(start - origin_x) // width) * width
            sites = (end - first) // width
            if sites * width < minimum:
                continue
            odb.dbRow_create(stage.block, f"{name}_{index}", site, first, y, orient, "HORIZONTAL", sites, width)
