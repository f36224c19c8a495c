#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
SCAN_FLOP = re.compile(r"SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"^(\s*)(\w+_ASAP7_75t_)(L|SL)(\s)")
FLOP_OUTPUT = re.compile(r"^(\tbuf )(\((QN?), int_fwire_IQN?\);)")
CLOCK_TO_OUTPUT = "#(0.01) "                       # ns
MARGIN = 64                                        # compared bits beyond the longest chain


class CheckError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CheckError(f"unparsed text {gap.strip()[:40]!r} in the netlist")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        raise CheckError(f"unparsed text {text[position:].strip()[:40]!r} at the end of the netlist")


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise CheckError("netlist ends inside a statement")


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.top = None
        for statement in statements(pathlib.Path(path).read_text()):
            self.add(statement)
        if self.top is None:
            raise CheckError(f"no module in {path}")

    def add(self, words):
        head = words[0]
        if head == "module":
            if self.top is not None:
                raise CheckError("more than one module in the netlist")
            self.top = words[1].lstrip("\\")
        elif head == "endmodule":
            pass
        elif head in ("input", "output", "inout", "wire"):
            msb, lsb, rest = None, None, words[1:]
            if rest and rest[0] == "[":
                msb, lsb, rest = int(rest[1]), int(rest[3]), rest[5:]
            for name in rest:
                if name == ",":
                    continue
                self.widths[name] = (msb, lsb)
                if head != "wire":
                    self.ports[name] = head
        elif head == "assign":
            equal = words.index("=")
            left = self.expression(words[1:equal])
            right = self.expression(words[equal + 1:])
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths: {' '.join(words)}")
            for a, b in zip(left, right):
                self.join(a, b)
        elif len(words) >= 3 and words[2] == "(":
            self.instances[words[1]] = (words[0], self.connections(words[3:-1]))
        else:
            raise CheckError(f"unparsed statement: {' '.join(words)[:80]}")

    def connections(self, words):
        pins = {}
        index = 0
        while index < len(words):
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise CheckError(f"unparsed connection near {' '.join(words[index:index + 4])}")
            depth, end = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[words[index + 1]] = self.expression(words[index + 3:end])
            index = end + 1
        return pins

    # Bits of an expression, most significant first
    def expression(self, words):
        if not words:
            return []
        if words[0] == "{" and words[-1] == "}":
            bits, part, depth = [], [], 0
            for word in words[1:-1]:
                depth += {"{": 1, "}": -1}.get(word, 0)
                if word == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(word)
            return bits + self.expression(part)
        if len(words) == 1 and "'" in words[0]:
            size, value = words[0].split("'")
            digits = bin(int(value[1:], 2 if value[0] in "bB" else 16))[2:] if value[0] in "bBhH" else ""
            if not digits or re.search(r"[xXzZ]", value):
                raise CheckError(f"unsupported constant {words[0]}")
            return [f"1'b{bit}" for bit in digits.zfill(int(size))[-int(size):]]
        name = words[0]
        if len(words) == 1:
            msb, lsb = self.widths.get(name, (None, None))
            if msb is None:
                return [name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        raise CheckError(f"unparsed expression {' '.join(words)}")

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b


# CHAIN TRACE
# Scan data may pass buffers and inverters (hold repair on the shift path), so each
# step follows them until it reaches the next SI pin or a scan output.
class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.loads.setdefault(netlist.find(bits[0]), []).append((name, pin))
        self.scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
        self.outputs = {}
        width = self.port_width("scan_in")
        if self.port_width("scan_out") != width:
            raise CheckError("scan_in and scan_out differ in width")
        for chain in range(width):
            self.outputs[netlist.find(f"scan_out[{chain}]")] = chain
        self.count = width

    def port_width(self, port):
        if port not in self.netlist.ports:
            raise CheckError(f"the netlist has no port {port}")
        msb, lsb = self.netlist.widths[port]
        return 1 if msb is None else abs(msb - lsb) + 1

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.netlist.find(bits[0])

    def endpoints(self, net, inverted):
        found = []
        if net in self.outputs:
            found.append(("port", self.outputs[net], inverted))
        for instance, pin in self.loads.get(net, []):
            master = self.netlist.instances[instance][0]
            if pin == "SI" and instance in self.scan_flops:
                found.append(("flop", instance, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = self.pin_net(instance, "Y")
                if output is not None:
                    found += self.endpoints(output, inverted ^ bool(INVERTER.match(master)))
        return found

    # Flops of one chain in shift order, whether scan_out inverts scan_in, and the fault if any
    def trace(self, chain):
        flops, seen = [], set()
        net = self.netlist.find(f"scan_in[{chain}]")
        inverted = False
        while True:
            found = self.endpoints(net, inverted)
            if len(found) != 1:
                where = f"scan_in[{chain}]" if not flops else f"the output of {flops[-1]}"
                what = "reaches no scan flop and no scan output" if not found else \
                    f"splits to {len(found)} ends"
                return flops, None, f"{where} {what}"
            kind, name, inverted = found[0]
            if kind == "port":
                if name != chain:
                    return flops, None, f"ends on scan_out[{name}]"
                return flops, int(inverted), None
            if name in seen:
                return flops, None, f"reaches {name} twice"
            seen.add(name)
            flops.append(name)
            net = self.pin_net(name, "QN")
            if net is None:
                return flops, None, f"{name} has no QN net"
            inverted = not inverted

    def edge(self, instance):
        return "falling" if SCAN_FLOP.match(self.netlist.instances[instance][0]).group(1) == "L" else "rising"


# Cycles from a bit on scan_in to the sample that shows it on scan_out. Times are in
# quarter periods: rising edges at 4k, falling edges at 4k + 2, and the bench samples
# scan_out and then drives scan_in at 4k + 1.
def shift_delay(edges):
    time = 1
    for edge in edges:
        step = ((0 if edge == "rising" else 2) - time) % 4
        time += step or 4
    return (time + 3) // 4


# SIMULATION
def cell_models(model_dir, build):
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {model_dir}")
    names = set()
    delayed = set()
    written = []
    for source in sources:
        lines = []
        module = ""
        for line in source.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                names.add(module)
            # Flop outputs get a small delay because the clock gates and the test clock
            # mux add zero-delay levels, after which a flop would take its neighbour's new value.
            if module.startswith(("DFF", "SDF")) and FLOP_OUTPUT.match(line):
                line = FLOP_OUTPUT.sub(r"\1" + CLOCK_TO_OUTPUT + r"\2", line)
                delayed.add(module)
            lines.append(line)
        target = build / source.name
        target.write_text("\n".join(lines) + "\n")
        written.append(target)
    flops = {name for name in names if name.startswith(("DFF", "SDF"))}
    if not flops or flops != delayed:
        raise CheckError(f"no output delay set in the models of {', '.join(sorted(flops - delayed)) or 'any flop'}")
    return written, names


# LVT and SLVT cells run on the RVT model of the same function, the kit's only models.
def mapped_netlist(source, target, masters, models, macro_modules):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(FLAVOUR.sub(r"\1\2R\4", line, count=1))
    masters = {re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master) for master in masters}
    missing = sorted(masters - models - macro_modules)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:5])}")


