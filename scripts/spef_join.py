"""Flat SPEF of the top with every bank instance, each net across a bank's edge joined at the bank's pin."""
import argparse
import json
import os
import sys
import time
from pathlib import Path

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SHARED_KEYS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT",
               "*L_UNIT")
CONN_ATTRIBUTES = {"*C": 2, "*L": 1, "*S": 2, "*D": 1}

# Placeholders in the bank's text, filled in for each instance
INDEX_MARK = "\x01"
JUNCTION_MARK = "\x02"
PATH_MARK = "\x03"


class JoinFailed(Exception):
    pass


class Reader:
    """Lines of a SPEF file without blank lines and comments, with the line number for messages."""

    def __init__(self, path):
        self.path = Path(path)
        self.handle = open(self.path, encoding="ascii", errors="strict")
        self.number = 0
        self.held = None

    def next(self):
        if self.held is not None:
            line, self.held = self.held, None
            return line
        for raw in self.handle:
            self.number += 1
            line = raw.strip()
            if line and not line.startswith("//"):
                return line
        return None

    def hold(self, line):
        self.held = line

    def fail(self, message):
        raise JoinFailed(f"{self.path.name} line {self.number}: {message}")

    def close(self):
        self.handle.close()


def value(reader, token):
    try:
        return float(token)
    except ValueError:
        reader.fail(f"'{token}' is not a single number (triplets are not supported)")


def read_header(reader):
    header = {}
    while True:
        line = reader.next()
        if line is None:
            reader.fail("the file ends inside its header")
        key = line.split(maxsplit=1)[0]
        if key not in HEADER_KEYS:
            reader.hold(line)
            break
        header[key] = line
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        reader.fail(f"header without {', '.join(missing)}")
    for key in ("*DIVIDER", "*DELIMITER"):
        if len(header[key].split()) != 2 or len(header[key].split()[1]) != 1:
            reader.fail(f"unparsed header line '{header[key]}'")
    return header


def read_name_map(reader, lines=None):
    """Index to name; with lines, the raw lines are kept as well."""
    names = {}
    line = reader.next()
    if line != "*NAME_MAP":
        reader.hold(line)
        return names
    while True:
        line = reader.next()
        if line is None:
            reader.fail("the file ends inside *NAME_MAP")
        if not line[1:2].isdigit():
            if line.split()[0] not in ("*PORTS", "*D_NET"):
                reader.fail(f"unparsed or unsupported line '{line[:120]}' after the name map")
            reader.hold(line)
            return names
        tokens = line.split()
        if len(tokens) != 2 or not tokens[0][1:].isdigit():
            reader.fail(f"unparsed name map line '{line[:120]}'")
        index = int(tokens[0][1:])
        if index in names:
            reader.fail(f"name map index *{index} given twice")
        names[index] = tokens[1]
        if lines is not None:
            lines.append(line)


def read_ports(reader, names, lines=None):
    """Port name to direction."""
    ports = {}
    line = reader.next()
    if line != "*PORTS":
        reader.hold(line)
        return ports
    while True:
        line = reader.next()
        if line is None or line.startswith("*D_NET"):
            reader.hold(line)
            return ports
        tokens = line.split()
        if len(tokens) < 2 or tokens[1] not in ("I", "O", "B"):
            reader.fail(f"unparsed port line '{line[:120]}'")
        name = tokens[0]
        if name.startswith("*"):
            name = lookup(reader, names, name)
        ports[name] = tokens[1]
        if lines is not None:
            lines.append(line)


def lookup(reader, names, token):
    try:
        return names[int(token[1:])]
    except (ValueError, KeyError):
        reader.fail(f"'{token}' is not in the name map")


class Net:
    __slots__ = ("name", "total", "conn", "caps", "resistors")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.resistors = []


