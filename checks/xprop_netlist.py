#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys

from scan_shift import CheckError, Netlist, cell_models, mapped_netlist

HERE = pathlib.Path(__file__).resolve().parent
BENCH = "xprop_netlist_tb"
SCENARIOS = ("together", "core_first", "apb_first", "core_alone", "apb_alone")
TEMPLATE_FIELDS = ("{files}", "{top}", "{seed}", "{plusargs}")
SHOWN = 5                                          # faults listed for each kind

# Least traffic of a scenario: transfers, issues, APB accesses, counter reads
MINIMUM = {"together": (2000, 2000, 40, 10)}
MINIMUM_SHORT = (500, 500, 10, 3)

# TRACE LAYOUT
# Sample bits, most significant first, as the bench writes them.
FIELDS = [("core_armed", 1), ("apb_armed", 1), ("core_seen", 1), ("rst_n", 1), ("presetn", 1),
          ("dec0_valid", 1), ("dec1_valid", 1), ("apb_psel", 1), ("apb_penable", 1),
          ("dec0_ready", 1), ("dec1_ready", 1), ("iss0_valid", 1), ("iss1_valid", 1),
          ("apb_pready", 1), ("apb_pslverr", 1), ("apb_prdata", 32),
          ("iss0_instr", 138), ("iss0_warp", 4), ("iss0_tag", 6),
          ("iss1_instr", 138), ("iss1_warp", 4), ("iss1_tag", 6)]
SLICE = {}
_position = 0
for _name, _width in FIELDS:
    SLICE[_name] = slice(_position, _position + _width)
    _position += _width
WIDTH = _position

CORE_CONTROL = ("dec0_ready", "dec1_ready", "iss0_valid", "iss1_valid")
READIES = ("dec0_ready", "dec1_ready")
READIES_NEED_APB_RESET = False  # set where DRAIN, an APB register, gates the readies
APB_OUTPUTS = ("apb_pready", "apb_pslverr", "apb_prdata")
LANE_FIELDS = {lane: (f"iss{lane}_instr", f"iss{lane}_warp", f"iss{lane}_tag") for lane in (0, 1)}
INPUTS = ("rst_n", "presetn", "dec0_valid", "dec1_valid", "apb_psel", "apb_penable")


def field(sample, name):
    return sample[SLICE[name]]


# Output bit names of a field slice, most significant first
def bit_names(name):
    width = SLICE[name].stop - SLICE[name].start
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


# CELL FUNCTIONS
# The trace evaluates combinational cells from the gate primitives of their models and
# knows the sequential ones by name.
GATE = re.compile(r"^\s*(and|or|not|buf)\s*\(([^;]*)\)\s*;", re.M)
RISING_FLOP = re.compile(r"(SDFH|DFFH|DFFASRH)\w*_ASAP7_75t_R$")
FALLING_FLOP = re.compile(r"(SDFL|DFFL)\w*_ASAP7_75t_R$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_R$")
FLOP_DELAY = 10                                    # ps, as cell_models() sets it
RESET_NAME = re.compile(r"\$_(SDFF|SDFFE|SDFFCE|DFF_[PN][PN][01]|DFFE_[PN][PN][01][PN])_")
PLAIN_NAME = re.compile(r"\$_(DFF_[PN]|DFFE_[PN][PN])_")
TRACE_LIMIT = 50000                                # nets followed for one target


def flavour(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


class CellLibrary:
    def __init__(self, models, macro_models):
        self.directions = {}
        self.gates = {}
        self.macros = set()
        for path in models:
            self.read(pathlib.Path(path).read_text(), macro=False)
        for path in macro_models:
            self.read(pathlib.Path(path).read_text(), macro=True)

    def read(self, text, macro):
        for found in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, flags=re.M | re.S):
            name, body = found.group(1), found.group(3)
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[\d+:\d+\]\s*)?([\w\s,]+);", body, flags=re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            self.directions[name] = directions
            if macro:
                self.macros.add(name)
                continue
            function = body.split("// Timing")[0]
            if re.search(r"^\s*altos_\w+", function, flags=re.M):
                continue
            self.gates[name] = [(kind, [word.strip() for word in ports.split(",")])
                                for kind, ports in GATE.findall(function)]

    def evaluate(self, master, values):
        nets = dict(values)
        for kind, ports in self.gates[master]:
            inputs = [nets.get(port, {"1'b1": "1", "1'b0": "0"}.get(port, "x")) for port in ports[1:]]
            if kind == "and":
                value = "0" if "0" in inputs else "1" if all(v == "1" for v in inputs) else "x"
            elif kind == "or":
                value = "1" if "1" in inputs else "0" if all(v == "0" for v in inputs) else "x"
            elif kind == "not":
                value = {"0": "1", "1": "0"}.get(inputs[0], "x")
            else:
                value = inputs[0]
            nets[ports[0]] = value
        return nets