def stimulus(lengths, seed):
    generator = random.Random(seed)
    longest = max(lengths)
    cycles = 2 * longest + MARGIN
    rows = []
    for cycle in range(cycles):
        bits = []
        for chain in range(len(lengths)):
            if cycle < longest:
                bits.append((cycle + chain) // 2 % 2)
            else:
                bits.append(generator.randrange(2))
        rows.append(bits)
    return rows


def simulate(arguments, netlist, rows, build):
    stimulus_file = build / "stimulus.txt"
    response_file = build / "response.txt"
    with open(stimulus_file, "w") as writer:
        for bits in rows:
            writer.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    response_file.unlink(missing_ok=True)

    models, names = cell_models(arguments.cell_models, build)
    macro_modules = set()
    for model in arguments.macro_model:
        macro_modules |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(model).read_text(), flags=re.M))
    mapped = build / "netlist.v"
    masters = {master for master, _ in netlist.instances.values()}
    mapped_netlist(arguments.netlist, mapped, masters, names, macro_modules)

    # A fresh object folder each time: a copy of the build may hold some objects of an
    # earlier compile and not others, which left a planted fault's copy unable to link.
    shutil.rmtree(build / "obj", ignore_errors=True)
    binary = build / "obj" / "Vscan_shift_tb"
    command = [arguments.verilator, "--binary", "--timing", "-j", str(arguments.jobs), "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(build / "obj"), "-o", binary.name,
               str(arguments.bench), str(mapped), *map(str, models), *map(str, arguments.macro_model)]
    with open(build / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"the netlist did not compile, see {build / 'verilator.log'}")
    run = [str(binary), f"+stimulus={stimulus_file}", f"+response={response_file}",
           "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    with open(build / "simulation.log", "w") as log:
        if subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"the simulation failed, see {build / 'simulation.log'}")
    samples = [line.strip() for line in open(response_file)]
    if len(samples) != len(rows) or any(not re.fullmatch(r"[01xz]{%d}" % len(rows[0]), s) for s in samples):
        raise CheckError(f"{response_file} does not hold one sample of {len(rows[0])} bits for each of {len(rows)} cycles")
    return [[sample[len(sample) - 1 - chain] for chain in range(len(rows[0]))] for sample in samples]