def read_net(reader):
    """The next *D_NET, with its sections as token lists; None at the end of the file."""
    line = reader.next()
    if line is None:
        return None
    tokens = line.split()
    if tokens[0] != "*D_NET" or len(tokens) != 3:
        if tokens[0] in ("*R_NET", "*D_PNET", "*R_PNET"):
            reader.fail(f"{tokens[0]} is not supported")
        reader.fail(f"unparsed line '{line[:120]}', expected *D_NET")
    net = Net(tokens[1], value(reader, tokens[2]))
    section = None
    while True:
        line = reader.next()
        if line is None:
            reader.fail(f"the file ends inside net {net.name}")
        tokens = line.split()
        if tokens[0] in ("*CONN", "*CAP", "*RES") and len(tokens) == 1:
            section = tokens[0]
            continue
        if tokens[0] == "*END":
            return net
        if tokens[0] == "*INDUC":
            reader.fail("*INDUC is not supported")
        if section == "*CONN":
            check_connection(reader, tokens, line)
            net.conn.append(tokens)
        elif section == "*CAP" and len(tokens) in (3, 4) and tokens[0].isdigit():
            value(reader, tokens[-1])
            net.caps.append(tokens)
        elif section == "*RES" and len(tokens) == 4 and tokens[0].isdigit():
            value(reader, tokens[-1])
            net.resistors.append(tokens)
        else:
            reader.fail(f"unparsed line '{line[:120]}' in net {net.name}")


def check_connection(reader, tokens, line):
    if tokens[0] not in ("*P", "*I") or len(tokens) < 3 or tokens[2] not in ("I", "O", "B"):
        reader.fail(f"unparsed connection '{line[:120]}'")
    position = 3
    while position < len(tokens):
        count = CONN_ATTRIBUTES.get(tokens[position])
        if count is None or position + count >= len(tokens):
            reader.fail(f"unparsed connection attribute in '{line[:120]}'")
        position += count + 1


def cell_of(tokens):
    """The *D cell of a connection, or None."""
    for position in range(3, len(tokens) - 1):
        if tokens[position] == "*D":
            return tokens[position + 1]
    return None


def escape_divider(name, divider):
    """A bank's flat name (u_queue/net1696) as one name inside its instance: unescaped dividers get a backslash."""
    if divider not in name:
        return name
    out = []
    position = 0
    while position < len(name):
        character = name[position]
        if character == "\\":
            out.append(name[position:position + 2])
            position += 2
            continue
        out.append("\\" + character if character == divider else character)
        position += 1
    return "".join(out)


def check_shared(top_header, bank_header):
    for key in SHARED_KEYS:
        if top_header[key].split() != bank_header[key].split():
            raise JoinFailed(f"the two files differ in {key}: '{top_header[key]}' and '{bank_header[key]}'")