# WAVEFORMS
class Waves:
    def __init__(self, path):
        self.changes = {}
        codes = {}
        time = 0
        self.start = None
        with open(path) as reader:
            for line in reader:
                if line.startswith("$var"):
                    words = line.split()
                    width, code, name = int(words[2]), words[3], words[4]
                    if width == 1:
                        names = [name]
                    else:
                        found = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                        if not found:
                            raise CheckError(f"{path}: no range on the vector {name}")
                        msb, lsb = int(found.group(1)), int(found.group(2))
                        step = -1 if msb >= lsb else 1
                        names = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                    codes.setdefault(code, []).extend(names)
                    for item in names:
                        self.changes[item] = ([], [])
                elif line.startswith("#"):
                    time = int(line[1:])
                    if self.start is None:
                        self.start = time
                elif line[:1] in "01xXzZ" and line.strip():
                    self.record(codes, line[1:].strip(), line[0].lower(), time)
                elif line[:1] in "bB":
                    value, code = line[1:].split()
                    self.record(codes, code, value.lower(), time)
        if self.start is None:
            raise CheckError(f"{path} holds no time")

    def record(self, codes, code, value, time):
        names = codes.get(code)
        if names is None:
            return
        value = value.replace("z", "x")
        if len(value) < len(names):
            value = (value[0] if value[0] == "x" else "0") * (len(names) - len(value)) + value
        for name, bit in zip(names, value):
            times, values = self.changes[name]
            if times and times[-1] == time:
                values[-1] = bit
            else:
                times.append(time)
                values.append(bit)

    def has(self, name):
        return name in self.changes

    def value(self, name, time):
        times, values = self.changes[name]
        index = bisect.bisect_right(times, time) - 1
        return values[index] if index >= 0 else "x"

    # Changes in (start, end] as (time, before, after)
    def transitions(self, name, start, end):
        times, values = self.changes[name]
        found = []
        first = bisect.bisect_right(times, start)
        for index in range(max(first, 1), bisect.bisect_right(times, end)):
            found.append((times[index], values[index - 1], values[index]))
        return found

    def always_unknown(self, name, end):
        times, values = self.changes[name]
        return all(value == "x" for time, value in zip(times, values) if time <= end)


# NETLIST CONNECTIONS
class Connections:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.names = {}
        for name in list(netlist.widths):
            msb, lsb = netlist.widths[name]
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                self.names.setdefault(netlist.find(bit), []).append(bit)
        for instance, (master, pins) in netlist.instances.items():
            directions = library.directions.get(flavour(master))
            if directions is None:
                raise CheckError(f"no model ports for {master}")
            for pin, bits in pins.items():
                if directions.get(pin) == "output":
                    for position, bit in enumerate(bits):
                        self.driver[netlist.find(bit)] = (instance, pin, len(bits) - 1 - position)

    def pin(self, instance, pin, bit=0):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.netlist.find(bits[len(bits) - 1 - bit])

    def wave_name(self, net, waves):
        for name in self.names.get(net, [net]):
            if waves.has(name):
                return name
        return None


def register_name(instance):
    name = re.sub(r"\[\d+\]", "[*]", instance.lstrip("\\").split("$")[0])
    return re.sub(r"(\[\*\])+$", "", name)


