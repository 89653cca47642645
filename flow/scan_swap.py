"""Swap every DFFHQN for its scan twin SDFH, with the scan enable on scan_en."""
import re

import odb

from odbutil import Stage, fail

stage = Stage("floorplan")
block = stage.block

enable_port = block.findBTerm("scan_en")
if enable_port is None:
    fail("no scan_en port")
enable_net = enable_port.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, "scan_en")
    enable_port.connect(enable_net)

swapped = 0
kept = {}
for inst in list(block.getInsts()):
    master_name = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)", master_name)
    if not match:
        if inst.getMaster().isSequential() and not master_name.startswith("ICG") and not inst.getMaster().isBlock():
            kept[master_name] = kept.get(master_name, 0) + 1
        continue
    scan_master = stage.db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if scan_master is None:
        fail(f"no scan twin for {master_name}")

    # Both cells store D and drive it on QN, so the function and the name
    # stay. The scan input is left open until the chains are stitched.
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst.destroy(inst)
    scan = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(enable_net)
    swapped += 1

print(f"scan: {swapped} flops swapped to SDFH")
for name, count in sorted(kept.items()):
    print(f"scan: {count} {name} kept without scan")
stage.save("scan")
