#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

UNIT_SCALES = {
    "*T_UNIT": {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15},
    "*C_UNIT": {"F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15},
    "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6},
    "*L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
MATCHING_KEYWORDS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*DESIGN_FLOW")
UNSUPPORTED = ("*R_NET", "*D_PNET", "*R_PNET", "*POWER_NETS", "*GROUND_NETS",
               "*DEFINE", "*PDEFINE", "*VARIATION_PARAMETERS")


class SpefError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def split_node(token, delimiter):
    # Last delimiter that is not escaped, or -1 for a port
    position = token.rfind(delimiter)
    while position > 0:
        backslashes = 0
        while position - 1 - backslashes >= 0 and token[position - 1 - backslashes] == "\\":
            backslashes += 1
        if backslashes % 2 == 0:
            return position
        position = token.rfind(delimiter, 0, position)
    return position


def scale_value(text, factor, where):
    if factor == 1.0:
        return text
    try:
        return ":".join("%.9g" % (float(part) * factor) for part in text.split(":"))
    except ValueError:
        raise SpefError("%s: %s is not a number" % (where, text))


class Spef:
    """One extracted SPEF, read in two passes."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []
        self.port_lines = []
        self.nets = set()
        self.delimiter = None

    def location(self, number):
        return "%s line %d" % (self.path, number)

    def resolve(self, token):
        if token.startswith("*"):
            index = token[1:]
            if index not in self.names:
                raise SpefError("%s: %s is not in the name map" % (self.path, token))
            return self.names[index]
        return token

    def lines(self):
        with open(self.path, encoding="utf-8", errors="strict") as stream:
            for number, line in enumerate(stream, 1):
                yield number, line.rstrip("\n")

    # PASS 1
    # Header, name map and ports are kept; nets are handed to a callback
    # that decides which of them to hold.
    def scan(self, keep):
        section = "header"
        net = None
        for number, line in self.lines():
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if net is not None:
                net.append((number, line))
                if keyword == "*END":
                    self.nets.add(net[0][1].split()[1])
                    keep(net)
                    net = None
                continue
            if keyword == "*D_NET":
                if self.delimiter is None:
                    raise SpefError("%s: a net comes before *DELIMITER" % self.location(number))
                if len(words) != 3:
                    raise SpefError("%s: bad net header: %s" % (self.location(number), line))
                section = "nets"
                net = [(number, line)]
            elif keyword in UNSUPPORTED or (section == "nets" and keyword != "*D_NET"):
                raise SpefError("%s: %s is not supported" % (self.location(number), keyword))
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif section == "names":
                if len(words) != 2 or not keyword.startswith("*"):
                    raise SpefError("%s: bad name map entry: %s" % (self.location(number), line))
                self.names[keyword[1:]] = words[1]
            elif section == "ports":
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise SpefError("%s: bad port: %s" % (self.location(number), line))
                self.ports.append(words[0])
                self.port_lines.append(line)
            elif section == "header":
                self.header.append(line)
                self.settings[keyword] = " ".join(words[1:])
                if keyword == "*DELIMITER":
                    self.delimiter = words[1]
            else:
                raise SpefError("%s: unexpected line: %s" % (self.location(number), line))
        if net is not None:
            raise SpefError("%s: ends inside net %s" % (self.path, net[0][1].split()[1]))
        for keyword in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                        "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if keyword not in self.settings:
                raise SpefError("%s: header has no %s" % (self.path, keyword))
        self.design = self.settings["*DESIGN"].strip('"')

    def unit(self, keyword):
        words = self.settings.get(keyword, "1 HENRY" if keyword == "*L_UNIT" else "").split()
        if len(words) != 2 or words[1].upper() not in UNIT_SCALES[keyword]:
            raise SpefError("%s: cannot read %s %s" % (self.path, keyword, " ".join(words)))
        return float(words[0]) * UNIT_SCALES[keyword][words[1].upper()]

    # PASS 2
    # Every net the callback does not claim is handed back whole.
    def stream(self, skip):
        net = None
        for number, line in self.lines():
            if net is None and line.startswith("*D_NET"):
                net = [] if line.split()[1] in skip else [(number, line)]
            elif net is None:
                continue
            elif net:
                net.append((number, line))
            if line.startswith("*END"):
                if net:
                    yield net
                net = None


def parse_net(spef, net):
    """Splits a held net into its connections, caps and resistors."""
    number, header = net[0]
    name, total = header.split()[1:3]
    connections = []
    caps = []
    resistors = []
    nodes = []
    section = None
    for number, line in net[1:]:
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
            continue
        if section == "*CONN":
            if words[0] in ("*P", "*I") and len(words) >= 3 and words[2] in ("I", "O", "B"):
                connections.append((number, words))
            elif words[0] == "*N" and len(words) >= 2:
                nodes.append((number, words))
            else:
                raise SpefError("%s: bad connection: %s" % (spef.location(number), line))
        elif section == "*CAP" and len(words) in (3, 4):
            caps.append((number, words))
        elif section == "*RES" and len(words) == 4:
            resistors.append((number, words))
        else:
            raise SpefError("%s: cannot read in %s: %s" % (spef.location(number), name, line))
    return name, total, connections, caps, resistors, nodes


def node_ids(spef, net_token, caps, resistors, nodes):
    """Highest internal node number of a net, from its own sections."""
    highest = 0
    for number, words in caps + resistors:
        for token in words[1:-1]:
            position = split_node(token, spef.delimiter)
            if position > 0 and token[:position] == net_token:
                suffix = token[position + 1:]
                if not suffix.isdigit():
                    raise SpefError("%s: node %s has no number" % (spef.location(number), token))
                highest = max(highest, int(suffix))
    for number, words in nodes:
        position = split_node(words[1], spef.delimiter)
        if position > 0 and words[1][:position] == net_token and words[1][position + 1:].isdigit():
            highest = max(highest, int(words[1][position + 1:]))
    return highest


class Segment:
    """One side's part of a flat net: a top net or a lane net of one copy."""

    def __init__(self, side, copy, parsed, highest):
        self.side = side
        self.copy = copy
        self.name, self.total, self.connections, self.caps, self.resistors, self.nodes = parsed
        self.highest = highest
        self.base = 0


def main():
    parser = argparse.ArgumentParser(description="Joins the top's SPEF and a hardened block's SPEF into one flat SPEF.")
    parser.add_argument("--top", required=True, help="SPEF of the top level")
    parser.add_argument("--block", required=True, help="SPEF of the hardened block")
    parser.add_argument("--copy", action="append", required=True, help="instance of the block in the top")
    parser.add_argument("--open", action="append", default=[],
                        help="INSTANCE:PORT of a block port that no top net reaches")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        stitch(args)
    except (SpefError, OSError, UnicodeDecodeError) as error:
        print("flat_spef: FAIL %s" % error, file=sys.stderr)
        sys.exit(1)


def stitch(args):
    top = Spef(args.top)
    block = Spef(args.block)
    copies = list(args.copy)
    if len(set(copies)) != len(copies):
        raise SpefError("an instance is given twice in %s" % " ".join(copies))

    # READ BLOCK
    held_block = {}

    def keep_block(net):
        if any(line.startswith("*P ") for number, line in net):
            held_block[net[0][1].split()[1]] = net

    block.scan(keep_block)

    # READ TOP
    held_top = {}

    # A top net is held if it reaches a copy or any instance of the block.
    def keep_top(net):
        for number, line in net:
            if not line.startswith("*I "):
                continue
            words = line.split()
            instance = words[1][:split_node(words[1], top.delimiter)]
            if top.names.get(instance[1:], instance) in copies or block.design in words[3:]:
                held_top[net[0][1].split()[1]] = net
                return

    top.scan(keep_top)

    # SETTINGS
    for keyword in MATCHING_KEYWORDS:
        if top.settings.get(keyword) != block.settings.get(keyword):
            raise SpefError("%s differs: %s in %s, %s in %s" % (
                keyword, top.settings.get(keyword), top.path, block.settings.get(keyword), block.path))
    scales = {}
    for keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
        scales[keyword] = block.unit(keyword) / top.unit(keyword)
    divider = top.settings["*DIVIDER"]
    delimiter = top.delimiter

    # COPIES
    # A copy's pins in the top are found by instance name, and each must
    # name the block's design as its cell.
    copy_of = {}
    for token, name in top.names.items():
        if name in copies:
            copy_of["*" + token] = copies.index(name)
    for index, name in enumerate(copies):
        copy_of[name] = index

    # TOP SEGMENTS
    # Only nets that reach a copy are kept, every other top net is
    # streamed again later.
    top_segments = {}
    boundary = []
    for name in list(held_top):
        net = held_top.pop(name)
        parsed = parse_net(top, net)
        reaches = []
        for number, words in parsed[2]:
            if words[0] != "*I":
                continue
            position = split_node(words[1], delimiter)
            instance = words[1][:position]
            cell = words[words.index("*D") + 1] if "*D" in words else None
            if instance in copy_of:
                if cell is not None and cell != block.design:
                    raise SpefError("%s: %s is a %s, not a %s" % (
                        top.location(number), top.resolve(instance), cell, block.design))
                reaches.append((copy_of[instance], words[1][position + 1:], number))
            elif cell == block.design:
                raise SpefError("%s: %s is a %s but not one of %s" % (
                    top.location(number), top.resolve(instance), cell, " ".join(copies)))
        if reaches:
            highest = node_ids(top, name, parsed[3], parsed[4], parsed[5])
            top_segments[name] = Segment("top", None, parsed, highest)
            boundary.extend((name, copy, port, number) for copy, port, number in reaches)
    held_top = None

    # BLOCK SEGMENTS
    block_ports = set(block.resolve(port) for port in block.ports)
    port_net = {}
    block_parsed = {}
    for name, net in held_block.items():
        parsed = parse_net(block, net)
        block_parsed[name] = (parsed, node_ids(block, name, parsed[3], parsed[4], parsed[5]))
        for number, words in parsed[2]:
            if words[0] == "*P":
                port = block.resolve(words[1])
                if port not in block_ports:
                    raise SpefError("%s: %s is not in the block's port list" % (block.location(number), port))
                if port in port_net:
                    raise SpefError("%s: port %s is on two nets" % (block.location(number), port))
                port_net[port] = name
    held_block = None

    # JOIN
    # A flat net is the union of top nets and block nets that meet at a
    # copy's pin. The pin becomes an internal node of the flat net.
    parent = {}

    def find(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def union(first, second):
        first = find(first)
        second = find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    block_segments = {}
    joints = {}
    for name, copy, port, number in boundary:
        if port not in block_ports:
            raise SpefError("%s: %s%s%s is not a port of %s" % (
                top.location(number), copies[copy], delimiter, port, block.design))
        if port not in port_net:
            raise SpefError("%s: %s%s%s has no net in %s" % (
                top.location(number), copies[copy], delimiter, port, block.path))
        if (copy, port) in joints:
            raise SpefError("%s: %s%s%s is on two top nets" % (
                top.location(number), copies[copy], delimiter, port))
        joints[(copy, port)] = ("top", name)
        key = ("block", copy, port_net[port])
        if key not in block_segments:
            parsed, highest = block_parsed[port_net[port]]
            block_segments[key] = Segment("block", copy, parsed, highest)
        union(("top", name), key)
    open_ports = set(args.open)
    for copy, name in enumerate(copies):
        for port in sorted(port_net):
            if (copy, port) in joints:
                continue
            label = "%s%s%s" % (name, delimiter, port)
            if label not in open_ports:
                raise SpefError("%s has a net in %s but is on no net of %s" % (label, block.path, top.path))
            open_ports.discard(label)
            key = ("block", copy, port_net[port])
            if key not in block_segments:
                parsed, highest = block_parsed[port_net[port]]
                block_segments[key] = Segment("block", copy, parsed, highest)
            union(key, key)
    if open_ports:
        raise SpefError("open ports that are connected or unknown: %s" % " ".join(sorted(open_ports)))

    groups = {}
    for key in sorted(parent):
        groups.setdefault(find(key), []).append(key)

    def copy_token(copy, token):
        if token.startswith("*"):
            return "*%d" % (int(token[1:]) + offsets[copy])
        return copies[copy] + divider + token

    offsets = []
    top_indices = [int(token) for token in top.names if token.isdigit()]
    block_indices = [int(token) for token in block.names if token.isdigit()]
    if len(top_indices) != len(top.names) or len(block_indices) != len(block.names):
        raise SpefError("a name map index is not a number")
    step = max(block_indices, default=0)
    for copy in range(len(copies)):
        offsets.append(max(top_indices, default=0) + copy * step)

    def outer_name(segment):
        if segment.side == "top":
            return segment.name
        return copy_token(segment.copy, segment.name)

    def copy_pin(segment, words):
        if segment.side == "top" and words[0] == "*I":
            position = split_node(words[1], delimiter)
            if words[1][:position] in copy_of:
                return copy_of[words[1][:position]], words[1][position + 1:]
        if segment.side == "block" and words[0] == "*P":
            return segment.copy, block.resolve(words[1])
        return None

    flat_nets = []
    renamed = {}
    junctions = {}
    for root, keys in sorted(groups.items()):
        segments = [top_segments[key[1]] if key[0] == "top" else block_segments[key] for key in keys]

        # The delay calculator finds a driver's network through the highest
        # net it connects to, so the flat net takes the top net's name. Two
        # top nets joined through a lane would both be highest nets.
        tops = [segment for segment in segments if segment.side == "top"]
        if len(tops) > 1:
            raise SpefError("top nets %s meet inside %s" % (
                " ".join(top.resolve(segment.name) for segment in tops), block.design))
        order = tops + [segment for segment in segments if segment.side == "block"]
        name = outer_name(order[0])

        # Segment nodes keep their numbers plus an offset, and each joint
        # gets a number above all of them.
        base = 0
        for segment in order:
            segment.base = base
            base += segment.highest + 1
            renamed[(segment.side, segment.copy, segment.name)] = (name, segment)
        for segment in order:
            for number, words in segment.connections:
                pin = copy_pin(segment, words)
                if pin and pin not in junctions:
                    junctions[pin] = "%s%s%d" % (name, delimiter, base)
                    base += 1
        flat_nets.append((name, order))

    # NODE NAMES
    top_held = set(top_segments)
    block_held = {}
    for (side, copy, name) in renamed:
        if side == "block":
            block_held.setdefault(copy, set()).add(name)

    def top_node(token, where):
        position = split_node(token, delimiter)
        if position < 0:
            return token
        prefix = token[:position]
        suffix = token[position + 1:]
        if prefix in top_held and prefix in top.nets and suffix.isdigit():
            name, segment = renamed[("top", None, prefix)]
            if int(suffix) > segment.highest:
                raise SpefError("%s: node %s is not in its own net" % (where, token))
            return "%s%s%d" % (name, delimiter, segment.base + int(suffix))
        if prefix in copy_of:
            junction = junctions.get((copy_of[prefix], suffix))
            if junction is None:
                raise SpefError("%s: %s%s%s is on no flat net" % (where, copies[copy_of[prefix]], delimiter, suffix))
            return junction
        return token

    def block_node(copy, token, where):
        position = split_node(token, delimiter)
        if position < 0:
            junction = junctions.get((copy, block.resolve(token)))
            if junction is None:
                raise SpefError("%s: port %s of %s is on no flat net" % (where, token, copies[copy]))
            return junction
        prefix = token[:position]
        if prefix in block_held.get(copy, ()) and token[position + 1:].isdigit():
            name, segment = renamed[("block", copy, prefix)]
            if int(token[position + 1:]) > segment.highest:
                raise SpefError("%s: node %s is not in its own net" % (where, token))
            return "%s%s%d" % (name, delimiter, segment.base + int(token[position + 1:]))
        return copy_token(copy, prefix) + token[position:]

    # WRITE
    cap_scale = scales["*C_UNIT"]
    res_scale = scales["*R_UNIT"]
    temporary = args.out + ".partial"
    written = 0
    with open(temporary, "w", encoding="utf-8") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("// Written by tests/flat_spef.py from these files\n")
        out.write("// top %s sha256 %s\n" % (top.path, file_sha256(top.path)))
        out.write("// block %s sha256 %s\n" % (block.path, file_sha256(block.path)))
        out.write("// copies %s\n" % " ".join(copies))

        out.write("\n*NAME_MAP\n")
        for token, name in sorted(top.names.items(), key=lambda item: int(item[0])):
            out.write("*%s %s\n" % (token, name))
        for copy, instance in enumerate(copies):
            for token, name in sorted(block.names.items(), key=lambda item: int(item[0])):
                out.write("*%d %s%s%s\n" % (int(token) + offsets[copy], instance, divider, name))

        out.write("\n*PORTS\n")
        for line in top.port_lines:
            out.write(line + "\n")

        # Top nets that stay whole
        for net in top.stream(top_held):
            write_net(out, top, net, lambda token, where: top_node(token, where), 1.0, 1.0, None)
            written += 1

        # Block nets of each copy
        for copy in range(len(copies)):
            skip = set(key[2] for key in block_segments if key[1] == copy)
            rename = lambda token, where, copy=copy: block_node(copy, token, where)
            for net in block.stream(skip):
                write_net(out, block, net, rename, cap_scale, res_scale, lambda token, copy=copy: copy_token(copy, token))
                written += 1

        # Flat nets across a boundary
        for name, order in flat_nets:
            total, text = flat_net(order, top, block, top_node, block_node, copy_of,
                                   cap_scale, res_scale, delimiter)
            out.write("\n*D_NET %s %s\n" % (name, total))
            out.write(text)
            written += 1
    os.replace(temporary, args.out)
    joined = sum(1 for name, order in flat_nets if order[0].side == "top")
    print("flat_spef: %d nets written, %d joined across a boundary, %d copies of %s, %d open ports" % (
        written, joined, len(copies), block.design, len(args.open)))


def write_net(out, spef, net, rename, cap_scale, res_scale, rename_pin):
    number, header = net[0]
    words = header.split()
    name = rename_pin(words[1]) if rename_pin else words[1]
    out.write("\n*D_NET %s %s\n" % (name, scale_value(words[2], cap_scale, spef.location(number))))
    section = None
    for number, line in net[1:]:
        words = line.split()
        if not words:
            continue
        where = spef.location(number)
        keyword = words[0]
        if keyword in ("*CONN", "*CAP", "*RES", "*END"):
            section = keyword
            out.write(keyword + "\n")
            continue
        if section == "*CONN":
            if keyword == "*I" and len(words) >= 3:
                words[1] = rename(words[1], where)
            elif keyword == "*N" and len(words) >= 2:
                words[1] = rename(words[1], where)
            elif keyword == "*P" and len(words) >= 3 and rename_pin is None:
                pass
            else:
                raise SpefError("%s: cannot read connection: %s" % (where, line))
        elif section == "*CAP" and len(words) in (3, 4):
            words[1:-1] = [rename(token, where) for token in words[1:-1]]
            words[-1] = scale_value(words[-1], cap_scale, where)
        elif section == "*RES" and len(words) == 4:
            words[1:3] = [rename(token, where) for token in words[1:3]]
            words[3] = scale_value(words[3], res_scale, where)
        else:
            raise SpefError("%s: cannot read: %s" % (where, line))
        out.write(" ".join(words) + "\n")


def flat_net(order, top, block, top_node, block_node, copy_of, cap_scale, res_scale, delimiter):
    connections = []
    ground = {}
    coupling = []
    resistors = []
    total = 0.0
    for segment in order:
        spef = top if segment.side == "top" else block
        scale_c = 1.0 if segment.side == "top" else cap_scale
        scale_r = 1.0 if segment.side == "top" else res_scale

        def rename(token, where, segment=segment):
            if segment.side == "top":
                return top_node(token, where)
            return block_node(segment.copy, token, where)

        total += float(scale_value(segment.total, scale_c, spef.path))
        for number, words in segment.connections:
            where = spef.location(number)
            words = list(words)
            if words[0] == "*P" and segment.side == "block":
                continue
            if words[0] == "*I":
                if segment.side == "top" and words[1][:split_node(words[1], delimiter)] in copy_of:
                    continue
                words[1] = rename(words[1], where)
            connections.append(" ".join(words))
        for number, words in segment.nodes:
            words = list(words)
            words[1] = rename(words[1], spef.location(number))
            connections.append(" ".join(words))
        for number, words in segment.caps:
            where = spef.location(number)
            nodes = [rename(token, where) for token in words[1:-1]]
            value = float(scale_value(words[-1], scale_c, where))
            if len(nodes) == 1:
                ground[nodes[0]] = ground.get(nodes[0], 0.0) + value
            else:
                coupling.append((nodes, value))
        for number, words in segment.resistors:
            where = spef.location(number)
            nodes = [rename(token, where) for token in words[1:3]]
            resistors.append((nodes, scale_value(words[3], scale_r, where)))

    lines = ["*CONN"]
    lines.extend(connections)
    lines.append("*CAP")
    index = 0
    for node, value in ground.items():
        index += 1
        lines.append("%d %s %.9g" % (index, node, value))
    for nodes, value in coupling:
        index += 1
        lines.append("%d %s %s %.9g" % (index, nodes[0], nodes[1], value))
    lines.append("*RES")
    for index, (nodes, value) in enumerate(resistors, 1):
        lines.append("%d %s %s %s" % (index, nodes[0], nodes[1], value))
    lines.append("*END")
    return "%.9g" % total, "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
