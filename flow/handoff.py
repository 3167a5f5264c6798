#!/usr/bin/env python3
import argparse
import os
import re
import sys


class ViewError(Exception):
    pass


def read_text(path):
    with open(path, encoding="utf-8", errors="strict") as stream:
        return stream.read()


def bus_bits(name, first, last):
    step = 1 if last >= first else -1
    return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]


def listed(names, limit=5):
    names = sorted(names)
    text = " ".join(names[:limit])
    if len(names) > limit:
        text += " and %d more" % (len(names) - limit)
    return text


# NETLIST
def netlist_ports(path, module):
    text = read_text(path)
    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        raise ViewError("no module %s" % module)
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ViewError("module %s has no endmodule" % module)
    body = text[start.end():end]
    header = body[:body.find(";")]
    names = [name.strip().lstrip("\\") for name in header.rstrip().rstrip(")").split(",") if name.strip()]

    ports = {}
    declared = set()
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?([^;]+);"
    for match in re.finditer(pattern, body, re.M):
        direction, first, last, items = match.groups()
        for item in items.split(","):
            name = item.strip().lstrip("\\")
            declared.add(name)
            bits = [name] if first is None else bus_bits(name, int(first), int(last))
            for bit in bits:
                ports[bit] = direction
    undeclared = [name for name in names if name not in declared]
    if undeclared:
        raise ViewError("ports without a direction: %s" % listed(undeclared))
    if not ports:
        raise ViewError("module %s has no ports" % module)
    return ports


def compare(ports, pins, netlist):
    problems = []
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    if missing:
        problems.append("missing pins %s" % listed(missing))
    if extra:
        problems.append("pins not in %s: %s" % (netlist, listed(extra)))
    for name in sorted(set(ports) & set(pins)):
        if pins[name] != ports[name]:
            problems.append("%s is %s, the netlist has %s" % (name, pins[name] or "without direction", ports[name]))
    return problems


# LEF
def lef_tokens(path):
    tokens = []
    for line in read_text(path).splitlines():
        line = line.split("#", 1)[0]
        tokens.extend(re.findall(r'"[^"]*"|;|[^\s;]+', line))
    return tokens


def read_lef(path, module):
    tokens = lef_tokens(path)
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position == len(tokens):
            raise ViewError("statement %s has no ';'" % " ".join(tokens[start:start + 3]))
        position += 1
        return tokens[start:position - 1]

    def expect(count):
        if position + count > len(tokens):
            raise ViewError("ends inside MACRO %s" % module)

    while tokens[position:position + 2] != ["MACRO", module]:
        if position == len(tokens):
            raise ViewError("no MACRO %s" % module)
        if tokens[position] == "BUSBITCHARS" and tokens[position + 1:position + 2] != ['"[]"']:
            raise ViewError("bus bits are not written with []")
        position += 1
    position += 2

    pins = {}
    uses = {}
    shapes = {}
    obstructions = set()
    while True:
        expect(1)
        keyword = tokens[position]
        if keyword == "END":
            if tokens[position + 1:position + 2] != [module]:
                raise ViewError("MACRO %s ends on a bare END" % module)
            break
        if keyword == "PIN":
            expect(2)
            name = tokens[position + 1]
            position += 2
            pins[name] = None
            uses[name] = "SIGNAL"
            shapes[name] = 0
            while True:
                expect(2)
                if tokens[position:position + 2] == ["END", name]:
                    position += 2
                    break
                if tokens[position] == "PORT":
                    position += 1
                    while True:
                        expect(1)
                        if tokens[position] == "END":
                            position += 1
                            break
                        words = statement()
                        if words[0] in ("RECT", "POLYGON"):
                            shapes[name] += 1
                    continue
                words = statement()
                if words[0] == "DIRECTION":
                    pins[name] = words[1].lower()
                elif words[0] == "USE":
                    uses[name] = words[1]
        elif keyword == "OBS":
            position += 1
            layer = None
            while True:
                expect(1)
                if tokens[position] == "END":
                    position += 1
                    break
                words = statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON") and layer:
                    obstructions.add(layer)
        else:
            statement()
    return pins, uses, shapes, obstructions


def check_lef(path, arguments, ports):
    pins, uses, shapes, obstructions = read_lef(path, arguments.module)
    problems = []
    supplies = ((arguments.power, "POWER"), (arguments.ground, "GROUND"))
    for name, use in supplies:
        if name not in pins:
            problems.append("no supply pin %s" % name)
        elif uses[name] != use:
            problems.append("%s is not USE %s" % (name, use))
        pins.pop(name, None)
    bare = [name for name in pins if shapes[name] == 0]
    if bare:
        problems.append("pins without a shape: %s" % listed(bare))
    absent = [layer for layer in arguments.obstructions if layer not in obstructions]
    if not obstructions:
        problems.append("no obstructions")
    elif absent:
        problems.append("no obstruction on %s" % " ".join(absent))
    problems += compare(ports, pins, os.path.basename(arguments.netlist))
    summary = "%d signal pins match the netlist, %s USE POWER, %s USE GROUND, obstructions on %s" % (
        len(pins), arguments.power, arguments.ground, " ".join(sorted(obstructions)))
    return problems, summary


