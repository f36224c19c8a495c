#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))

from scan_shift import CheckError, Netlist, cell_models, mapped_netlist  # noqa: E402

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")
CLOCK_TOLERANCE = 0.01


def number_or_name(text):
    try:
        return float(text)
    except ValueError:
        return text


# BENCH
# The design's own bench runs its workload as design.json lists it, with the first
# clock's period added last as sign-off adds it. Another bench of the same top takes
# the macro models and the time scale from design.json.
class Bench:
    def __init__(self, arguments):
        design = json.loads(arguments.design.read_text())
        bench = design.get("bench") or {}
        self.clocks = {clock["port"]: float(clock["period_ns"]) for clock in design.get("clocks") or []
                       if clock.get("period_ns")}
        self.timescale = bench.get("timescale") or "1ns/1ps"
        self.files = [arguments.root / name for name in bench.get("files") or []]
        self.plusargs = []
        if arguments.bench is None:
            self.top = bench.get("top")
            runs = [entry for entry in bench.get("plusargs") or []
                    if arguments.workload in entry.lstrip("+").replace(" +", ",").split(",")]
            if not self.top or len(runs) != 1:
                raise CheckError(f"{arguments.design} has no single bench run {arguments.workload}")
            first = (design.get("clocks") or [{}])[0].get("period_ns")
            self.plusargs = shlex.split(runs[0]) + ([f"+period_ns={first}"] if first else [])
            self.own = [path for path in self.files if re.search(rf"^\s*module\s+{self.top}\b", path.read_text(), re.M)]
        else:
            self.top = arguments.top
            self.own = [arguments.bench]
            macros = set(design.get("macros") or [])
            models = [path for path in self.files
                      if macros & set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))]
            self.files = [arguments.bench, *models]
        for path in self.files:
            if not path.is_file():
                raise CheckError(f"{path} not found")


# SIMULATION COPY
# Every net bit of the netlist, ports included, is copied onto one bit of power_nets,
# which the harness samples. Nets that an assign joins are one net.
VECTOR_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def net_expression(netlist, bit):
    found = VECTOR_BIT.match(bit)
    if found and netlist.widths.get(found.group(1), (None, None))[0] is not None:
        name, index = found.groups()
        return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"
    return f"{bit} " if bit.startswith("\\") else bit


def net_index(netlist):
    nets = {}
    bits = [bit for port in netlist.ports for bit in netlist.expression([port])]
    for _, pins in netlist.instances.values():
        for connection in pins.values():
            bits += connection
    for bit in bits:
        net = netlist.find(bit)
        if not net.startswith("1'b"):
            nets.setdefault(net, len(nets))
    return nets


def compile_bench(arguments, bench, netlist, nets, build):
    models, names = cell_models(arguments.cell_models, build)
    bench_modules = set()
    for path in bench.files:
        bench_modules |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
    # The copy is rewritten only when it changes, so that Verilator can skip an
    # identical build, which takes most of an hour.
    mapped = build / "netlist.v"
    fresh = build / "netlist.v.new"
    masters = {master for master, _ in netlist.instances.values()}
    mapped_netlist(arguments.netlist, fresh, masters, names, bench_modules)
    text = fresh.read_text()
    if text.count("endmodule") != 1:
        raise CheckError(f"{arguments.netlist} holds more than one module")
    monitor = [f" wire [{len(nets) - 1}:0] power_nets /*verilator public_flat_rd*/;"]
    monitor += [f" assign power_nets[{index}] = {net_expression(netlist, bit)};" for bit, index in nets.items()]
    fresh.write_text(text.replace("endmodule", "\n".join(monitor) + "\nendmodule"))
    if mapped.is_file() and mapped.read_bytes() == fresh.read_bytes():
        fresh.unlink()
    else:
        fresh.replace(mapped)

    objects = build / "obj"
    command = [arguments.verilator, "--cc", "--exe", "--build", "-j", str(arguments.jobs), "--timing",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", bench.timescale,
               "--top-module", bench.top, "--prefix", "Vpower", "--Mdir", str(objects), "-o", "Vpower",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               str(HERE / "toggle_main.cpp"), *map(str, bench.files), str(mapped), *map(str, models)]
    (build / "verilator.cmd").write_text(shlex.join(command) + "\n")
    with open(build / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"the bench did not compile, see {build / 'verilator.log'}")
    return (objects / "Vpower").resolve()


