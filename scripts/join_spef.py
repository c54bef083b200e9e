#!/usr/bin/env python3
"""Join a top's SPEF and its partition's SPEF into networks that cross the partition's pins."""

import argparse
import os
import re
import sys

CAP_UNITS = {"PF": 1e-12, "FF": 1e-15}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
BUS_PAIRS = {"[": "]", "{": "}", "(": ")", "<": ">"}
SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")


class JoinError(Exception):
    pass


def split_last(name, delimiter):
    """Split at the last delimiter that no backslash escapes."""
    position = -1
    index = 0
    while index < len(name):
        if name[index] == "\\":
            index += 2
            continue
        if name[index] == delimiter:
            position = index
        index += 1
    if position < 0:
        return name, None
    return name[:position], name[position + 1:]


def escape_dividers(name):
    result = []
    index = 0
    while index < len(name):
        character = name[index]
        if character == "\\":
            result.append(name[index:index + 2])
            index += 2
            continue
        result.append("\\/" if character == "/" else character)
        index += 1
    return "".join(result)


def translate_bus(name, source, target):
    if source == target:
        return name
    table = {source[0]: target[0], source[1]: target[1]}
    result = []
    index = 0
    while index < len(name):
        if name[index] == "\\":
            result.append(name[index:index + 2])
            index += 2
            continue
        result.append(table.get(name[index], name[index]))
        index += 1
    return "".join(result)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Spef:
    """Header, name map and ports of one SPEF, read up to its first net."""

    def __init__(self, path):
        self.path = path
        self.stream = open(path)
        self.header = []
        self.names = {}
        self.ports = {}
        self.values = {}
        self.pending = None
        section = None
        for line in self.stream:
            words = line.split()
            if words and words[0] == "*D_NET":
                self.pending = line
                break
            if words and words[0] in ("*R_NET", "*D_PNET", "*R_PNET"):
                raise JoinError(f"{path}: {words[0]} nets are not read")
            self.header.append(line)
            if not words or words[0].startswith("//"):
                continue
            if words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", words[0]):
                self.names[words[0]] = words[1]
            elif section == "*PORTS" and (not words[0].startswith("*") or re.fullmatch(r"\*\d+", words[0])):
                self.ports[words[0]] = words[1]
            elif words[0].startswith("*") and len(words) > 1:
                section = None
                self.values[words[0]] = words[1:]
        for keyword in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*C_UNIT", "*R_UNIT"):
            if keyword not in self.values:
                raise JoinError(f"{path}: no {keyword} line")
        self.design = self.values["*DESIGN"][0].strip('"')
        if self.values["*DIVIDER"] != ["/"] or self.values["*DELIMITER"] != [":"]:
            raise JoinError(f"{path}: divider {self.values['*DIVIDER']} and delimiter "
                            f"{self.values['*DELIMITER']}, only / and : are read")
        bus = "".join(self.values["*BUS_DELIMITER"])
        if len(bus) != 2 or BUS_PAIRS.get(bus[0]) != bus[1]:
            raise JoinError(f"{path}: bus delimiter {bus} is not read")
        self.bus = bus
        self.cap_unit = self.unit("*C_UNIT", CAP_UNITS)
        self.res_unit = self.unit("*R_UNIT", RES_UNITS)

    def unit(self, keyword, table):
        words = self.values[keyword]
        if len(words) != 2 or words[1].upper() not in table:
            raise JoinError(f"{self.path}: {keyword} {' '.join(words)} is not read")
        return float(words[0]) * table[words[1].upper()]

    def resolve(self, name):
        if name.startswith("*"):
            if name not in self.names:
                raise JoinError(f"{self.path}: {name} is not in the name map")
            return self.names[name]
        return name

    def key(self, name):
        """Name for comparison, without escapes and with square bus brackets."""
        return plain(translate_bus(self.resolve(name), self.bus, "[]"))

    def nets(self):
        """Yield each net as its list of lines."""
        lines = []
        line = self.pending
        while line is not None:
            if lines or line.strip():
                lines.append(line)
            if line.startswith("*END"):
                yield lines
                lines = []
            line = next(self.stream, None)
        if lines and any(text.strip() for text in lines):
            raise JoinError(f"{self.path}: last net has no *END")