# LIBERTY
class Group:
    def __init__(self, kind, names, parent):
        self.kind = kind
        self.names = names
        self.name = ", ".join(names)
        self.parent = parent
        self.attributes = {}
        self.children = []


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), read_text(path), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("file", [], None)
    group = root
    for number, line in enumerate(text.splitlines(), 1):
        pending = ""
        for token in re.findall(r'"(?:[^"\\]|\\.)*"|[{};]|[^"{};]+', line) + [";"]:
            if token not in "{};":
                pending += token
                continue
            statement = pending.strip()
            pending = ""
            if token == "{":
                header = re.fullmatch(r"(\w+)\s*\((.*)\)", statement)
                if not header:
                    raise ViewError("line %d: group %r not understood" % (number, statement))
                names = [name.strip().strip('"') for name in header.group(2).split(",")]
                child = Group(header.group(1), names, group)
                group.children.append(child)
                group = child
                continue
            if statement:
                simple = re.fullmatch(r"(\w+)\s*:\s*(.*)", statement)
                if simple:
                    group.attributes[simple.group(1)] = simple.group(2).strip().strip('"')
                elif not re.fullmatch(r"\w+\s*\(.*\)", statement):
                    raise ViewError("line %d: %r not understood" % (number, statement))
            if token == "}":
                if group is root:
                    raise ViewError("line %d: '}' without a group" % number)
                group = group.parent
    if group is not root:
        raise ViewError("group %s(%s) is not closed" % (group.kind, group.name))
    return root


def liberty_pins(path, module):
    root = read_liberty(path)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError("%d library groups" % len(libraries))
    library = libraries[0]
    types = {}
    for group in library.children:
        if group.kind == "type":
            try:
                types[group.name] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError("type %s has no bit_from and bit_to" % group.name)
    cells = [group for group in library.children if group.kind == "cell" and group.name == module]
    if len(cells) != 1:
        raise ViewError("%d cells named %s" % (len(cells), module))

    pins = {}
    supplies = []
    for group in cells[0].children:
        direction = group.attributes.get("direction")
        if group.kind == "pg_pin":
            supplies += group.names
        elif group.kind == "pin":
            for name in group.names:
                pins[name] = direction
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError("bus %s has no known bus_type" % group.name)
            bits = bus_bits(group.name, *types[bus_type])
            for bit in bits:
                pins[bit] = direction
            for member in group.children:
                for name in member.names if member.kind == "pin" else []:
                    if name not in bits:
                        raise ViewError("pin %s is not a bit of bus %s" % (name, group.name))
                    pins[name] = member.attributes.get("direction", direction)
    return pins, supplies


def check_liberty(path, arguments, ports):
    pins, supplies = liberty_pins(path, arguments.module)

    # OpenSTA's timing model lists the supplies as input pins, so they are
    # set aside by name and reported.
    notes = []
    for name in (arguments.power, arguments.ground):
        if name in pins:
            notes.append("%s as %s pin" % (name, pins.pop(name) or "plain"))
        elif name in supplies:
            notes.append("%s as pg_pin" % name)
    problems = compare(ports, pins, os.path.basename(arguments.netlist))
    summary = "%d pins match the netlist" % len(pins)
    if notes:
        summary += ", supply " + ", ".join(notes)
    return problems, summary


# VIEWS
def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True, help="the block that the LEF and Liberty describe")
    parser.add_argument("--netlist", required=True, help="the block's netlist, source of its ports")
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    parser.add_argument("--obstructions", nargs="+", required=True, help="layers the abstract must block")
    parser.add_argument("--views", nargs="+", required=True)
    return parser.parse_args()


def main():
    options = arguments()
    try:
        ports = netlist_ports(options.netlist, options.module)
        reference = None
    except (OSError, UnicodeDecodeError, ViewError) as error:
        ports = None
        reference = "no ports from %s: %s" % (options.netlist, error)

    failed = []
    for path in options.views:
        if not os.path.isfile(path):
            problems, summary = ["missing"], ""
        elif os.path.getsize(path) == 0:
            problems, summary = ["empty"], ""
        else:
            problems, summary = [], "%d bytes" % os.path.getsize(path)
            extension = os.path.splitext(path)[1]
            try:
                if extension in (".lef", ".lib") and ports is None:
                    problems = [reference]
                elif extension == ".lef":
                    problems, summary = check_lef(path, options, ports)
                elif extension == ".lib":
                    problems, summary = check_liberty(path, options, ports)
                elif os.path.realpath(path) == os.path.realpath(options.netlist):
                    if ports is None:
                        problems = [reference]
                    else:
                        summary = "module %s, %d ports" % (options.module, len(ports))
            except (OSError, UnicodeDecodeError, ViewError) as error:
                problems = [str(error)]
        if problems:
            failed.append(path)
            print("FAIL %s: %s" % (path, "; ".join(problems)))
        else:
            print("PASS %s: %s" % (path, summary))

    if failed:
        print("FAIL %d of %d views: %s" % (len(failed), len(options.views), " ".join(failed)))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
