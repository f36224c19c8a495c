#!/usr/bin/env python3
"""Reset-use check: where the output of a reset synchronizer may reach a register.

A reset synchronizer asserts its output asynchronously. A register that takes that
output as data at an edge may see it while it changes, and registers that decide on
it together may then decide differently. The check therefore allows the output to
reach a register only

- as a synchronous reset: with the reset asserted, the register's next state is a
  constant whatever every other signal is (three-valued simulation of its input cone,
  every register output and input port unknown but the case constants);
- as the first stage of a synchronizer (an instance name that --synchronizer
  matches), which samples it once for all the registers behind it;
- at an asynchronous clear or preset pin.

Anything else fails: a register whose next state still depends on other signals
while the reset is asserted has taken the reset as a qualifier. Outputs that the
reset reaches are listed, not judged. The check reads a gate netlist and the Liberty
files of its cells, holds the case constants (test_mode and scan_en low by default,
the functional mode), and fails when it cannot run: no source found, a cell without
a Liberty description, or an expression it cannot parse.

Usage: reset_use.py --netlist FILE --liberty FILE [--liberty FILE ...]
           [--source REGEX] [--sources N] [--synchronizer REGEX] [--case NET=V ...]
"""

import argparse
import gzip
import itertools
import re
import sys

X = 2  # unknown, beside 0 and 1


