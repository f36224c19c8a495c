#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SIDES = ("south", "west", "north", "east")
ORDER_WORDS = {"south": "from west to east", "north": "from west to east", "west": "from south to north",
               "east": "from south to north"}
TOLERANCE_UM = 0.0005


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# RTL TOP

def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def read_rtl_ports(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckError(f"{path}: no module {top}")
    body = header.group(1)
    # The port list is the last parenthesised list of the header, after any parameters.
    start = body.rfind("(")
    if start < 0:
        raise CheckError(f"{path}: module {top} has no port list")
    ports = {}
    direction = None
    width = (None, None)
    for item in body[start + 1:].split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|bit)\s+)?(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)", item)
        if not match:
            raise CheckError(f"{path}: port declaration not understood: '{item}'")
        if match.group(1):
            direction = match.group(1)
            width = (match.group(2), match.group(3))
        elif match.group(2):
            width = (match.group(2), match.group(3))
        if direction is None:
            raise CheckError(f"{path}: port {match.group(4)} has no direction")
        for bit in expand(match.group(4), *width):
            ports[bit] = direction
    if not ports:
        raise CheckError(f"{path}: module {top} has no ports")
    return ports


# NETLIST

def read_netlist_ports(path, top):
    text = read_text(path)
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CheckError(f"{path}: module {top} does not end")
    close = text.find(");", start.end(), end)
    if close < 0:
        raise CheckError(f"{path}: port list of {top} does not end")
    listed = [name.strip() for name in text[start.end():close].split(",")]
    declared = {}
    for line in text[close + 2:end].splitlines():
        match = re.match(r"\s*(input|output|inout)\b\s*(.*?)\s*;\s*$", line)
        if not match:
            continue
        declaration = re.fullmatch(r"(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_]\w*)", match.group(2))
        if not declaration:
            raise CheckError(f"{path}: port declaration not understood: '{line.strip()}'")
        name = declaration.group(3).lstrip("\\")
        declared[name] = (match.group(1), declaration.group(1), declaration.group(2))
    ports = {}
    for name in listed:
        name = name.lstrip("\\")
        if name not in declared:
            raise CheckError(f"{path}: port {name} of {top} is listed but not declared")
        direction, msb, lsb = declared[name]
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    if len(listed) != len(declared):
        raise CheckError(f"{path}: {len(declared)} ports declared but {len(listed)} listed")
    return ports


# DEF OUTLINE