class Net:
    def __init__(self, lines, path):
        words = lines[0].split()
        self.name = words[1]
        self.total = words[2]
        self.tail = words[3:]
        self.conn = []
        self.caps = []
        self.resistors = []
        section = None
        for line in lines[1:]:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] in SECTIONS:
                section = words[0]
            elif words[0] == "*END":
                break
            elif section == "*CONN":
                self.conn.append(words)
            elif section == "*CAP":
                self.caps.append(words[1:])
            elif section == "*RES":
                self.resistors.append(words[1:])
            else:
                raise JoinError(f"{path}: net {self.name} has an unread line: {line.strip()}")


def last_subnode(spef, net):
    """Highest subnode number of a net's own nodes, 0 if it has none."""
    own = spef.key(net.name)
    last = 0
    for words in net.caps + net.resistors:
        for name in words[:-1]:
            head, tail = split_last(name, ":")
            if tail is not None and tail.isdigit() and spef.key(head) == own:
                last = max(last, int(tail))
    return last


def scale(value, factor):
    if factor == 1.0:
        return value
    return ":".join(f"{float(part) * factor:.6g}" for part in value.split(":"))


def add(first, second):
    firsts = first.split(":")
    seconds = second.split(":")
    if len(seconds) == 1:
        seconds = seconds * len(firsts)
    if len(firsts) == 1:
        firsts = firsts * len(seconds)
    return ":".join(f"{float(a) + float(b):.6g}" for a, b in zip(firsts, seconds))


def write_net(output, name, total, tail, conn, caps, resistors):
    output.write(" ".join(["*D_NET", name, total] + tail) + "\n*CONN\n")
    for words in conn:
        output.write(" ".join(words) + "\n")
    output.write("*CAP\n")
    for index, words in enumerate(caps, 1):
        output.write(f"{index} {' '.join(words)}\n")
    output.write("*RES\n")
    for index, words in enumerate(resistors, 1):
        output.write(f"{index} {' '.join(words)}\n")
    output.write("*END\n\n")


class SlicePart:
    """One port net of the partition, renamed into one instance of it."""

    def __init__(self, slice_spef, top, net, port, prefix, node_name, base):
        self.slice = slice_spef
        self.top = top
        self.net = net
        self.port = port
        self.prefix = prefix
        self.node_name = node_name
        self.base = base
        self.net_key = slice_spef.key(net.name)
        self.cap_factor = slice_spef.cap_unit / top.cap_unit
        self.res_factor = slice_spef.res_unit / top.res_unit
        self.last = base + 1 + last_subnode(slice_spef, net)

    def inside(self, name):
        name = translate_bus(self.slice.resolve(name), self.slice.bus, self.top.bus)
        return f"{self.prefix}/{escape_dividers(name)}"

    def node(self, name):
        head, tail = split_last(name, ":")
        if tail is None:
            if self.slice.key(name) == self.port:
                return f"{self.node_name}:{self.base}"
            return f"{self.prefix}:{translate_bus(name, self.slice.bus, self.top.bus)}"
        if tail.isdigit() and self.slice.key(head) == self.net_key:
            return f"{self.node_name}:{self.base + 1 + int(tail)}"
        return f"{self.inside(head)}:{tail}"

    def conn(self):
        for words in self.net.conn:
            if words[0] == "*P":
                continue
            if words[0] not in ("*I", "*N") or "*L" in words or "*S" in words:
                raise JoinError(f"{self.slice.path}: net {self.net.name} has an unread entry {' '.join(words)}")
            name = self.node(words[1]) if words[0] == "*N" else self.pin(words[1])
            yield [words[0], name] + words[2:]

    def pin(self, name):
        head, tail = split_last(name, ":")
        if tail is None:
            raise JoinError(f"{self.slice.path}: net {self.net.name} lists {name} as an instance pin")
        return f"{self.inside(head)}:{tail}"

    def caps(self):
        """Grounded caps, a coupling cap grounded at this net's own node.

        sta grounds a coupling cap only at a node whose net is the one being
        read, and a pin inside the slice belongs to the slice's net, not to
        the top's, so a coupling cap at such a pin would be dropped. The
        check reads without -keep_capacitive_coupling, which grounds every
        coupling cap at its own node in the same way.
        """
        own_pins = {self.pin(words[1]) for words in self.net.conn if words[0] == "*I"}
        for words in self.net.caps:
            nodes = [self.node(name) for name in words[:-1]]
            own = [node for node in nodes if node in own_pins or node.startswith(self.node_name + ":")]
            if not own:
                raise JoinError(f"{self.slice.path}: net {self.net.name} has a cap on no node of its own: "
                                f"{' '.join(words)}")
            yield [own[0], scale(words[-1], self.cap_factor)]

    def resistors(self):
        for words in self.net.resistors:
            yield [self.node(words[0]), self.node(words[1]), scale(words[2], self.res_factor)]