# X SOURCE TRACE
# Follows one unknown net back through the cells that drive it. Combinational cells
# pass on their unknown inputs unless their output would be the same for every value
# of them, which is pessimism of the model. A flop passes on its data at its last
# clock edge, a clock gate the enable that its latch took, a macro the row it read
# and the data last written there. The roots are recorded with their kind.
class SourceTrace:
    def __init__(self, connections, waves):
        self.connections = connections
        self.library = connections.library
        self.waves = waves
        self.roots = {}
        self.since_start = {}
        self.target = 0
        self.visited = set()
        self.cut = False

    def value(self, net, time):
        if net in ("1'b0", "1'b1"):
            return net[-1]
        name = self.connections.wave_name(net, self.waves)
        return "x" if name is None else self.waves.value(name, time)

    def root(self, kind, where, detail=""):
        self.roots.setdefault((kind, where), detail)

    def run(self, net, time):
        self.target = max(self.target, time)
        stack = [(net, time)]
        while stack:
            if len(self.visited) >= TRACE_LIMIT:
                self.cut = True
                return
            net, time = stack.pop()
            if net in self.visited:
                continue
            self.visited.add(net)
            if self.value(net, time) != "x":
                continue
            driver = self.connections.driver.get(net)
            if driver is None:
                kind = "input" if self.connections.netlist.ports.get(net.split("[")[0]) == "input" else "undriven net"
                self.root(kind, net.lstrip("\\"))
                continue
            instance, pin, bit = driver
            master = flavour(self.connections.netlist.instances[instance][0])
            if master in self.library.gates:
                stack += self.combinational(instance, master, time)
            elif RISING_FLOP.match(master) or FALLING_FLOP.match(master):
                stack += self.flop(instance, master, time)
            elif CLOCK_GATE.match(master):
                stack += self.clock_gate(instance, time)
            elif master in self.library.macros:
                stack += self.macro(instance, pin, bit, time)
            else:
                self.root("sequential cell", instance.lstrip("\\"), master)

    def combinational(self, instance, master, time):
        directions = self.library.directions[master]
        values = {}
        unknown = []
        for pin, kind in directions.items():
            if kind == "input":
                net = self.connections.pin(instance, pin)
                values[pin] = "x" if net is None else self.value(net, time)
                if values[pin] == "x":
                    unknown.append(pin)
        outputs = [pin for pin, kind in directions.items() if kind == "output"]
        if unknown and len(unknown) <= 10:
            seen = set()
            for code in range(1 << len(unknown)):
                trial = dict(values)
                for position, pin in enumerate(unknown):
                    trial[pin] = "1" if code >> position & 1 else "0"
                result = self.library.evaluate(master, trial)
                seen.add(tuple(result[pin] for pin in outputs))
            if len(seen) == 1:
                self.root("pessimism", instance.lstrip("\\"), master)
                return []
        return [(self.connections.pin(instance, pin), time) for pin in unknown
                if self.connections.pin(instance, pin) is not None]

    def active_edges(self, clock, falling, time):
        rising = {("0", "1"), ("0", "x"), ("x", "1")}
        wanted = {(b, a) for a, b in rising} if falling else rising
        return [edge for edge in self.waves_transitions(clock, time) if edge[1:] in wanted]

    def waves_transitions(self, net, time):
        name = self.connections.wave_name(net, self.waves)
        if name is None:
            return []
        return self.waves.transitions(name, self.waves.start, time)

    # A flop unknown ever since the window start is a root, and one that had a clean
    # clock edge is also traced on from the data at its last one. Any other flop is
    # traced through the clock and data of its last edge.
    def flop(self, instance, master, time):
        name = instance.lstrip("\\")
        output = self.output_wave(instance)
        if output is None:
            self.root("unexplained flop", name, "output not in the waveform")
            return []
        clock = self.connections.pin(instance, "CLK")
        edges = self.active_edges(clock, bool(FALLING_FLOP.match(master)), time - FLOP_DELAY)
        clean = [edge for edge in edges if "x" not in edge[1:]]
        pending = []
        if self.waves.always_unknown(output, time):
            self.since_start[instance] = "loaded unknown" if clean else "never loaded"
            if not clean:
                return []
            edge = clean[-1][0]
        else:
            for pin in ("RESETN", "SETN"):
                net = self.connections.pin(instance, pin)
                if net is not None and self.value(net, time) == "x":
                    pending.append((net, time))
            if not edges:
                if not pending:
                    self.root("unexplained flop", name, "unknown with no clock edge since it was known")
                return pending
            edge = edges[-1][0]
            if "x" in edges[-1][1:]:
                pending.append((clock, edge))
        data = self.connections.pin(instance, "D")
        scan_enable = self.connections.pin(instance, "SE")
        if scan_enable is not None:
            enable = self.value(scan_enable, edge - 1)
            if enable == "x":
                pending.append((scan_enable, edge - 1))
            elif enable == "1":
                data = self.connections.pin(instance, "SI")
        if data is not None and self.value(data, edge - 1) == "x":
            pending.append((data, edge - 1))
        if not pending:
            self.root("unexplained flop", name, "known data at its last clean clock edge")
        return pending

    def output_wave(self, instance):
        master = flavour(self.connections.netlist.instances[instance][0])
        outputs = [pin for pin, kind in self.library.directions[master].items() if kind == "output"]
        net = self.connections.pin(instance, outputs[0]) if len(outputs) == 1 else None
        return None if net is None else self.connections.wave_name(net, self.waves)

    def clock_gate(self, instance, time):
        clock = self.connections.pin(instance, "CLK")
        if self.value(clock, time) == "x":
            return [(clock, time)]
        rises = [edge for edge in self.waves_transitions(clock, time) if edge[2] == "1"]
        if not rises:
            self.root("held", instance.lstrip("\\"), "clock gate latch")
            return []
        edge = rises[-1][0]
        pending = []
        for pin in ("ENA", "SE"):
            net = self.connections.pin(instance, pin)
            if net is not None and self.value(net, edge - 1) == "x":
                pending.append((net, edge - 1))
        if not pending:
            self.root("unexplained clock gate", instance.lstrip("\\"))
        return pending

    # The macro model takes an unknown enable as low and drops a write to an unknown
    # row, as its if statements and array index do, so only known accesses count.
    def macro(self, instance, pin, bit, time):
        name = instance.lstrip("\\")
        clock = self.connections.pin(instance, "rclk")
        for edge, before, after in reversed(self.active_edges(clock, False, time)):
            enable = self.connections.pin(instance, "ren_in")
            if self.value(enable, edge - 1) != "1":
                continue
            address = [self.connections.pin(instance, "raddr_in", k) for k in range(5)]
            values = [self.value(net, edge - 1) for net in address]
            if "x" in values:
                return [(net, edge - 1) for net, v in zip(address, values) if v == "x"]
            row = sum(int(v) << k for k, v in enumerate(values))
            return self.written(instance, row, bit, edge)
        self.root("held", name, f"macro read register {pin}")
        return []

    def written(self, instance, row, bit, read_edge):
        clock = self.connections.pin(instance, "wclk")
        for edge, before, after in reversed(self.active_edges(clock, False, read_edge - 1)):
            enable = self.connections.pin(instance, "wen_in")
            if self.value(enable, edge - 1) != "1":
                continue
            address = [self.connections.pin(instance, "waddr_in", k) for k in range(5)]
            values = [self.value(net, edge - 1) for net in address]
            if "x" in values or sum(int(v) << k for k, v in enumerate(values)) != row:
                continue
            data = self.connections.pin(instance, "wdata_in", bit)
            return [(data, edge - 1)]
        self.root("memory never written", instance.lstrip("\\"), f"row {row}")
        return []

    # Roots grouped by kind and register. A flop unknown from the window start to the
    # target is a root whatever its data did, split by whether synthesis named it as a
    # register with a reset.
    def summary(self):
        groups = {}
        for (kind, where), detail in self.roots.items():
            if kind in ("held", "memory never written"):
                key = (kind, register_name(where))
            elif kind == "pessimism":
                key = (kind, detail)
            else:
                key = (kind, f"{where}, {detail}" if detail else where)
            groups.setdefault(key, []).append(where)
        for flop, how in self.since_start.items():
            if not self.waves.always_unknown(self.output_wave(flop), self.target):
                continue
            reset = "reset register" if RESET_NAME.search(flop) else "register" if PLAIN_NAME.search(flop) else "flop"
            groups.setdefault((f"{reset}, {how}", register_name(flop)), []).append(flop)
        return groups


