"""Stitch the scan flops into chains by placed location, one set of chains per clock."""
import re

import odb

from odbutil import Stage, fail

stage = Stage("gplace_raw")
block = stage.block
config = stage.config

BUFFERS = re.compile(r"(BUF|INV|ICG|CKINV|HB)")


def clock_root(inst):
    """The port that clocks a flop, traced back through buffers and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        upstream = driver.getInst()
        if not BUFFERS.match(upstream.getMaster().getName()):
            return None
        iterm = upstream.findITerm("CLK") or upstream.findITerm("A")
        if iterm is None:
            return None
    return None


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{name}_net")
        bterm.connect(net)
    return bterm, net


def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan_qn")
        iterm.connect(net)
    return net


# Synthesis drives each scan output from a tie cell through a buffer. The
# chain's last flop takes the tie's place at that buffer, so that the port
# keeps a buffer of its own where the flop's output also feeds logic.
def port_buffer(bterm):
    net = bterm.getNet()
    drivers = [] if net is None else [term for term in net.getITerms() if term.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
        fail(f"port {bterm.getName()} is not driven by a buffer alone")
    buffer = drivers[0].getInst()
    tie_net = buffer.findITerm("A").getNet()
    buffer.findITerm("A").disconnect()
    if tie_net is not None and not any(term.isInputSignal() for term in tie_net.getITerms()):
        for term in list(tie_net.getITerms()):
            if term.getInst().getMaster().getName().startswith("TIE"):
                odb.dbInst.destroy(term.getInst())
        odb.dbNet.destroy(tie_net)
    return buffer


# Scan flops by clock
by_clock = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        root = clock_root(inst)
        if root is None:
            fail(f"scan flop {inst.getName()} has no clock port behind buffers and gates")
        by_clock.setdefault(root, []).append(inst)

chains = {}
for entry in config["SCAN_CHAINS"].split():
    clock, index = entry.split(":")
    chains.setdefault(clock, []).append(int(index))
for clock in by_clock:
    if clock not in chains:
        fail(f"{len(by_clock[clock])} scan flops on {clock}, which has no chain")

band = stage.dbu_of(5.0)
avoid_last = re.compile(config.get("SCAN_NOT_LAST", "") or r"(?!)")


# Each chain takes a run of a snake order over 5 um bands, so neighbours in a
# chain are neighbours on silicon.
def snake(inst):
    x, y = inst.getLocation()
    row = y // band
    return (row, x if row % 2 == 0 else -x)


for clock, indices in chains.items():
    flops = sorted(by_clock.get(clock, []), key=snake)
    if len(flops) < len(indices):
        fail(f"{clock} has {len(flops)} scan flops for {len(indices)} chains")
    size = -(-len(flops) // len(indices))
    for number, index in enumerate(indices):
        chain = flops[number * size:(number + 1) * size]
        # A chain must not end on the first stage of a synchronizer.
        if avoid_last.search(chain[-1].getName()):
            for position in range(len(chain) - 2, -1, -1):
                if not avoid_last.search(chain[position].getName()):
                    chain.append(chain.pop(position))
                    break
        _, previous = port_net(f"scan_in[{index}]")
        for inst in chain:
            inst.findITerm("SI").connect(previous)
            previous = output_net(inst)

        out_port = block.findBTerm(f"scan_out[{index}]")
        if out_port is None:
            fail(f"no port scan_out[{index}]")
        port_buffer(out_port).findITerm("A").connect(previous)
        print(f"scan: chain {index} on {clock}: {len(chain)} flops, "
              f"{chain[0].getName()} to {chain[-1].getName()}")

stage.save("gplace_stitched")
