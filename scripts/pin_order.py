"""Pin order of the bank partition and the top along their edges, from the routed databases."""
import argparse
import os
import sys

import odb

SUPPLY = ("POWER", "GROUND")
EDGE_ORDER = ("south", "west", "north", "east")


def fail(message):
    print(f"pin_order: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_block(path, name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        fail(f"{path} holds no design")
    block = database.getChip().getBlock()
    if block.getName() != name:
        fail(f"{path} holds {block.getName()}, not {name}")
    return database, block


def rect(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def edges_touched(box, outline):
    x0, y0, x1, y1 = outline
    touched = []
    if box[0] == x0:
        touched.append("west")
    if box[2] == x1:
        touched.append("east")
    if box[1] == y0:
        touched.append("south")
    if box[3] == y1:
        touched.append("north")
    return touched


def pin_record(name, direction, shapes, outline, where):
    """Edge, layer and centre (in doubled dbu from the outline's south-west corner) of a pin."""
    if not shapes:
        fail(f"{where}: pin {name} has no shape")
    on_edge = []
    for layer, box in shapes:
        touched = edges_touched(box, outline)
        if len(touched) > 1:
            fail(f"{where}: pin {name} sits in a corner ({' and '.join(touched)} edges)")
        if touched:
            on_edge.append((touched[0], layer, box))
    if not on_edge:
        fail(f"{where}: pin {name} has no shape on the outline's edge")
    if len({(edge, layer) for edge, layer, _ in on_edge}) > 1:
        fail(f"{where}: pin {name} has shapes on several edges or layers")
    edge, layer, _ = on_edge[0]
    x0 = min(box[0] for _, _, box in on_edge)
    y0 = min(box[1] for _, _, box in on_edge)
    x1 = max(box[2] for _, _, box in on_edge)
    y1 = max(box[3] for _, _, box in on_edge)
    return {
        "name": name,
        "direction": direction.lower(),
        "edge": edge,
        "layer": layer,
        "x": x0 + x1 - 2 * outline[0],
        "y": y0 + y1 - 2 * outline[1],
    }


def along_edge(record):
    position = record["x"] if record["edge"] in ("south", "north") else record["y"]
    return EDGE_ORDER.index(record["edge"]), position, record["name"]


def supply_layers(terms, shapes_of):
    layers = set()
    names = []
    for term in terms:
        if term.getSigType() in SUPPLY:
            names.append(term.getName())
            layers.update(layer for layer, _ in shapes_of(term))
    return sorted(names), sorted(layers)


def bterm_shapes(bterm):
    return [(box.getTechLayer().getName(), rect(box)) for pin in bterm.getBPins() for box in pin.getBoxes()]


def block_pins(block, where):
    outline = rect(block.getDieArea())
    records = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        records[bterm.getName()] = pin_record(bterm.getName(), bterm.getIoType(), bterm_shapes(bterm), outline, where)
    return records


def instance_pins(inst, where):
    outline = rect(inst.getBBox())
    records = {}
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in SUPPLY:
            continue
        shapes = [(layer.getName(), rect(box)) for layer, box in iterm.getGeometries()]
        records[mterm.getName()] = pin_record(mterm.getName(), mterm.getIoType(), shapes, outline, where)
    return records


def first_difference(reference, other):
    if set(reference) != set(other):
        missing = sorted(set(reference) ^ set(other))
        return f"pins {', '.join(missing[:4])} are not in both"
    for name in sorted(reference):
        if reference[name] != other[name]:
            return f"pin {name} differs"
    return None


def bank_columns(top, bank_master, bank_records):
    """Pins of the bank in each orientation, as placed in the top; every copy must agree."""
    die = top.getDieArea()
    centre = die.xMin() + die.xMax()
    columns = {}
    for inst in sorted(top.getInsts(), key=lambda inst: inst.getName()):
        if inst.getMaster().getName() != bank_master:
            continue
        where = f"top, {inst.getName()}"
        box = inst.getBBox()
        facing = "east" if box.xMin() + box.xMax() < centre else "west"
        records = instance_pins(inst, where)
        for record in records.values():
            if record["edge"] != facing:
                fail(f"{where}: pin {record['name']} is on the {record['edge']} edge, not the spine-facing {facing} edge")
        orient = inst.getOrient()
        if orient not in columns:
            columns[orient] = {"instances": [], "facing": facing, "records": records}
        column = columns[orient]
        if column["facing"] != facing:
            fail(f"{where}: {orient} copies face the spine on both sides")
        difference = first_difference(column["records"], records)
        if difference:
            fail(f"{where}: {difference} from {column['instances'][0]}")
        column["instances"].append(inst.getName())
    if set(columns) != {"R0", "MY"}:
        fail(f"top: bank copies in orientations {sorted(columns)}, expected R0 and MY")
    difference = first_difference(bank_records, columns["R0"]["records"])
    if difference:
        fail(f"bank database and its R0 copies in the top disagree: {difference}")
    return columns


def microns(doubled, dbu):
    return f"{doubled / 2 / dbu:.3f}"


def write(path, header, rows, columns):
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    numeric = {0, len(columns) - 2, len(columns) - 1}

    def line(cells):
        return "  ".join(str(cell).rjust(widths[index]) if index in numeric else str(cell).ljust(widths[index])
                         for index, cell in enumerate(cells)).rstrip()

    lines = list(header)
    lines.append("# " + line(columns))
    lines += ["  " + line(row) for row in rows]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(rows)} pins written to {path}")


def span(names):
    return f"{names[0]} to {names[-1]}" if len(names) > 1 else names[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="routed database of xcm")
    parser.add_argument("--bank", required=True, help="routed database of xcm_bank")
    parser.add_argument("--output", required=True, help="folder for the pin order files")
    parser.add_argument("--run", help="run that built the databases, named in each file's first line")
    arguments = parser.parse_args()

    # The blocks are views into their databases, so both databases stay referenced to the end.
    top_database, top = read_block(arguments.top, "xcm")
    bank_database, bank = read_block(arguments.bank, "xcm_bank")
    dbu = top.getDbUnitsPerMicron()
    if bank.getDbUnitsPerMicron() != dbu:
        fail("the two databases have different database units")

    # bank pins, from its own database and from its copies in the top
    bank_records = block_pins(bank, "bank")
    if not bank_records:
        fail("bank: no signal pins")
    columns = bank_columns(top, bank.getName(), bank_records)
    bank_supplies, bank_supply_layers = supply_layers(bank.getBTerms(), bterm_shapes)

    # top ports
    top_records = block_pins(top, "top")
    if not top_records:
        fail("top: no signal ports")
    top_supplies, top_supply_layers = supply_layers(top.getBTerms(), bterm_shapes)

    # files
    if arguments.run:
        source = f"the routed databases of {arguments.run} (xcm and xcm_bank final.odb)"
    else:
        source = f"{arguments.top} and {arguments.bank}"
    generated = f"# Generated by scripts/pin_order.py from {source}; do not edit."
    os.makedirs(arguments.output, exist_ok=True)
    width = top.getDieArea().dx() / dbu
    height = top.getDieArea().dy() / dbu
    bank_box = bank.getDieArea()
    for orient, side in (("R0", "west"), ("MY", "east")):
        column = columns[orient]
        records = sorted(column["records"].values(), key=along_edge)
        rows = [(index + 1, record["name"], record["direction"], record["layer"],
                 microns(record["x"], dbu), microns(record["y"], dbu)) for index, record in enumerate(records)]
        header = [
            generated,
            f"# xcm_bank placed {orient} in the {side} column ({span(column['instances'])}), "
            f"{bank_box.dx() / dbu:.3f} x {bank_box.dy() / dbu:.3f} um.",
            f"# Signal pins on the {column['facing']} edge, which faces the spine, from south to north.",
            "# x and y (um) run from the placed bank's south-west corner to the centre of the pin shape.",
            f"# Supply pins {' and '.join(bank_supplies)} are the {' and '.join(bank_supply_layers)} straps "
            "and are not listed.",
        ]
        write(os.path.join(arguments.output, f"xcm_bank_{orient}.txt"), header, rows,
              ("order", "pin", "direction", "layer", "x", "y"))

    records = sorted(top_records.values(), key=along_edge)
    rows = [(index + 1, record["edge"], record["name"], record["direction"], record["layer"],
             microns(record["x"], dbu), microns(record["y"], dbu)) for index, record in enumerate(records)]
    edges = [edge for edge in EDGE_ORDER if any(record["edge"] == edge for record in records)]
    header = [
        generated,
        f"# xcm, die {width:.3f} x {height:.3f} um. Ports on the {' and '.join(edges)} edges, "
        "south from west to east and west from south to north.",
        "# x and y (um) run from the die's south-west corner to the centre of the pin shape.",
        f"# Supply pins {' and '.join(top_supplies)} are the {' and '.join(top_supply_layers)} straps "
        "and are not listed.",
    ]
    write(os.path.join(arguments.output, "xcm.txt"), header, rows,
          ("order", "edge", "pin", "direction", "layer", "x", "y"))


if __name__ == "__main__":
    main()