# SIMULATION
def simulate(template, files, plusargs, seed, build, log_name, timeout):
    command = shlex.split(template.replace("{files}", " ".join(shlex.quote(str(f)) for f in files))
                          .replace("{top}", BENCH).replace("{seed}", str(seed))
                          .replace("{plusargs}", " ".join(shlex.quote(p) for p in plusargs)))
    log_path = build / log_name
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=build, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"the simulation ran past {timeout} s, see {log_path}")
    if status != 0:
        raise CheckError(f"the simulation exited with {status}, see {log_path}")


class Samples:
    def __init__(self, path, scenario):
        if not path.is_file():
            raise CheckError(f"the simulation wrote no {path}")
        self.path = path
        self.samples = []
        self.times = []
        self.codes = []
        self.events = []
        self.totals = None
        lines = path.read_text().splitlines()
        if not lines or lines[0].split()[:2] != ["scenario", scenario]:
            raise CheckError(f"{path} is not a trace of the scenario {scenario}")
        previous = None
        for number, line in enumerate(lines[1:], start=2):
            words = line.split()
            if words and words[0] == "event" and len(words) >= 3 and words[1].isdigit():
                self.events.append((int(words[1]), " ".join(words[2:])))
            elif words and words[0] == "end":
                found = re.fullmatch(r"end (\d+) samples (\d+) transfers (\d+) issues (\d+) accesses "
                                     r"(\d+) counter_reads (\d+) enable_writes", line)
                if not found or number != len(lines):
                    raise CheckError(f"{path} line {number} is not the closing line: {line[:60]!r}")
                self.totals = tuple(int(value) for value in found.groups())
            elif len(words) == 4 and words[0].isdigit() and words[1].isdigit():
                if int(words[0]) != len(self.samples):
                    raise CheckError(f"{path} line {number} holds sample {words[0]}, not {len(self.samples)}")
                if words[3] == "=":
                    if previous is None:
                        raise CheckError(f"{path} line {number} repeats a sample before the first")
                    sample = previous
                elif re.fullmatch(r"[01xzXZ]{%d}" % WIDTH, words[3]):
                    sample = words[3].lower().replace("z", "x")
                else:
                    raise CheckError(f"{path} line {number} is not a sample: {line[:60]!r}")
                self.samples.append(sample)
                self.times.append(int(words[1]))
                self.codes.append(words[2])
                previous = sample
            else:
                raise CheckError(f"{path} line {number} is not parsed: {line[:60]!r}")
        if self.totals is None:
            raise CheckError(f"{path} ends after {len(self.samples)} samples without its closing line")
        if self.totals[0] != len(self.samples):
            raise CheckError(f"{path} holds {len(self.samples)} samples, its closing line says {self.totals[0]}")