class Bank:
    """The bank's SPEF as a template: its own nets as text, and the nets of its ports apart."""

    def __init__(self, path, width_hint):
        if any(mark.encode() in Path(path).read_bytes() for mark in (INDEX_MARK, JUNCTION_MARK, PATH_MARK)):
            raise JoinFailed(f"{Path(path).name} holds a control character that the join uses as a placeholder")
        reader = Reader(path)
        self.header = read_header(reader)
        self.design = self.header["*DESIGN"].split(maxsplit=1)[1].strip('"')
        self.divider = self.header["*DIVIDER"].split()[1]
        self.delimiter = self.header["*DELIMITER"].split()[1]
        self.names = read_name_map(reader)
        self.ports = read_ports(reader, self.names)
        if not self.ports:
            reader.fail("no *PORTS section")
        # An instance's index is its number followed by the bank's index, padded
        # to the wider of the two name maps, so it never meets a top index.
        self.width = max(width_hint, len(str(max(self.names, default=0))))
        self.port_nets = {}
        text = []
        self.net_count = 0
        while True:
            net = read_net(reader)
            if net is None:
                break
            self.net_count += 1
            port_entries = [tokens for tokens in net.conn if tokens[0] == "*P"]
            if not port_entries:
                text.append(self.net_text(reader, net))
                continue
            if len(port_entries) > 1:
                reader.fail(f"net {net.name} reaches {len(port_entries)} ports; a feedthrough can't be joined")
            self.add_port_net(reader, net, port_entries[0])
        reader.close()
        missing = sorted(set(self.ports) - set(self.port_nets))
        if missing:
            raise JoinFailed(f"{reader.path.name}: {len(missing)} ports have no net, first {missing[0]}")
        self.text = "\n".join(text) + "\n"
        self.path = reader.path

    def node(self, reader, token):
        delimiter = self.delimiter
        if token.startswith("*"):
            head, separator, tail = token.partition(delimiter)
            name = lookup(reader, self.names, head)
            if not separator:
                if name in self.ports:
                    return JUNCTION_MARK + delimiter + name
                reader.fail(f"node {token} ({name}) is neither a port nor a pin or net node")
            return f"*{INDEX_MARK}{int(head[1:]):0{self.width}d}{delimiter}{tail}"
        head, separator, tail = token.rpartition(delimiter)
        if not separator:
            if token in self.ports:
                return JUNCTION_MARK + delimiter + token
            reader.fail(f"node {token} is neither a port nor a pin or net node")
        return f"{PATH_MARK}{self.divider}{escape_divider(head, self.divider)}{delimiter}{tail}"

    def net_name(self, reader, token):
        if token.startswith("*"):
            lookup(reader, self.names, token)
            return f"*{INDEX_MARK}{int(token[1:]):0{self.width}d}"
        return f"{PATH_MARK}{self.divider}{escape_divider(token, self.divider)}"

    def connection(self, reader, tokens):
        return " ".join(["*I", self.node(reader, tokens[1])] + tokens[2:])

    def net_text(self, reader, net):
        lines = [f"*D_NET {self.net_name(reader, net.name)} {net.total:.6g}"]
        if net.conn:
            lines.append("*CONN")
            lines += [self.connection(reader, tokens) for tokens in net.conn]
        if net.caps:
            lines.append("*CAP")
            for tokens in net.caps:
                nodes = [self.node(reader, token) for token in tokens[1:-1]]
                lines.append(" ".join([tokens[0]] + nodes + [tokens[-1]]))
        if net.resistors:
            lines.append("*RES")
            for tokens in net.resistors:
                lines.append(f"{tokens[0]} {self.node(reader, tokens[1])} {self.node(reader, tokens[2])} {tokens[3]}")
        lines.append("*END\n")
        return "\n".join(lines)

    def add_port_net(self, reader, net, entry):
        port = entry[1]
        if port.startswith("*"):
            port = lookup(reader, self.names, port)
        if port not in self.ports:
            reader.fail(f"net {net.name} names port {port}, which *PORTS does not list")
        if port in self.port_nets:
            reader.fail(f"port {port} is on two nets")
        junction = JUNCTION_MARK + self.delimiter + port
        ground = 0.0
        caps = []
        for tokens in net.caps:
            nodes = [self.node(reader, token) for token in tokens[1:-1]]
            if len(nodes) == 1 and nodes[0] == junction:
                ground += float(tokens[-1])
            else:
                caps.append(" ".join(nodes + [tokens[-1]]))
        resistors = [f"{self.node(reader, tokens[1])} {self.node(reader, tokens[2])} {tokens[3]}"
                     for tokens in net.resistors]
        if not any(junction in line.split()[:2] for line in resistors):
            reader.fail(f"the net of port {port} has no resistor at the port")
        self.port_nets[port] = {
            "direction": entry[2],
            "total": net.total,
            "ground": ground,
            "conn": [self.connection(reader, tokens) for tokens in net.conn if tokens[0] == "*I"],
            "caps": caps,
            "resistors": resistors,
        }

    def fill(self, text, instance, path, number):
        return text.replace(INDEX_MARK, str(number)).replace(JUNCTION_MARK, instance).replace(PATH_MARK, path)


def bank_pins(path, design):
    """Pins of the bank instances in the top's SPEF, as {instance token: {port: net}}, and the top's name map."""
    reader = Reader(path)
    read_header(reader)
    names = read_name_map(reader)
    read_ports(reader, names)
    suffix = f" *D {design}"
    pins = {}
    net = reader.held.split()[1] if reader.held else None
    last = ""
    for raw in reader.handle:
        reader.number += 1
        if raw.strip():
            last = raw
        if raw.startswith("*D_NET"):
            net = raw.split()[1]
        elif raw.startswith("*I ") and raw.rstrip().endswith(suffix):
            tokens = raw.split()
            instance, separator, port = tokens[1].partition(":")
            if not separator or not instance.startswith("*"):
                reader.fail(f"unparsed pin {tokens[1]} of a {design} instance")
            lookup(reader, names, instance)
            if port in pins.setdefault(instance, {}):
                reader.fail(f"pin {tokens[1]} is on two nets")
            pins[instance][port] = net
    reader.close()
    if last.strip() != "*END":
        reader.fail(f"the file ends with '{last.strip()[:60]}' instead of *END")
    return pins, names