def slice_port_nets(slice_spef, internal_path):
    """Copy every net on no port to the internal file and return the port nets by port."""
    port_nets = {}
    with open(internal_path, "w") as output:
        output.write(f"// nets of {slice_spef.design} on no port, written by scripts/join_spef.py "
                     f"from {slice_spef.path}\n")
        output.writelines(slice_spef.header)
        count = 0
        for lines in slice_spef.nets():
            if not any(line.startswith("*P ") for line in lines):
                output.writelines(lines + ["\n"])
                count += 1
                continue
            net = Net(lines, slice_spef.path)
            ports = [words[1] for words in net.conn if words[0] == "*P"]
            if len(ports) != 1:
                raise JoinError(f"{slice_spef.path}: net {net.name} holds ports {' '.join(ports)}, "
                                f"a net of one port is read")
            port = slice_spef.key(ports[0])
            if port in port_nets:
                raise JoinError(f"{slice_spef.path}: port {ports[0]} is on two nets")
            port_nets[port] = net
    declared = {slice_spef.key(name): direction for name, direction in slice_spef.ports.items()}
    missing = sorted(set(declared) - set(port_nets))
    if missing:
        raise JoinError(f"{slice_spef.path}: no net for the ports {' '.join(missing[:8])}"
                        f"{' and more' if len(missing) > 8 else ''} ({len(missing)})")
    undeclared = sorted(set(port_nets) - set(declared))
    if undeclared:
        raise JoinError(f"{slice_spef.path}: nets on ports that *PORTS does not list: {' '.join(undeclared[:8])}")
    return port_nets, declared, count