# RULES
# Each fault is (sample, kind, bit names). A lane's fields are checked while its valid
# bit is high and at every sample after its first issue, because they hold their
# values from then on. Unknowns that the rules allow are kept apart for the report.
def apply_rules(trace):
    faults = []
    allowed = {}
    issued = [False, False]
    for index, sample in enumerate(trace.samples):
        core_armed = sample[SLICE["core_armed"]] == "1"
        apb_armed = sample[SLICE["apb_armed"]] == "1"
        groups = [("core control", CORE_CONTROL, core_armed), ("APB outputs", APB_OUTPUTS, apb_armed)]
        if READIES_NEED_APB_RESET:
            groups[0:1] = [("core control", tuple(name for name in CORE_CONTROL if name not in READIES), core_armed),
                           ("core control", READIES, core_armed and apb_armed)]
        for group, names, armed in groups:
            unknown = [bit for name in names for bit, value in zip(bit_names(name), field(sample, name))
                       if value not in "01"]
            if unknown and armed:
                faults.append((index, group, unknown))
            elif unknown:
                allowed.setdefault(group, [index, index, unknown])[1] = index
        for lane in (0, 1):
            valid = field(sample, f"iss{lane}_valid")
            unknown = [bit for name in LANE_FIELDS[lane] for bit, value in zip(bit_names(name), field(sample, name))
                       if value not in "01"]
            if valid == "1" or issued[lane]:
                if unknown:
                    faults.append((index, f"lane {lane} fields", unknown))
                issued[lane] |= valid == "1"
            elif unknown:
                allowed.setdefault(f"lane {lane} fields", [index, index, unknown])[1] = index
    return faults, allowed


# COMPARISON
# Where a rule makes an output known, every bit that the RTL run knows must be equal
# in the netlist run. Before that, the RTL can know a value only through its own
# optimism (an unknown condition taken as false), so those bits are only counted.
def compare(reference, netlist):
    differ = []
    looser = 0
    hidden = 0
    if len(reference.samples) != len(netlist.samples):
        differ.append((min(len(reference.samples), len(netlist.samples)), ["sample count"]))
    issued = [False, False]
    for index, (expected, seen) in enumerate(zip(reference.samples, netlist.samples)):
        for lane in (0, 1):
            issued[lane] |= field(expected, f"iss{lane}_valid") == "1"
        if expected == seen:
            continue
        checked = {"core_armed", "apb_armed", "core_seen", *INPUTS}
        if field(expected, "core_armed") == "1":
            checked.update(CORE_CONTROL)
            if READIES_NEED_APB_RESET and field(expected, "apb_armed") != "1":
                checked.difference_update(READIES)
        if field(expected, "apb_armed") == "1":
            checked.update(APB_OUTPUTS)
        for lane in (0, 1):
            if issued[lane]:
                checked.update(LANE_FIELDS[lane])
        names = []
        for name, _ in FIELDS:
            for bit, want, got in zip(bit_names(name), field(expected, name), field(seen, name)):
                if want == got:
                    continue
                if want == "x":
                    looser += 1
                elif name not in checked:
                    hidden += got == "x"
                else:
                    names.append(bit)
        if names:
            differ.append((index, names))
    return differ, looser, hidden