# LIBERTY
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def group_body(text, start):
    """Text of the brace group whose '{' is at or after start, and the index after it."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index], index + 1
    raise ValueError("unbalanced braces")


def top_groups(body, kind):
    """(argument, body) of each group of the given kind directly inside body."""
    result = []
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return result
        inner, end = group_body(body, match.end() - 1)
        result.append((match.group(1).strip().strip('"'), inner))
        position = end


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"([^\"]*)\"", body)
    if match:
        return match.group(1)
    match = re.search(r"\b" + name + r"\s*:\s*([^;\s]+)\s*;", body)
    return match.group(1) if match else None


def strip_groups(body, kinds):
    """The body without the nested groups whose names are listed (timing tables and such)."""
    out = []
    position = 0
    pattern = re.compile(r"\b(" + "|".join(kinds) + r")\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if not match:
            out.append(body[position:])
            return "".join(out)
        out.append(body[position:match.start()])
        _, position = group_body(body, match.end() - 1)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # output pin -> function text, or None
        self.clocks = set()
        self.async_pins = set()
        self.data_function = None  # next-state function of a register, over its pins
        self.sequential = False
        self.kind = "logic"


def parse_cell(name, body):
    cell = Cell(name)
    slim = strip_groups(body, ["timing", "internal_power", "leakage_power", "pg_pin"])
    pins = top_groups(slim, "pin")
    for pin_names, pin_body in pins:
        direction = attribute(pin_body, "direction")
        for pin in [p.strip() for p in pin_names.split(",")]:
            if direction == "input":
                cell.inputs.append(pin)
                if attribute(pin_body, "clock") == "true" or attribute(pin_body, "clock_gate_clock_pin") == "true":
                    cell.clocks.add(pin)
            elif direction == "output":
                cell.outputs[pin] = attribute(pin_body, "function")
    for bus_name, bus_body in top_groups(slim, "bus"):
        direction = attribute(bus_body, "direction")
        for pin_names, _ in top_groups(bus_body, "pin"):
            for pin in pin_names.split(","):
                pin = pin.strip()
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = None
        if not top_groups(bus_body, "pin"):
            # a bus without per-bit pins names its bits as bus[i] in the netlist
            if direction == "input":
                cell.inputs.append(bus_name + "[*]")
            elif direction == "output":
                cell.outputs[bus_name + "[*]"] = None
    flops = top_groups(slim, "ff")
    latches = top_groups(slim, "latch")
    if attribute(slim, "clock_gating_integrated_cell"):
        cell.sequential = True
        cell.kind = "clock gate"
        enables = [p for p, b in pins if attribute(b, "clock_gate_enable_pin") == "true"
                   or attribute(b, "clock_gate_test_pin") == "true"]
        cell.data_function = " + ".join(enables)
    elif flops:
        cell.sequential = True
        cell.kind = "register"
        ff_body = flops[0][1]
        cell.data_function = attribute(ff_body, "next_state")
        cell.clocks.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", attribute(ff_body, "clocked_on") or ""))
        for key in ("clear", "preset"):
            cell.async_pins.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", attribute(ff_body, key) or ""))
    elif latches:
        cell.sequential = True
        cell.kind = "latch"
        cell.data_function = attribute(latches[0][1], "data_in")
        cell.clocks.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", attribute(latches[0][1], "enable") or ""))
    elif any(function is None for function in cell.outputs.values()):
        # a macro: its outputs have no function, so each input is judged on its own
        cell.sequential = True
        cell.kind = "macro"
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body, _ = group_body(text, match.end() - 1)
            cells[name] = parse_cell(name, body)
    return cells


# BOOLEAN FUNCTIONS
def compile_function(text):
    """A Liberty function as a Python function of a dict of 0/1 pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError("cannot parse function '%s'" % text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            node = ("or", node, right)
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            node = ("xor", node, right)
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_not()
            node = ("and", node, right)
        return node

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("cannot parse function '%s'" % text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("cannot parse function '%s'" % text)
        return ("pin", token)

    tree = parse_or()
    if peek() is not None:
        raise ValueError("cannot parse function '%s'" % text)

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - evaluate(node[1], values)
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def pins_of(node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(pins_of(child) for child in node[1:]))

    return (lambda values: evaluate(tree, values)), sorted(pins_of(tree))


def three_valued(function, pins, values):
    """The function's value over pins whose values may be X: 0, 1 or X."""
    unknown = [pin for pin in pins if values[pin] == X]
    result = None
    for bits in itertools.product((0, 1), repeat=len(unknown)):
        trial = dict(values)
        trial.update(zip(unknown, bits))
        value = function(trial)
        if result is None:
            result = value
        elif result != value:
            return X
    return result


def sensitive(function, pins, values, pin):
    """Whether some assignment of the unknown pins lets this pin change the function."""
    others = [p for p in pins if p != pin and values[p] == X]
    for bits in itertools.product((0, 1), repeat=len(others)):
        trial = dict(values)
        trial.update(zip(others, bits))
        trial[pin] = 0
        low = function(trial)
        trial[pin] = 1
        if function(trial) != low:
            return True
    return False


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ident = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    ranges = {}
    ports = {}
    instances = []
    assigns = []
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        if head == "endmodule":
            rest = statement[len("endmodule"):].strip()
            if rest:
                raise ValueError("cannot parse after endmodule: %s" % rest[:60])
            continue
        match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if match:
            kind, high, low = match.group(1), match.group(2), match.group(3)
            for name in match.group(4).split(","):
                name = name.strip()
                if high is not None:
                    ranges[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    ports[name] = kind
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if match:
            assigns.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = re.match(r"(" + ident + r")\s+(" + ident + r")\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError("cannot parse netlist statement: %s" % statement[:80])
        cell, name, body = match.group(1), match.group(2), match.group(3)
        connections = {}
        for pin, expression in re.findall(r"\.(" + ident + r")\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            connections[pin] = expression
        if connections:  # fill, tap and other cells without pins carry no signal
            instances.append((cell, name.lstrip("\\"), connections))
    if modules != 1:
        raise ValueError("expected one flat module, found %d" % modules)
    return ranges, ports, instances, assigns


def expand(expression, ranges):
    """The bits of a connection expression, most significant first."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError("cannot parse concatenation %s" % expression[:60])
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, ranges))
        return bits
    match = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
    if match:
        width = int(match.group(1))
        digits = match.group(3).replace("_", "")
        value = int(digits, 2 if match.group(2) == "b" else 16)
        return ["1'b%d" % ((value >> index) & 1) for index in reversed(range(width))]
    match = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
    if not match:
        raise ValueError("cannot parse net expression %s" % expression[:60])
    name = match.group(1).lstrip("\\")
    if match.group(2) is None:
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def split_top(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


# CHECK
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--source", default=r"reset_sync\.u_bypass\.u_select$",
                        help="instances whose outputs are reset synchronizer outputs")
    parser.add_argument("--sources", type=int, default=0, help="number of sources expected")
    parser.add_argument("--synchronizer", default=r"(^|\.)u_[A-Za-z0-9_]*\.first_stage(\[\d+\])?\$",
                        help="register instance names that are the first stage of a synchronizer")
    parser.add_argument("--case", action="append", default=["test_mode=0", "scan_en=0"])
    parser.add_argument("--name", default="")
    args = parser.parse_args()
    label = "reset use%s" % (" (" + args.name + ")" if args.name else "")

    def fail(text):
        print("%s: FAIL, %s" % (label, text))
        sys.exit(1)

    try:
        ranges, ports, instances, assigns = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        fail("netlist: %s" % error)
    wanted = {cell for cell, _, _ in instances}
    try:
        cells = read_liberty(args.liberty, wanted)
    except (OSError, ValueError) as error:
        fail("liberty: %s" % error)
    missing = sorted(wanted - set(cells))
    if missing:
        fail("no Liberty description of %s" % ", ".join(missing[:5]))

    # Pins of each cell, bit by bit, and the functions compiled once per cell.
    functions = {}
    try:
        for cell in cells.values():
            for pin, text in cell.outputs.items():
                if text is not None:
                    functions[(cell.name, pin)] = compile_function(text)
            if cell.data_function:
                functions[(cell.name, "@data")] = compile_function(cell.data_function)
    except ValueError as error:
        fail(str(error))

    driver = {}  # net -> (instance index, output pin)
    loads = {}  # net -> [(instance index, input pin)]
    instance_pins = []  # per instance: input pin -> net, output pin -> net
    for index, (cell_name, name, connections) in enumerate(instances):
        cell = cells[cell_name]
        inputs = {}
        outputs = {}
        for pin, expression in connections.items():
            try:
                bits = expand(expression, ranges)
            except ValueError as error:
                fail("netlist: %s at %s" % (error, name))
            pin_bits = [pin] if len(bits) <= 1 else ["%s[%d]" % (pin, len(bits) - 1 - k) for k in range(len(bits))]
            for pin_bit, net in zip(pin_bits, bits):
                base = pin_bit.split("[")[0]
                is_output = pin_bit in cell.outputs or pin in cell.outputs or base + "[*]" in cell.outputs
                is_input = pin_bit in cell.inputs or pin in cell.inputs or base + "[*]" in cell.inputs
                if is_output:
                    outputs[pin_bit] = net
                    if net in driver:
                        fail("net %s has two drivers" % net)
                    driver[net] = (index, pin_bit)
                elif is_input:
                    inputs[pin_bit] = net
                    loads.setdefault(net, []).append((index, pin_bit))
                else:
                    fail("pin %s of %s is not in the Liberty description of %s" % (pin_bit, name, cell_name))
        instance_pins.append((inputs, outputs))
    aliases = {}
    for left, right in assigns:
        try:
            left_bits, right_bits = expand(left, ranges), expand(right, ranges)
        except ValueError as error:
            fail("netlist: %s" % error)
        if len(left_bits) != len(right_bits):
            fail("assign of unequal widths: %s" % left)
        for target, origin in zip(left_bits, right_bits):
            aliases[target] = origin
            loads.setdefault(origin, []).append((-1, target))

    case = {}
    for item in args.case:
        net, _, value = item.partition("=")
        if net not in ports or ports[net] != "input" or value not in ("0", "1"):
            fail("case constant %s names no input port" % item)
        case[net] = int(value)

    sources = []
    for index, (cell_name, name, _) in enumerate(instances):
        if re.search(args.source, name):
            outputs = instance_pins[index][1]
            if len(outputs) != 1:
                fail("source %s has %d outputs" % (name, len(outputs)))
            sources.append((name, next(iter(outputs.values()))))
    if not sources:
        fail("no instance matches the source pattern %s" % args.source)
    if args.sources and len(sources) != args.sources:
        fail("%d sources found, %d expected" % (len(sources), args.sources))

    sys.setrecursionlimit(200000)

    def valuation(forced):
        """Three-valued net values under the case constants and the forced nets."""
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            if net in forced:
                result = forced[net]
            elif net in case:
                result = case[net]
            elif net in ("1'b0", "1'b1"):
                result = int(net[-1])
            elif net in aliases:
                memo[net] = X
                result = value(aliases[net])
            elif net in driver:
                index, pin = driver[net]
                cell = cells[instances[index][0]]
                if cell.sequential or (cell.name, pin) not in functions:
                    result = X
                else:
                    memo[net] = X  # a combinational loop reads as unknown
                    function, pins = functions[(cell.name, pin)]
                    inputs = instance_pins[index][0]
                    values = {p: value(inputs[p]) if p in inputs else X for p in pins}
                    result = three_valued(function, pins, values)
            else:
                result = X
            memo[net] = result
            return result

        return value

    case_value = valuation({})
    failures = 0
    for source_name, source_net in sources:
        reset_value = valuation({source_net: 1})
        seen = {source_net}
        frontier = [source_net]
        endpoints = {}  # instance index -> set of pins
        outputs_reached = set()
        while frontier:
            net = frontier.pop()
            if net in ports and ports[net] == "output":
                outputs_reached.add(net)
            base = net.split("[")[0]
            if base in ports and ports[base] == "output":
                outputs_reached.add(net)
            for index, pin in loads.get(net, []):
                if index < 0:
                    if pin not in seen:
                        seen.add(pin)
                        frontier.append(pin)
                    continue
                cell = cells[instances[index][0]]
                inputs, outputs = instance_pins[index]
                if cell.sequential:
                    endpoints.setdefault(index, set()).add(pin)
                    continue
                for out_pin, out_net in outputs.items():
                    if (cell.name, out_pin) not in functions:
                        fail("no function for %s of %s" % (out_pin, cell.name))
                    function, pins = functions[(cell.name, out_pin)]
                    if pin not in pins:
                        continue
                    values = {p: case_value(inputs[p]) if p in inputs else X for p in pins}
                    if sensitive(function, pins, values, pin) and out_net not in seen:
                        seen.add(out_net)
                        frontier.append(out_net)

        classes = {"synchronous reset": [], "synchronizer": [], "asynchronous": [], "qualifier": []}
        for index, pins in sorted(endpoints.items()):
            cell_name, name, _ = instances[index]
            cell = cells[cell_name]
            inputs = instance_pins[index][0]
            if pins & cell.async_pins and not pins - cell.async_pins:
                classes["asynchronous"].append(name)
                continue
            if pins & cell.clocks:
                classes["qualifier"].append("%s (clock pin)" % name)
                continue
            if cell.kind == "macro":
                judged = [pin for pin in pins if reset_value(inputs[pin]) == X]
                if judged:
                    classes["qualifier"].append("%s (macro pins %s)" % (name, ", ".join(sorted(judged))))
                else:
                    classes["synchronous reset"].append(name)
                continue
            function, data_pins = functions[(cell.name, "@data")]
            values = {p: case_value(inputs[p]) if p in inputs else X for p in data_pins}
            if not any(sensitive(function, data_pins, values, pin) for pin in pins if pin in data_pins):
                continue  # held off by the case constants, such as a scan input
            held = {p: reset_value(inputs[p]) if p in inputs else X for p in data_pins}
            if re.search(args.synchronizer, name):
                classes["synchronizer"].append(name)
            elif three_valued(function, data_pins, held) != X:
                classes["synchronous reset"].append(name)
            else:
                classes["qualifier"].append(name)

        print("%s: %s reaches %d registers as a synchronous reset, %d synchronizer first stages, "
              "%d asynchronous pins and %d outputs" % (label, source_name, len(classes["synchronous reset"]),
                                                      len(classes["synchronizer"]), len(classes["asynchronous"]),
                                                      len(outputs_reached)))
        for name in classes["synchronizer"]:
            print("  synchronizer: %s" % name)
        for net in sorted(outputs_reached):
            print("  output: %s" % net)
        for name in classes["qualifier"]:
            print("  QUALIFIER: %s takes the reset as data" % name)
        failures += len(classes["qualifier"])
    if failures:
        fail("%d registers take a reset synchronizer's output as data, not as a reset" % failures)
    print("%s: PASS, %d sources in %s" % (label, len(sources), args.netlist))


if __name__ == "__main__":
    main()