# RUN
def run(arguments, bench, binary, log_path, extra, judged):
    command = [str(binary), *bench.plusargs, "+verilator+rand+reset+2",
               f"+verilator+seed+{arguments.seed}", *extra]
    log_path.with_suffix(".cmd").write_text(shlex.join(command) + "\n")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=arguments.root,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the run passed its time-out of {arguments.timeout} s, see {log_path}")
    lines = log_path.read_text().splitlines()
    figures = {}
    for line in lines:
        found = FIGURE.match(line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    if status != 0:
        raise CheckError(f"the run exited with {status}, see {log_path}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if judged and verdicts != ["BENCH PASS"]:
        raise CheckError(f"the bench did not pass, see {log_path}")
    return figures


def window_edge(value, figures, log_path):
    if isinstance(value, float):
        return value
    if value not in figures:
        raise CheckError(f"the run printed no FIGURE {value}, see {log_path}")
    return figures[value]


# COUNTS
def read_counts(path, nets, start_ps, end_ps):
    if not path.is_file():
        raise CheckError(f"the run wrote no {path}")
    lines = path.read_text().splitlines()
    head = re.fullmatch(r"nets (\d+) from_ps (\d+) to_ps (\d+)", lines[0] if lines else "")
    if not head or int(head.group(1)) != len(nets) or (int(head.group(2)), int(head.group(3))) != (start_ps, end_ps):
        raise CheckError(f"{path} does not start with nets {len(nets)} from_ps {start_ps} to_ps {end_ps}")
    if len(lines) != len(nets) + 1:
        raise CheckError(f"{path} holds {len(lines) - 1} counts for {len(nets)} nets")
    duration = end_ps - start_ps
    counts = []
    for number, line in enumerate(lines[1:], 2):
        found = re.fullmatch(r"(\d+) (\d+)", line)
        if not found or int(found.group(2)) > duration:
            raise CheckError(f"unparsed line {number} of {path}: {line[:60]}")
        counts.append((int(found.group(1)), int(found.group(2))))
    return counts


# TABLE
# One row for each net with its toggles and its high time in the window, after a head
# that names the netlist by its hash, so that the SAIF is written for the same one.
def write_table(path, netlist_path, nets, counts, start_ps, end_ps):
    digest = hashlib.sha256(netlist_path.read_bytes()).hexdigest()
    lines = [f"# netlist {netlist_path} {digest}", f"# window_ps {start_ps} {end_ps}", "net\ttoggles\thigh_ps"]
    lines += [f"{net}\t{toggles}\t{high}" for net, (toggles, high) in zip(nets, counts)]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Count the toggles and high time of every net of a netlist over one window.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True, type=pathlib.Path, help="design.json of the netlist's sources")
    parser.add_argument("--workload", default="test=workload", help="the design bench's run")
    parser.add_argument("--bench", type=pathlib.Path, help="a bench of its own instead of the design's")
    parser.add_argument("--top", help="top module of that bench")
    parser.add_argument("--scope", required=True, help="the design's instance in the bench, such as idle_tb/dut")
    parser.add_argument("--from", dest="start", required=True, type=number_or_name,
                        help="window start in ns, or the name of a FIGURE that the run prints")
    parser.add_argument("--to", dest="end", required=True, type=number_or_name)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--root", default=".", type=pathlib.Path, help="folder the bench runs in")
    parser.add_argument("--counts", required=True, type=pathlib.Path, help="table of the counts to write")
    parser.add_argument("--cell-models", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist, arguments.design, HERE / "toggle_main.cpp"] + \
                ([arguments.bench] if arguments.bench else []):
            if not path.is_file():
                raise CheckError(f"{path} not found")
        if (arguments.bench is None) != (arguments.top is None):
            raise CheckError("--bench and --top go together")
        bench = Bench(arguments)
        clocks = bench.clocks
        if not clocks:
            raise CheckError(f"{arguments.design} names no clock with a period")
        arguments.build.mkdir(parents=True, exist_ok=True)
        arguments.counts.unlink(missing_ok=True)
        arguments.counts.parent.mkdir(parents=True, exist_ok=True)
        netlist = Netlist(arguments.netlist)
        nets = net_index(netlist)
        binary = compile_bench(arguments, bench, netlist, nets, arguments.build)

        # A window named by figures needs a first run that prints them.
        figures = {}
        if not isinstance(arguments.start, float) or not isinstance(arguments.end, float):
            figures = run(arguments, bench, binary, arguments.build / "window.log", [], True)
        start = window_edge(arguments.start, figures, arguments.build / "window.log")
        end = window_edge(arguments.end, figures, arguments.build / "window.log")
        if end <= start:
            raise CheckError(f"the window {start} to {end} ns is empty")

        counts_file = arguments.build / "counts.txt"
        counts_file.unlink(missing_ok=True)
        start_ps, end_ps = round(start * 1000), round(end * 1000)
        record = run(arguments, bench, binary, arguments.build / "count.log",
                     [f"+power_window_from_ns={start}", f"+power_window_to_ns={end}",
                      f"+power_counts={counts_file.resolve()}", f"+power_scope={arguments.scope.replace('/', '.')}",
                      f"+power_from_ps={start_ps}", f"+power_to_ps={end_ps}"], True)
        for name in (arguments.start, arguments.end):
            if isinstance(name, str) and record.get(name) != figures.get(name):
                raise CheckError(f"FIGURE {name} moved from {figures.get(name)} to {record.get(name)} between the runs")
        counts = read_counts(counts_file, nets, start_ps, end_ps)
        duration = end_ps - start_ps
        write_table(arguments.counts, arguments.netlist, nets, counts, start_ps, end_ps)

        # The clocks at the design's ports must toggle at their periods, which shows
        # that the counts cover exactly the window.
        failures = 0
        length = duration / 1000.0
        print(f"power activity: {arguments.netlist}, window {start:.1f} to {end:.1f} ns ({length:.1f} ns), "
              f"{len(nets)} nets")
        for port, period in sorted(clocks.items()):
            expected = 2.0 * length / period
            if port not in netlist.ports:
                print(f"power activity: FAIL, the netlist has no port {port}")
                failures += 1
                continue
            net = netlist.find(port)
            seen = counts[nets[net]][0] if net in nets else 0
            status = "pass" if abs(seen / expected - 1.0) <= CLOCK_TOLERANCE else "FAIL"
            failures += status == "FAIL"
            print(f"power activity: {port} toggles {seen} times, {expected:.0f} at {period} ns: {status}")
        quiet = sum(1 for toggles, _ in counts if toggles == 0)
        print(f"power activity: {quiet} of {len(nets)} nets hold their value through the window")
        print(f"power activity: {arguments.counts}")
        print("power activity: " + ("FAIL" if failures else "PASS"))
        return 1 if failures else 0
    except CheckError as error:
        print(f"power activity: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