def read_def_die(path):
    units = None
    try:
        with open(path) as lines:
            for line in lines:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                if line.lstrip().startswith("DIEAREA"):
                    match = re.fullmatch(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*", line)
                    if not match or units is None:
                        raise CheckError(f"{path}: die area not understood: '{line.strip()}'")
                    return tuple(int(value) / units for value in match.groups())
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    raise CheckError(f"{path}: no DIEAREA ahead of the components")


# LEF

class LefReader:
    def __init__(self, path):
        self.path = path
        text = re.sub(r"#[^\n]*", " ", read_text(path))
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 3):self.position + 3])
        raise CheckError(f"{self.path}: {message} near '{context}'")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("file ends early")
        self.position += 1
        return self.tokens[self.position - 1]

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def shapes(self, shapes):
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return
            words = self.statement()
            if keyword == "LAYER":
                layer = words[0]
            elif keyword == "RECT":
                if words and words[0] == "MASK":
                    words = words[2:]
                if layer is None or len(words) != 4:
                    self.fail("rectangle not understood")
                x1, y1, x2, y2 = (float(value) for value in words)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                self.fail(f"{keyword} in a port or obstruction not understood")

    def pin(self, name):
        pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            keyword = self.next()
            if keyword == "PORT":
                self.shapes(pin["shapes"])
            elif keyword == "END":
                if self.next() != name:
                    self.fail(f"pin {name} not closed")
                return pin
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = self.statement()[0]
            elif keyword.startswith("ANTENNA"):
                self.statement()
            else:
                self.fail(f"{keyword} in pin {name} not understood")

    def macro(self, name):
        macro = {"pins": {}, "obstructions": [], "size": None, "origin": (0.0, 0.0)}
        while True:
            keyword = self.next()
            if keyword == "PIN":
                pin_name = self.next()
                if pin_name in macro["pins"]:
                    self.fail(f"pin {pin_name} given twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif keyword == "OBS":
                self.shapes(macro["obstructions"])
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE not understood")
                macro["size"] = (float(words[0]), float(words[2]))
            elif keyword == "ORIGIN":
                words = self.statement()
                macro["origin"] = (float(words[0]), float(words[1]))
            elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                self.statement()
            elif keyword == "END":
                if self.next() != name:
                    self.fail(f"macro {name} not closed")
                return macro
            else:
                self.fail(f"{keyword} in macro {name} not understood")

    def macros(self):
        found = {}
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID"):
                self.statement()
            elif keyword == "UNITS":
                while self.tokens[self.position:self.position + 2] != ["END", "UNITS"]:
                    self.statement()
                self.position += 2
            elif keyword == "MACRO":
                name = self.next()
                found[name] = self.macro(name)
            elif keyword == "END" and self.next() == "LIBRARY":
                return found
            else:
                self.fail(f"{keyword} not understood")
        self.fail("no END LIBRARY")


def read_lef(path, top):
    macros = LefReader(path).macros()
    if list(macros) != [top]:
        raise CheckError(f"{path}: macros {', '.join(macros) or 'none'}, expected {top} alone")
    return macros[top]


# LIBERTY

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, default=None):
        return self.attributes.get(name, [default])[0]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    line = 1
    for match in re.finditer(r'\n|[ \t\r]+|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        token = match.group(0)
        if token == "\n":
            line += 1
        elif not token.isspace():
            yield token, line


def read_liberty(path):
    text = read_text(path)
    tokens = list(liberty_tokens(text))
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise CheckError(f"{path}:{line}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("file ends early")
        position += 1
        return tokens[position - 1][0]

    def parse_group_body(group):
        nonlocal position
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = []
                while True:
                    token = take()
                    if token == ";":
                        break
                    value.append(token.strip('"'))
                group.attributes.setdefault(name, []).append(" ".join(value))
            elif mark == "(":
                arguments = []
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ",":
                        arguments.append(token.strip('"'))
                following = take()
                if following == "{":
                    child = Group(name, arguments)
                    parse_group_body(child)
                    group.groups.append(child)
                elif following == ";":
                    group.attributes.setdefault(name, []).append(arguments)
                else:
                    position -= 1
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                fail(f"'{name} {mark}' not understood")

    if take() != "library" or take() != "(":
        fail("no library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        fail("library header not understood")
    library = Group("library", [name])
    parse_group_body(library)
    if position != len(tokens):
        fail("text after the library group")
    return library


def liberty_cell(library, top, path):
    cells = [cell for cell in library.children("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {top}")
    return cells[0]


def liberty_pins(cell, path):
    pins = {}
    for group in cell.children("pin"):
        pins[group.arguments[0]] = group
    for bus in cell.children("bus"):
        inner = bus.children("pin")
        if not inner:
            raise CheckError(f"{path}: bus {bus.arguments[0]} without bit pins cannot be checked")
        for group in inner:
            if group.attribute("direction") is None:
                group.attributes["direction"] = [bus.attribute("direction")]
            pins[group.arguments[0]] = group
    return pins


# CHECKS

def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(shapes, width, height):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if abs(y1) <= TOLERANCE_UM:
            sides.add("south")
        if abs(x1) <= TOLERANCE_UM:
            sides.add("west")
        if abs(y2 - height) <= TOLERANCE_UM:
            sides.add("north")
        if abs(x2 - width) <= TOLERANCE_UM:
            sides.add("east")
    return sides


def read_pin_order(path, side):
    lines = read_text(path).splitlines()
    if not any(line.startswith("#") and ORDER_WORDS[side] in line for line in lines):
        raise CheckError(f"{path}: no comment states the order {ORDER_WORDS[side]}")
    names = []
    header = False
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        if not header:
            if line.strip() != "pin,group":
                raise CheckError(f"{path}: header '{line.strip()}', expected 'pin,group'")
            header = True
            continue
        fields = line.split(",")
        if len(fields) != 2 or not fields[0]:
            raise CheckError(f"{path}: line '{line}' not understood")
        names.append(fields[0])
    return names


def check(arguments):
    faults = []
    notes = []
    views = arguments.views
    top = arguments.top

    def expect(condition, message):
        if not condition:
            faults.append(message)

    required = [f"{top}.lef", f"{top}.v", f"{top}_pg.v", f"{top}.gds", "func.sdc", "shift.sdc", "capture.sdc"]
    required += [f"{top}_{corner}.lib" for corner in arguments.corners]
    required += [f"{top}_{corner}.spef" for corner in arguments.corners]
    missing = [name for name in required if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        raise CheckError(f"missing or empty in {views}: {', '.join(missing)}")

    rtl = read_rtl_ports(arguments.rtl, top)
    notes.append(f"RTL {arguments.rtl}: {len(rtl)} port bits")

    # Netlists
    for name, supplies in ((f"{top}.v", {}), (f"{top}_pg.v", {"VDD": "inout", "VSS": "inout"})):
        ports = read_netlist_ports(views / name, top)
        expected = dict(rtl, **supplies)
        for bit in sorted(set(expected) - set(ports)):
            faults.append(f"{name}: no port {bit}")
        for bit in sorted(set(ports) - set(expected)):
            faults.append(f"{name}: port {bit} is not in the RTL")
        for bit in sorted(set(ports) & set(expected)):
            expect(ports[bit] == expected[bit], f"{name}: {bit} is {ports[bit]}, the RTL has {expected[bit]}")
        notes.append(f"{name}: {len(ports)} port bits")

    # Outline
    x1, y1, x2, y2 = read_def_die(arguments.def_path)
    width, height = x2 - x1, y2 - y1
    lef = read_lef(views / f"{top}.lef", top)
    expect(lef["size"] is not None, "LEF: no SIZE")
    if lef["size"]:
        expect(abs(lef["size"][0] - width) <= TOLERANCE_UM and abs(lef["size"][1] - height) <= TOLERANCE_UM,
               f"LEF: SIZE {lef['size'][0]:.3f} BY {lef['size'][1]:.3f}, the DEF die is {width:.3f} by {height:.3f}")
    expect((x1, y1) == (0, 0) and lef["origin"] == (0.0, 0.0),
           f"LEF origin {lef['origin']} or DEF die origin ({x1}, {y1}) is not at zero")
    notes.append(f"outline: {width:.3f} x {height:.3f} um")

    # Pins of the LEF
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for bit in sorted(set(rtl) - set(signals)):
        faults.append(f"LEF: no pin {bit}")
    for bit in sorted(set(signals) - set(rtl)):
        faults.append(f"LEF: pin {bit} is not in the RTL")
    for bit in sorted(set(signals) & set(rtl)):
        direction = (signals[bit]["direction"] or "").lower()
        expect(direction == rtl[bit], f"LEF: {bit} is {direction or 'without direction'}, the RTL has {rtl[bit]}")
    for name, pin in signals.items():
        expect(pin["shapes"], f"LEF: pin {name} has no shape")
        for shape in pin["shapes"]:
            expect(shape[0] in arguments.signal_layers, f"LEF: pin {name} on {shape[0]}, not a signal layer")
    for use in ("POWER", "GROUND"):
        pins = [pin for pin in supplies.values() if pin["use"] == use]
        expect(pins, f"LEF: no {use} pin")
        for pin in pins:
            layers = {shape[0] for shape in pin["shapes"]}
            expect(layers == {arguments.supply_layer},
                   f"LEF: supply pin {pin['name']} on {', '.join(sorted(layers)) or 'nothing'}, expected {arguments.supply_layer}")
    notes.append(f"LEF: {len(signals)} signal pins, supply pins {', '.join(sorted(supplies))}")

    # Obstructions
    obstructions = lef["obstructions"]
    expect(obstructions, "LEF: no obstructions")
    blocked_layers = {shape[0] for shape in obstructions}
    for layer in arguments.signal_layers:
        expect(layer in blocked_layers, f"LEF: no obstruction on {layer}")
    by_layer = {}
    for shape in obstructions:
        by_layer.setdefault(shape[0], []).append(shape[1:])
        expect(shape[1] >= -TOLERANCE_UM and shape[2] >= -TOLERANCE_UM and shape[3] <= width + TOLERANCE_UM
               and shape[4] <= height + TOLERANCE_UM, f"LEF: obstruction {shape} leaves the outline")
    covered = []
    for name, pin in lef["pins"].items():
        for shape in pin["shapes"]:
            if any(overlaps(shape[1:], rect) for rect in by_layer.get(shape[0], [])):
                covered.append(name)
                break
    expect(not covered, f"LEF: obstructions cover {len(covered)} pins on their own layer, "
                        f"such as {', '.join(sorted(covered)[:5])}")
    notes.append(f"LEF: {len(obstructions)} obstruction rectangles on {', '.join(sorted(blocked_layers))}")

    # Pin sides and order
    order = {}
    for side in SIDES:
        path = arguments.pins / f"{side}.csv"
        order[side] = read_pin_order(path, side) if path.exists() else []
    listed = [name for side in SIDES for name in order[side]]
    expect(len(listed) == len(set(listed)), "pin order files name a pin more than once")
    for bit in sorted(set(rtl) - set(listed)):
        faults.append(f"pin order: {bit} is on no side")
    placed = {side: [] for side in SIDES}
    for name, pin in signals.items():
        touched = pin_side(pin["shapes"], width, height)
        if len(touched) != 1:
            faults.append(f"LEF: pin {name} touches {len(touched)} sides")
            continue
        side = touched.pop()
        axis = 1 if side in ("west", "east") else 0
        placed[side].append((min((shape[1 + axis] + shape[3 + axis]) / 2 for shape in pin["shapes"]), name))
    for side in SIDES:
        found = [name for _, name in sorted(placed[side])]
        for name in sorted(set(order[side]) - set(found)):
            faults.append(f"LEF: {name} is not on the {side} edge, where the pin order puts it")
        for name in sorted(set(found) - set(order[side])):
            faults.append(f"LEF: {name} is on the {side} edge, which the pin order does not give it")
        common = set(found) & set(order[side])
        in_lef = [name for name in found if name in common]
        in_order = [name for name in order[side] if name in common]
        if in_lef != in_order:
            first = next(index for index, (a, b) in enumerate(zip(in_lef, in_order)) if a != b)
            faults.append(f"LEF: {side} pins out of order from position {first}: {in_lef[first]} where the pin order has {in_order[first]}")
        notes.append(f"{side} edge: {len(found)} pins")

    # Liberty models
    conditions = {}
    for corner in arguments.corners:
        path = views / f"{top}_{corner}.lib"
        library = read_liberty(path)
        expect(library.arguments[0].lower().endswith(corner), f"{path.name}: library {library.arguments[0]} is not named for {corner}")
        conditions[corner] = tuple(library.attribute(name) for name in ("nom_process", "nom_voltage", "nom_temperature"))
        cell = liberty_cell(library, top, path)
        pins = liberty_pins(cell, path)
        for bit in sorted(set(signals) - set(pins)):
            faults.append(f"{path.name}: no pin {bit}")
        for bit in sorted(set(pins) - set(signals)):
            faults.append(f"{path.name}: pin {bit} is not in the LEF")
        for bit in sorted(set(pins) & set(signals)):
            direction = pins[bit].attribute("direction")
            expect(direction == (signals[bit]["direction"] or "").lower(),
                   f"{path.name}: {bit} is {direction}, the LEF has {signals[bit]['direction']}")
        supply_pins = {group.arguments[0] for group in cell.children("pg_pin")}
        expect(supply_pins == set(supplies), f"{path.name}: supply pins {sorted(supply_pins)}, the LEF has {sorted(supplies)}")
        notes.append(f"{path.name}: library {library.arguments[0]}, {len(pins)} pins, "
                     f"process {conditions[corner][0]}, {conditions[corner][1]} V, {conditions[corner][2]} C")
    expect(len(set(conditions.values())) == len(conditions), "two Liberty files have the same operating conditions")

    # Remaining files
    gds = (views / f"{top}.gds").read_bytes()[:4]
    expect(gds == b"\x00\x06\x00\x02", f"{top}.gds does not begin with a GDS header record")
    for corner in arguments.corners:
        path = views / f"{top}_{corner}.spef"
        with open(path) as spef:
            head = [spef.readline() for _ in range(2)]
        expect(head[0].startswith("*SPEF") and head[1].strip() == f'*DESIGN "{top}"',
               f"{path.name}: no SPEF header for {top}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Agreement of a hand-off view folder with the RTL, the DEF and the pin order.")
    parser.add_argument("views", type=pathlib.Path, help="folder of the views")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="DEF of the same database")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="RTL file of the top module")
    parser.add_argument("--pins", type=pathlib.Path, required=True, help="folder of the pin order files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corner suffixes of the Liberty and SPEF files")
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    arguments = parser.parse_args()

    try:
        faults, notes = check(arguments)
    except CheckError as error:
        print(f"views check: cannot run: {error}")
        return 2
    for note in notes:
        print(f"  {note}")
    for fault in faults[:40]:
        print(f"  FAULT {fault}")
    if len(faults) > 40:
        print(f"  ... and {len(faults) - 40} more faults")
    verdict = "PASS" if not faults else "FAIL"
    print(f"views check: {arguments.views}: {len(faults)} faults, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