def join(arguments):
    started = time.time()
    top_path = Path(arguments.top)
    bank_path = Path(arguments.bank)

    # headers
    top_reader = Reader(top_path)
    top_header = read_header(top_reader)
    top_reader.close()
    bank_reader = Reader(bank_path)
    bank_header = read_header(bank_reader)
    bank_reader.close()
    check_shared(top_header, bank_header)
    design = bank_header["*DESIGN"].split(maxsplit=1)[1].strip('"')

    # bank instances in the top, and the bank once
    pins, top_names = bank_pins(top_path, design)
    if not pins:
        raise JoinFailed(f"{top_path.name} has no instance of {design}")
    bank = Bank(bank_path, len(str(max(top_names, default=0))))
    delimiter = bank.delimiter
    if top_header["*DELIMITER"].split()[1] != ":":
        raise JoinFailed("the top's *DELIMITER is not ':'")

    # every port of every instance on exactly one net of the top
    instances = sorted(pins, key=lambda token: top_names[int(token[1:])])
    for token in instances:
        name = top_names[int(token[1:])]
        missing = sorted(set(bank.ports) - set(pins[token]))
        extra = sorted(set(pins[token]) - set(bank.ports))
        if missing:
            raise JoinFailed(f"{name}: {len(missing)} ports of {design} have no pin in {top_path.name}, "
                             f"first {missing[0]}")
        if extra:
            raise JoinFailed(f"{name}: {len(extra)} pins in {top_path.name} are no ports of {design}, "
                             f"first {extra[0]}")
    if arguments.instances and sorted(top_names[int(token[1:])] for token in instances) != sorted(arguments.instances):
        raise JoinFailed(f"instances of {design}: {[top_names[int(token[1:])] for token in instances]}")
    number = {token: position + 1 for position, token in enumerate(instances)}
    path_of = {token: top_names[int(token[1:])] for token in instances}

    output = Path(arguments.output)
    partial = output.with_name(f"{output.name}.{os.getpid()}")
    output.with_suffix(".json").unlink(missing_ok=True)
    output.unlink(missing_ok=True)
    crossing = 0
    joined_pins = 0
    top_nets = 0
    reader = Reader(top_path)
    with open(partial, "w", encoding="ascii") as out:

        # header, names and ports
        header = read_header(reader)
        for key in HEADER_KEYS:
            if key == "*DATE":
                out.write(f'*DATE "{time.strftime("%H:%M:%S %A %B %d, %Y")}"\n')
            elif key == "*PROGRAM":
                out.write('*PROGRAM "spef_join.py"\n')
            else:
                out.write(header[key] + "\n")
        out.write("\n*NAME_MAP\n")
        name_lines = []
        names = read_name_map(reader, name_lines)
        out.write("\n".join(name_lines) + "\n")
        for token in instances:
            prefix = f"*{number[token]}"
            for index, name in bank.names.items():
                out.write(f"{prefix}{index:0{bank.width}d} {path_of[token]}{bank.divider}"
                          f"{escape_divider(name, bank.divider)}\n")
        port_lines = []
        read_ports(reader, names, port_lines)
        out.write("\n*PORTS\n" + "\n".join(port_lines) + "\n")

        # the top's nets, the crossing ones joined
        while True:
            net = read_net(reader)
            if net is None:
                break
            top_nets += 1
            for tokens in net.caps + net.resistors:
                for token in tokens[1:-1]:
                    if token.startswith("*"):
                        lookup(reader, names, token.partition(delimiter)[0])
            edge = [tokens for tokens in net.conn if tokens[0] == "*I" and cell_of(tokens) == design]
            if not edge:
                out.write(net_text(net))
                continue
            crossing += 1
            joined_pins += len(edge)
            out.write(joined_text(reader, net, edge, bank, number, path_of, delimiter))
        reader.close()

        # each instance's own nets
        for token in instances:
            out.write(bank.fill(bank.text, token, path_of[token], number[token]))

    partial.replace(output)
    expected = sum(len(ports) for ports in pins.values())
    if joined_pins != expected:
        raise JoinFailed(f"{joined_pins} pins joined, the top's SPEF has {expected}")
    summary = {
        "top": str(top_path.resolve()),
        "bank": str(bank_path.resolve()),
        "design": design,
        "instances": [path_of[token] for token in instances],
        "top_nets": top_nets,
        "bank_nets": bank.net_count,
        "crossing_nets": crossing,
        "bank_pins": joined_pins,
        "ports": len(bank.ports),
        "seconds": round(time.time() - started, 1),
    }
    output.with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    return summary


