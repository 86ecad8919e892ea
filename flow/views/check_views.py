#!/usr/bin/env python3
"""Liberty and LEF views of a level against its netlist and die."""

import argparse
import re
import sys


class ViewError(Exception):
    pass


def shown(names):
    names = sorted(names)
    text = ", ".join(names[:4])
    if len(names) > 4:
        text += f" and {len(names) - 4} more"
    return text


def bits(name, msb, lsb):
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


# Netlist

PORT_DECLARATION = re.compile(
    r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?([^;]+);", re.M)


def netlist_ports(path, design):
    """Port bits of the design's module, each with its direction."""
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"^\s*module\s+\\?" + re.escape(design) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not module:
        raise ViewError(f"{path}: no module {design}")
    end = text.find("endmodule", module.end())
    if end < 0:
        raise ViewError(f"{path}: module {design} has no endmodule")
    listed = [name.strip().lstrip("\\").strip() for name in module.group(1).split(",") if name.strip()]

    ports = {}
    declared = set()
    for direction, msb, lsb, names in PORT_DECLARATION.findall(text[module.end():end]):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            declared.add(name)
            for bit in (bits(name, msb, lsb) if msb else [name]):
                ports[bit] = direction
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise ViewError(f"{path}: ports without a declaration: {shown(undeclared)}")
    if not ports:
        raise ViewError(f"{path}: module {design} has no ports")
    return ports


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+|.', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []


def liberty_tokens(path):
    with open(path) as liberty:
        text = liberty.read()
    line = 1
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
    return tokens


def parse_liberty(path):
    """The file's top-level groups; every statement must parse."""
    tokens = liberty_tokens(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def statements(group, closing):
        while True:
            if peek() is None:
                if closing:
                    raise ViewError(f"{path}: ends inside {group.kind} from line {group.line}")
                return
            if peek() == "}":
                if not closing:
                    raise ViewError(f"{path}, line {tokens[position][1]}: '}}' without a group")
                take()
                return
            name, line = take()
            if not re.match(r"[A-Za-z_]", name):
                raise ViewError(f"{path}, line {line}: unexpected '{name}'")
            mark = take()[0]
            if mark == ":":
                value = take()[0]
                group.attributes[name] = value.strip('"')
                if peek() == ";":
                    take()
            elif mark == "(":
                args = []
                while peek() != ")":
                    token = take()[0]
                    if token != ",":
                        args.append(token.strip('"').strip())
                take()
                if peek() == "{":
                    take()
                    child = Group(name, args, line)
                    statements(child, True)
                    group.groups.append(child)
                elif peek() == ";":
                    take()
            else:
                raise ViewError(f"{path}, line {line}: '{name}' followed by '{mark}'")

    root = Group("file", [], 1)
    statements(root, False)
    return root.groups


def liberty_ports(path, design):
    """Port bits of the design's cell, each with its direction."""
    libraries = [group for group in parse_liberty(path) if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {}
    for group in library.groups:
        if group.kind == "type" and group.args:
            try:
                types[group.args[0]] = (group.attributes["bit_from"], group.attributes["bit_to"])
            except KeyError:
                raise ViewError(f"{path}, line {group.line}: type {group.args[0]} without bit_from and bit_to")
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [design]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {design}")

    ports = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            for name in group.args:
                ports[name] = group.attributes.get("direction")
        elif group.kind == "bus":
            name = group.args[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}, line {group.line}: bus {name} of unknown type {bus_type}")
            direction = group.attributes.get("direction")
            for bit in bits(name, *types[bus_type]):
                ports[bit] = direction
            for pin in group.groups:
                if pin.kind != "pin":
                    continue
                for member in pin.args:
                    if member.isdigit():
                        member = f"{name}[{member}]"
                    ranged = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", member)
                    for bit in (bits(*ranged.groups()) if ranged else [member]):
                        ports[bit] = pin.attributes.get("direction", direction)
        elif group.kind == "bundle":
            raise ViewError(f"{path}, line {group.line}: bundle groups are not read")
    return ports


# LEF

def lef_tokens(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            tokens.extend((token, number) for token in line.replace(";", " ; ").split())
    return tokens


def parse_lef(path):
    """Each macro's size and its pins with direction, use and shape count."""
    tokens = lef_tokens(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement(first):
        words = [first]
        while words[-1] != ";":
            words.append(take()[0])
        return words[:-1]

    def skip_block(name):
        while True:
            token, _ = take()
            if token == "END" and position < len(tokens) and tokens[position][0] == name:
                take()
                return

    def shapes():
        count = 0
        while True:
            token, _ = take()
            if token == "END":
                return count
            words = statement(token)
            if words[0] in ("RECT", "POLYGON", "VIA"):
                count += 1

    macros = {}
    while position < len(tokens):
        token, line = take()
        if token == "MACRO":
            name = take()[0]
            macro = {"size": None, "pins": {}}
            macros[name] = macro
            while True:
                token, line = take()
                if token == "END":
                    if take()[0] != name:
                        raise ViewError(f"{path}, line {line}: macro {name} not closed")
                    break
                if token == "PIN":
                    pin_name = take()[0]
                    pin = {"direction": None, "use": "SIGNAL", "shapes": 0}
                    macro["pins"][pin_name] = pin
                    while True:
                        token, line = take()
                        if token == "END":
                            if take()[0] != pin_name:
                                raise ViewError(f"{path}, line {line}: pin {pin_name} not closed")
                            break
                        if token == "PORT":
                            pin["shapes"] += shapes()
                            continue
                        words = statement(token)
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1].lower()
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                elif token == "OBS":
                    shapes()
                else:
                    words = statement(token)
                    if words[0] == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise ViewError(f"{path}, line {line}: SIZE reads '{' '.join(words)}'")
                        macro["size"] = (float(words[1]), float(words[3]))
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_block(token)
        elif token == "END":
            if take()[0] != "LIBRARY":
                raise ViewError(f"{path}, line {line}: END outside a block")
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement(token)
        else:
            raise ViewError(f"{path}, line {line}: unexpected '{token}'")
    return macros


# Checks

def compare(kind, view, netlist):
    missing = set(netlist) - set(view)
    extra = set(view) - set(netlist)
    turned = {name for name in set(view) & set(netlist) if view[name] != netlist[name]}
    failures = []
    if missing:
        failures.append(f"{len(missing)} netlist ports missing ({shown(missing)})")
    if extra:
        failures.append(f"{len(extra)} {kind} pins not in the netlist ({shown(extra)})")
    if turned:
        failures.append(f"{len(turned)} pins of another direction ({shown(turned)})")
    return failures


def check_liberty(path, design, netlist):
    ports = liberty_ports(path, design)
    return compare("Liberty", ports, netlist), f"{len(ports)} ports"


def check_lef(path, design, netlist, die):
    macros = parse_lef(path)
    if design not in macros:
        raise ViewError(f"{path}: no macro {design}")
    macro = macros[design]
    signals = {name: pin["direction"] for name, pin in macro["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    failures = compare("LEF", signals, netlist)
    empty = [name for name in signals if macro["pins"][name]["shapes"] == 0]
    if empty:
        failures.append(f"{len(empty)} pins without a shape ({shown(empty)})")
    if macro["size"] is None:
        failures.append("no SIZE")
        return failures, ""
    if any(abs(got - want) > 0.0005 for got, want in zip(macro["size"], die)):
        failures.append("SIZE {:g} BY {:g} against a die of {:g} x {:g} um".format(*macro["size"], *die))
    return failures, "{} pins, {:g} x {:g} um".format(len(signals), *macro["size"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    if args.lef and not args.die:
        parser.error("--lef needs --die")
    if not args.lef and not args.liberty:
        parser.error("name a view to check")

    failed = False
    try:
        netlist = netlist_ports(args.netlist, args.design)
    except (OSError, ViewError) as error:
        print(f"FAIL netlist: {error}")
        print("VIEWS FAIL")
        return 1
    print(f"netlist {args.netlist}: {len(netlist)} ports of {args.design}")

    views = [("Liberty", path, lambda path: check_liberty(path, args.design, netlist)) for path in args.liberty]
    if args.lef:
        views.append(("LEF", args.lef, lambda path: check_lef(path, args.design, netlist, args.die)))
    for kind, path, check in views:
        try:
            failures, summary = check(path)
        except (OSError, IndexError, ValueError, ViewError) as error:
            failures, summary = [str(error)], ""
        if failures:
            failed = True
            for failure in failures:
                print(f"FAIL {kind} {path}: {failure}")
        else:
            print(f"PASS {kind} {path}: {summary}")
    print("VIEWS FAIL" if failed else "VIEWS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