# First transfer, issue and APB completion after each reset release
def first_events(trace):
    rows = []
    for position, (index, text) in enumerate(trace.events):
        if text not in ("core_release", "apb_release"):
            continue
        row = [text, index]
        for kind in ("transfer", "issue", "apb"):
            later = [(i, t) for i, t in trace.events[position + 1:] if t.split()[0] == kind]
            row.append(later[0] if later else None)
        rows.append(row)
    return rows


# TRACE TARGETS
# The first sample of each unknown that fails, and the last sample of each unknown
# that the rules allow, are traced in a window of the netlist run. A window starts at
# power-up, or two microseconds before its first target when that comes later.
WINDOW = 2000000                                   # ps
TRACE_RUNS = 8
GROUPS = {"core control": CORE_CONTROL, "APB outputs": APB_OUTPUTS,
          "lane 0 fields": LANE_FIELDS[0], "lane 1 fields": LANE_FIELDS[1]}
KINDS = {"reset register, never loaded": "flops of registers with a reset, never clocked cleanly since {since}",
         "reset register, loaded unknown": "flops of registers with a reset, unknown at every clock edge since {since}",
         "register, never loaded": "flops of registers without a reset, never clocked cleanly since {since}",
         "register, loaded unknown": "flops of registers without a reset, unknown at every clock edge since {since}",
         "flop, never loaded": "flops never clocked cleanly since {since}",
         "flop, loaded unknown": "flops unknown at every clock edge since {since}",
         "held": "macro read registers and clock gate latches unknown since {since}",
         "memory never written": "macro rows not written since {since}",
         "pessimism": "cells whose output is the same for every value of their unknown inputs"}
CLASSES = {"pessimism": "cell-model pessimism"}


# Registers with a reset first, then pessimism, then the rest
def rank(kind):
    return 0 if kind.startswith("reset register") else 1 if kind == "pessimism" else 2


def unknown_bits(sample, names):
    return [bit for name in names for bit, value in zip(bit_names(name), field(sample, name)) if value not in "01"]


# Unknowns that fail are traced first, and those that the rules allow only in a
# scenario without a failing one.
def trace_targets(scenario, run, faults, allowed):
    targets = {}
    for index, group, _ in faults:
        targets.setdefault(("fails", group), index)
    if not targets:
        for group, (_, last, _) in allowed.items():
            targets[("allowed", group)] = last
    return [(scenario, kind, group, index, run.times[index], unknown_bits(run.samples[index], GROUPS[group]))
            for (kind, group), index in sorted(targets.items(), key=lambda item: item[1])]


def trace_windows(targets):
    windows = []
    for target in sorted(targets, key=lambda item: (SCENARIOS.index(item[0]), item[4])):
        scenario, time = target[0], target[4]
        if windows and windows[-1][0] == scenario and time - windows[-1][1] <= WINDOW:
            windows[-1][3].append(target)
            windows[-1][2] = time + 1000
        else:
            start = 0 if time <= WINDOW + WINDOW // 4 else time - WINDOW
            windows.append([scenario, start, time + 1000, [target]])
    return windows