def join(arguments):
    top = Spef(arguments.top_spef)
    slice_spef = Spef(arguments.slice_spef)
    if top.design != arguments.top_design:
        raise JoinError(f"{top.path} is of design {top.design}, not {arguments.top_design}")
    if slice_spef.design != arguments.slice_design:
        raise JoinError(f"{slice_spef.path} is of design {slice_spef.design}, not {arguments.slice_design}")
    if top.values.get("*DESIGN_FLOW") != slice_spef.values.get("*DESIGN_FLOW"):
        raise JoinError(f"design flows differ: {top.values.get('*DESIGN_FLOW')} in {top.path}, "
                        f"{slice_spef.values.get('*DESIGN_FLOW')} in {slice_spef.path}")

    port_nets, directions, internal_count = slice_port_nets(slice_spef, arguments.internal)
    print(f"join_spef: {slice_spef.path}: {len(port_nets)} port nets, {internal_count} nets on no port")

    # Top nets, each net on a slice pin joined with the slice's half
    joined = {}
    instances = {}
    counts = {"nets": 0, "boundary": 0}
    with open(arguments.top, "w") as output:
        output.write(f"// {top.design} with every net across a pin of {slice_spef.design} joined, written by "
                     f"scripts/join_spef.py from {top.path} and {slice_spef.path}\n")
        output.writelines(top.header)
        for lines in top.nets():
            counts["nets"] += 1
            marker = f"*D {slice_spef.design}"
            if not any(line.startswith("*I ") and marker in line for line in lines):
                output.writelines(lines + ["\n"])
                continue
            net = Net(lines, top.path)
            conn = []
            pins = {}
            for words in net.conn:
                if words[0] != "*I" or "*D" not in words or words[words.index("*D") + 1] != slice_spef.design:
                    conn.append(words)
                    continue
                head, tail = split_last(words[1], ":")
                instance = top.resolve(head)
                port = top.key(tail)
                if port not in port_nets:
                    raise JoinError(f"{top.path}: net {top.resolve(net.name)} reaches {instance}:{tail}, "
                                    f"which is no port of {slice_spef.path}")
                if words[2] != directions[port]:
                    raise JoinError(f"{top.path}: pin {instance}:{tail} is {words[2]} at the top and "
                                    f"{directions[port]} in {slice_spef.path}")
                if (instance, port) in joined:
                    raise JoinError(f"{top.path}: pin {instance}:{tail} is on nets {joined[(instance, port)]} "
                                    f"and {top.resolve(net.name)}")
                joined[(instance, port)] = top.resolve(net.name)
                instances.setdefault(instance, 0)
                instances[instance] += 1
                pins[top.key(head) + ":" + port] = (instance, port)
            counts["boundary"] += 1

            # Each slice half gets its own range of subnodes of the top net,
            # and its port node becomes the first of them.
            base = last_subnode(top, net) + 1
            parts = {}
            for pin_key, (instance, port) in pins.items():
                part = SlicePart(slice_spef, top, port_nets[port], port, instance, net.name, base)
                parts[pin_key] = part
                base = part.last + 1

            def top_node(name):
                head, tail = split_last(name, ":")
                if tail is not None:
                    pin_key = top.key(head) + ":" + top.key(tail)
                    if pin_key in parts:
                        part = parts[pin_key]
                        return f"{part.node_name}:{part.base}"
                return name

            caps = [[top_node(name) for name in words[:-1]] + [words[-1]] for words in net.caps]
            resistors = [[top_node(words[0]), top_node(words[1]), words[2]] for words in net.resistors]
            total = net.total
            for part in parts.values():
                conn.extend(part.conn())
                caps.extend(part.caps())
                resistors.extend(part.resistors())
                total = add(total, scale(part.net.total, part.cap_factor))
            write_net(output, net.name, total, net.tail, conn, caps, resistors)

        if not instances:
            raise JoinError(f"{top.path}: no instance of {slice_spef.design}")

        # Slice ports that no top net reaches
        # Each such half is written alone, under its net's name inside the
        # instance. Should the top's netlist connect the pin after all, the
        # flat timing reports that net's driver as unannotated or partly
        # annotated.
        open_ports = []
        for instance in sorted(instances):
            for port in sorted(port_nets):
                if (instance, port) in joined:
                    continue
                net = port_nets[port]
                part = SlicePart(slice_spef, top, net, port, instance, "", 0)
                name = part.inside(net.name)
                write_open_port(output, part, name)
                open_ports.append(f"{instance}:{port}")
    for instance, count in sorted(instances.items()):
        print(f"join_spef: {instance}: {count} of {len(port_nets)} ports on top nets")
    print(f"join_spef: {top.path}: {counts['nets']} nets, {counts['boundary']} joined across "
          f"{len(instances)} instances of {slice_spef.design}")
    print(f"join_spef: {len(open_ports)} slice ports on no top net")
    for port in open_ports:
        print(f"join_spef: open {port}")
    return instances


def write_open_port(output, part, name):
    """Write one port net of one instance alone, its port node made an inner node."""
    port_id = last_subnode(part.slice, part.net) + 1

    def node(word):
        head, tail = split_last(word, ":")
        if tail is None and part.slice.key(word) == part.port:
            return f"{name}:{port_id}"
        if tail is not None and tail.isdigit() and part.slice.key(head) == part.net_key:
            return f"{name}:{tail}"
        return part.node(word)

    conn = []
    for words in part.net.conn:
        if words[0] == "*I":
            conn.append(["*I", part.pin(words[1])] + words[2:])
        elif words[0] == "*N":
            conn.append(["*N", node(words[1])] + words[2:])
    caps = [[node(word) for word in words[:-1]] + [scale(words[-1], part.cap_factor)] for words in part.net.caps]
    resistors = [[node(words[0]), node(words[1]), scale(words[2], part.res_factor)] for words in part.net.resistors]
    write_net(output, name, scale(part.net.total, part.cap_factor), part.net.tail, conn, caps, resistors)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-design", required=True)
    parser.add_argument("--slice-design", required=True)
    parser.add_argument("--top", required=True, help="joined SPEF of the top, read at the top")
    parser.add_argument("--internal", required=True, help="slice nets on no port, read once per instance")
    arguments = parser.parse_args()
    for path in (arguments.top, arguments.internal):
        if os.path.exists(path):
            os.remove(path)
    try:
        join(arguments)
    except (JoinError, OSError, ValueError, IndexError) as error:
        for path in (arguments.top, arguments.internal):
            if os.path.exists(path):
                os.remove(path)
        print(f"FAIL join_spef {error}")
        sys.exit(1)
    print("PASS join_spef")


if __name__ == "__main__":
    main()