def net_text(net):
    lines = [f"*D_NET {net.name} {net.total:.6g}"]
    for key, rows in (("*CONN", net.conn), ("*CAP", net.caps), ("*RES", net.resistors)):
        if rows:
            lines.append(key)
            lines += [" ".join(tokens) for tokens in rows]
    lines.append("*END\n\n")
    return "\n".join(lines)


def joined_text(reader, net, edge, bank, number, path_of, delimiter):
    """One crossing net: the top's part, then each bank part with its port node taken as the instance's pin node."""
    # The port node and the pin node become one node under the top's name
    # (*45061:ans_load[0]) and their ground caps are added. Coupling caps are
    # kept as both files give them. Each file lists a coupling cap under both
    # of its nets, and read_spef without -keep_capacitive_coupling grounds it
    # at the node of the net that lists it, so the joined net carries exactly
    # the coupling of its two parts. Coupling between a top wire and a bank
    # wire is in neither file, since the top is extracted with the bank as a block.
    total = net.total
    conn = [tokens for tokens in net.conn if not (tokens[0] == "*I" and cell_of(tokens) == bank.design)]
    ground = {}
    caps = []
    for tokens in net.caps:
        if len(tokens) == 4:
            caps.append(tokens[1:])
        elif tokens[1] in ground:
            ground[tokens[1]] += float(tokens[2])
        else:
            ground[tokens[1]] = float(tokens[2])
            caps.append(tokens[1:])
    resistors = [tokens[1:] for tokens in net.resistors]
    bank_conn = []
    bank_caps = []
    bank_resistors = []
    for tokens in edge:
        pin = tokens[1]
        instance, _, port = pin.partition(delimiter)
        part = bank.port_nets.get(port)
        if part is None or instance not in number:
            reader.fail(f"pin {pin} of net {net.name} is not a port of an instance found before")
        if part["direction"] != tokens[2]:
            reader.fail(f"pin {pin} of net {net.name} is {tokens[2]} in the top, {part['direction']} in the bank")
        if not any(pin in row[:2] for row in resistors):
            reader.fail(f"the top's part of net {net.name} has no resistor at pin {pin}")
        total += part["total"]
        if part["ground"]:
            if pin not in ground:
                caps.append([pin, "0"])
            ground[pin] = ground.get(pin, 0.0) + part["ground"]
        for rows, lines in ((bank_conn, part["conn"]), (bank_caps, part["caps"]),
                            (bank_resistors, part["resistors"])):
            rows += [bank.fill(line, instance, path_of[instance], number[instance]) for line in lines]
    lines = [f"*D_NET {net.name} {total:.6g}", "*CONN"]
    lines += [" ".join(tokens) for tokens in conn] + bank_conn
    lines.append("*CAP")
    count = 0
    for row in caps:
        count += 1
        if len(row) == 2:
            lines.append(f"{count} {row[0]} {ground[row[0]]:.6g}")
        else:
            lines.append(f"{count} {' '.join(row)}")
    for line in bank_caps:
        count += 1
        lines.append(f"{count} {line}")
    lines.append("*RES")
    count = 0
    for row in resistors:
        count += 1
        lines.append(f"{count} {' '.join(row)}")
    for line in bank_resistors:
        count += 1
        lines.append(f"{count} {line}")
    lines.append("*END\n\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--bank", required=True, help="the bank's SPEF")
    parser.add_argument("--output", required=True, help="joined SPEF; a JSON summary is written beside it")
    parser.add_argument("--instance", dest="instances", action="append",
                        help="expected bank instance (repeat); any other set fails")
    arguments = parser.parse_args()
    try:
        summary = join(arguments)
    except (JoinFailed, OSError, UnicodeDecodeError) as error:
        Path(f"{arguments.output}.{os.getpid()}").unlink(missing_ok=True)
        print(f"spef-join: FAIL {error}")
        sys.exit(1)
    print(f"spef-join: PASS {summary['crossing_nets']} crossing nets joined at {summary['bank_pins']} pins of "
          f"{len(summary['instances'])} {summary['design']} instances; {summary['top_nets']} top nets and "
          f"{summary['bank_nets']} bank nets per instance, {summary['seconds']} s")


if __name__ == "__main__":
    main()