def mismatches(rows, samples, chain, delay, inverted):
    wrong = 0
    for cycle in range(delay, len(rows)):
        expected = str(rows[cycle - delay][chain] ^ inverted)
        if samples[cycle][chain] != expected:
            wrong += 1
    return wrong


# The delay and polarity at which scan_out repeats scan_in, if any
def measured(rows, samples, chain, longest):
    for delay in range(0, len(rows) - longest):
        for inverted in (0, 1):
            if all(samples[cycle][chain] == str(rows[cycle - delay][chain] ^ inverted)
                   for cycle in range(delay, len(rows))):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--bench", type=pathlib.Path, default=HERE / "scan_shift_tb.sv")
    parser.add_argument("--cell-models", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist, arguments.bench, *map(pathlib.Path, arguments.macro_model)]:
            if not path.is_file():
                raise CheckError(f"{path} not found")
        arguments.build.mkdir(parents=True, exist_ok=True)

        netlist = Netlist(arguments.netlist)
        chains = Chains(netlist)
        traced = [chains.trace(chain) for chain in range(chains.count)]
        lengths = [len(flops) for flops, _, _ in traced]
        rows = stimulus([max(length, 1) for length in lengths], arguments.seed)
        samples = simulate(arguments, netlist, rows, arguments.build)
    except CheckError as error:
        print(f"scan shift: cannot run: {error}")
        return 2

    failures = 0
    chained = set()
    print(f"scan shift: {arguments.netlist}, {len(rows)} shift cycles, {chains.count} chains")
    print("chain  flops  falling  inverted  delay  result")
    for chain, (flops, inverted, fault) in enumerate(traced):
        chained.update(flops)
        falling = sum(chains.edge(flop) == "falling" for flop in flops)
        if fault is None:
            delay = shift_delay([chains.edge(flop) for flop in flops])
            wrong = mismatches(rows, samples, chain, delay, inverted)
            result = "pass" if wrong == 0 else f"FAIL, {wrong} of {len(rows) - delay} bits wrong"
        else:
            delay, wrong = "-", 1
            result = f"FAIL, trace: {fault}"
        if wrong:
            failures += 1
            seen = measured(rows, samples, chain, max(lengths))
            result += "; simulated: " + (f"scan_in seen after {seen[0]} cycles" + (", inverted" if seen[1] else "")
                                         if seen else "scan_in seen at no delay")
        polarity = "-" if inverted is None else "yes" if inverted else "no"
        print(f"{chain:5d}  {len(flops):5d}  {falling:7d}  {polarity:>8}  {delay:>5}  {result}")

    unchained = sorted(chains.scan_flops - chained)
    if unchained:
        failures += 1
        print(f"FAIL: {len(unchained)} scan flops in no chain, such as {unchained[0]}")
    print(f"scan shift: {len(chained)} of {len(chains.scan_flops)} scan flops shifted, chain lengths "
          f"{min(lengths)} to {max(lengths)}")
    print("scan shift: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