def describe(names):
    if len(names) <= 4:
        return ", ".join(names)
    return f"{', '.join(names[:3])} and {len(names) - 3} more bits"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a netlist against its RTL.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--name", required=True)
    parser.add_argument("--rtl", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--simulator", required=True,
                        help="command line with the fields {files}, {top}, {seed} and {plusargs}")
    parser.add_argument("--bench", type=pathlib.Path, default=HERE / "xprop" / "xprop_netlist_tb.sv")
    parser.add_argument("--cell-models", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--rtl-model", action="append", default=[], help="cell models that the RTL instantiates")
    parser.add_argument("--scenario", action="append", choices=SCENARIOS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--readies-need-apb-reset", action="store_true",
                        help="dec*_ready are known only once both resets have been seen (DRAIN)")
    arguments = parser.parse_args()
    global READIES_NEED_APB_RESET
    READIES_NEED_APB_RESET = arguments.readies_need_apb_reset
    scenarios = arguments.scenario or list(SCENARIOS)

    def run_all(jobs):
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
            for future in [pool.submit(simulate, arguments.simulator, files, plusargs, arguments.seed, build, log,
                                       arguments.timeout) for files, plusargs, log in jobs]:
                future.result()

    try:
        inputs = [arguments.netlist, arguments.bench, *arguments.rtl,
                  *map(pathlib.Path, arguments.macro_model), *map(pathlib.Path, arguments.rtl_model)]
        for path in inputs:
            if not path.is_file():
                raise CheckError(f"{path} not found")
        if not arguments.macro_model:
            raise CheckError("no macro model given")
        missing = [name for name in TEMPLATE_FIELDS if name not in arguments.simulator]
        if missing:
            raise CheckError(f"the simulator command has no {', '.join(missing)} field")
        build = arguments.build.resolve()
        build.mkdir(parents=True, exist_ok=True)

        netlist = Netlist(arguments.netlist)
        macro_modules = set()
        for model in arguments.macro_model:
            macro_modules |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(model).read_text(), flags=re.M))
        models, names = cell_models(arguments.cell_models, build)
        mapped = build / "netlist.v"
        masters = {master for master, _ in netlist.instances.values()}
        mapped_netlist(arguments.netlist, mapped, masters, names, macro_modules)

        macros = [pathlib.Path(model).resolve() for model in arguments.macro_model]
        bench = arguments.bench.resolve()
        file_sets = {
            "rtl": [*(path.resolve() for path in arguments.rtl), *(pathlib.Path(m).resolve() for m in arguments.rtl_model),
                    *macros, bench],
            "netlist": [mapped, *models, *macros, bench],
        }
        runs = [(scenario, kind) for scenario in scenarios for kind in ("rtl", "netlist")]
        for scenario, kind in runs:
            (build / f"{scenario}_{kind}.txt").unlink(missing_ok=True)
        run_all([(file_sets[kind], [f"+scenario={scenario}", f"+trace={build / f'{scenario}_{kind}.txt'}"],
                  f"{scenario}_{kind}.log") for scenario, kind in runs])
        traces = {(scenario, kind): Samples(build / f"{scenario}_{kind}.txt", scenario) for scenario, kind in runs}

        # A netlist run that falls short of its reference shows as a difference.
        for scenario in scenarios:
            least = MINIMUM.get(scenario, MINIMUM_SHORT)
            got = traces[(scenario, "rtl")].totals[1:5]
            if any(value < limit for value, limit in zip(got, least)):
                raise CheckError(f"too little traffic in the RTL run of {scenario}: {got[0]} transfers, "
                                 f"{got[1]} issues, {got[2]} APB accesses, {got[3]} counter reads")

        # RULES AND COMPARISON
        details = []
        targets = []
        for scenario in scenarios:
            reference = traces[(scenario, "rtl")]
            run = traces[(scenario, "netlist")]
            faults, allowed = apply_rules(run)
            reference_faults, _ = apply_rules(reference)
            differ, looser, hidden = compare(reference, run)
            details.append((scenario, reference, run, faults, reference_faults, allowed, differ, looser, hidden))
            targets += trace_targets(scenario, run, faults, allowed)

        # UNKNOWN SOURCES
        windows = trace_windows(targets)
        skipped = windows[TRACE_RUNS:]
        windows = windows[:TRACE_RUNS]
        for number, (scenario, start, end, _) in enumerate(windows):
            (build / f"window{number}.vcd").unlink(missing_ok=True)
        run_all([(file_sets["netlist"], [f"+scenario={scenario}", f"+trace={build / f'window{number}.txt'}",
                                         f"+dump={build / f'window{number}.vcd'}", f"+dump_from={start}",
                                         f"+dump_to={end}"], f"window{number}.log")
                 for number, (scenario, start, end, _) in enumerate(windows)])
        traced = []
        if windows:
            connections = Connections(netlist, CellLibrary(models, macros))
        for number, (scenario, start, end, window_targets) in enumerate(windows):
            waves = Waves(build / f"window{number}.vcd")
            for target in window_targets:
                trace = SourceTrace(connections, waves)
                for bit in target[5]:
                    trace.run(netlist.find(bit), target[4])
                traced.append((target, start, trace.summary(), trace.cut))
    except CheckError as error:
        print(f"xprop netlist: cannot run: {error}")
        return 2

    # REPORT
    failures = 0
    print(f"xprop netlist: {arguments.name}, {arguments.netlist} against {len(arguments.rtl)} RTL files, "
          f"seed {arguments.seed}")
    print("scenario     samples  transfers  issues  accesses  counter reads  enable writes  unknown  differ  result")
    for scenario, reference, run, faults, reference_faults, allowed, differ, looser, hidden in details:
        timeouts = any(text.startswith("apb_timeout") for _, text in reference.events)
        bad = bool(faults or reference_faults or differ or timeouts or reference.events != run.events)
        failures += bad
        totals = run.totals
        print(f"{scenario:11s}  {totals[0]:7d}  {totals[1]:9d}  {totals[2]:6d}  {totals[3]:8d}  {totals[4]:13d}  "
              f"{totals[5]:13d}  {len(faults):7d}  {len(differ):6d}  {'FAIL' if bad else 'pass'}")

    print("first transfer, issue and APB completion after each release (sample numbers):")
    for scenario, reference, run, *_ in details:
        for expected, seen in zip(first_events(reference), first_events(run)):
            cells = []
            for kind, want, got in zip(("transfer", "issue", "APB completion"), expected[2:], seen[2:]):
                text = "none" if want is None else f"{want[0]}"
                cells.append(f"{kind} {text}" + ("" if want == got else f" (netlist {got[0] if got else 'none'})"))
            print(f"  {scenario}, {expected[0].replace('_', ' ')} at {expected[1]}: {', '.join(cells)}")

    print("unknowns that the rules allow:")
    for scenario, reference, run, faults, reference_faults, allowed, differ, looser, hidden in details:
        for group, (first, last, unknown) in sorted(allowed.items()):
            print(f"  {scenario}: {group}, samples {first} to {last} ({run.times[first] / 1000:.3f} to "
                  f"{run.times[last] / 1000:.3f} ns), {describe(unknown)}")
        if hidden:
            print(f"  {scenario}: {hidden} bits known in the RTL run but unknown in the netlist run where "
                  "the rules allow it (not compared)")
        if looser:
            print(f"  {scenario}: {looser} bits known in the netlist run where the RTL run has them unknown")

    print("unknown sources in the netlist run:")
    for (scenario, kind, group, index, time, unknown), start, groups, cut in traced:
        since = "power-up" if start == 0 else f"the window start at {start / 1000:.3f} ns"
        print(f"  {scenario}, {group} {'failing' if kind == 'fails' else 'allowed'} at sample {index} "
              f"({time / 1000:.3f} ns), {len(unknown)} bits:")
        for (root_kind, what), instances in sorted(groups.items(), key=lambda item: (rank(item[0][0]), item[0])):
            label = CLASSES.get(root_kind, "uninitialised state" if root_kind in KINDS else "other")
            text = KINDS.get(root_kind, root_kind).format(since=since)
            count = f" ({len(instances)})" if len(instances) > 1 else ""
            example = f", such as {sorted(instances)[0]}" if root_kind == "pessimism" else ""
            print(f"    {label}: {text}: {what}{count}{example}")
        if not groups:
            print("    no source found")
        if cut:
            print(f"    trace cut after {TRACE_LIMIT} nets")
    for scenario, start, end, window_targets in skipped:
        for target in window_targets:
            print(f"  {scenario}, {target[2]} at sample {target[3]}: not traced, more than {TRACE_RUNS} windows")

    for scenario, reference, run, faults, reference_faults, allowed, differ, looser, hidden in details:
        for index, group, unknown in faults[:SHOWN]:
            print(f"FAIL: {scenario}, sample {index} ({run.times[index] / 1000:.3f} ns, {run.codes[index]}): "
                  f"{group} unknown: {describe(unknown)}")
        if len(faults) > SHOWN:
            print(f"FAIL: {scenario}: {len(faults) - SHOWN} more samples with an unknown output")
        for index, group, unknown in reference_faults[:SHOWN]:
            print(f"FAIL: {scenario}, RTL run, sample {index}: {group} unknown: {describe(unknown)}")
        for index, names in differ[:SHOWN]:
            print(f"FAIL: {scenario}, sample {index} ({run.times[min(index, len(run.times) - 1)] / 1000:.3f} ns): "
                  f"netlist differs from RTL in {describe(names)}")
        if len(differ) > SHOWN:
            print(f"FAIL: {scenario}: {len(differ) - SHOWN} more samples differ from RTL")
        for index, text in reference.events:
            if text.startswith("apb_timeout"):
                print(f"FAIL: {scenario}, RTL run, sample {index}: an APB access did not complete")
        if reference.events != run.events:
            pairs = list(zip(reference.events, run.events))
            first = next((k for k, (a, b) in enumerate(pairs) if a != b), len(pairs))
            want = reference.events[first] if first < len(reference.events) else "nothing"
            got = run.events[first] if first < len(run.events) else "nothing"
            print(f"FAIL: {scenario}: bench events differ from event {first} on: RTL {want}, netlist {got}")

    samples = sum(item[2].totals[0] for item in details)
    unknown = sum(len({fault[0] for fault in item[3] + item[4]}) for item in details)
    differ = sum(len(item[6]) for item in details)
    print(f"xprop netlist: {arguments.name}, {len(details)} scenarios, {samples} samples, {unknown} with an unknown "
          f"output that must be known, {differ} that differ from RTL, {len(traced)} unknowns traced")
    print("xprop netlist: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
