#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import shlex
import signal
import subprocess
import sys

from scan_shift import CheckError, Chains, Netlist, cell_models, mapped_netlist

HERE = pathlib.Path(__file__).resolve().parent
SEQUENTIAL = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"(DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
CONTROL_INPUTS = {"clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en", "scan_in"}
TEMPLATE_FIELDS = ("{files}", "{top}", "{seed}", "{plusargs}")
BENCH = "scan_capture_tb"
SHOWN = 12                                         # failures listed in the report


# CHAIN MODEL
# Parity of every flop's stored value (QN) against the scan_in bit that set it, and
# of scan_out against scan_in, from the same trace as the shift check.
class Chain:
    def __init__(self, chains, index):
        self.index = index
        self.flops, polarity, self.fault = chains.trace(index)
        self.edges = [chains.edge(flop) for flop in self.flops]
        self.parity = []
        net = chains.netlist.find(f"scan_in[{index}]")
        inverted = False
        for flop in self.flops:
            found = [end for end in chains.endpoints(net, inverted) if end[:2] == ("flop", flop)]
            if len(found) != 1:
                raise CheckError(f"chain {index} cannot be walked again at {flop}")
            inverted = not found[0][2]
            self.parity.append(int(inverted))
            net = chains.pin_net(flop, "QN")
        if polarity is not None:
            self.end_parity = polarity
        else:
            ports = [end for end in chains.endpoints(net, inverted) if end[0] == "port"] if net else []
            self.end_parity = int(ports[0][2]) if ports else 0


# SHIFT MODEL
# A flop's captured value enters the model as -1 - position and a scan_in bit as its
# cycle. Each cycle the bench samples scan_out and drives scan_in, then rising-edge
# flops and after them falling-edge flops take their neighbour's value.
def shift(edges, cycles):
    rising = [edge == "rising" for edge in edges]
    state = [-1 - position for position in range(len(edges))]
    samples = []
    for cycle in range(cycles):
        samples.append(state[-1] if state else None)
        previous = [cycle] + state[:-1]
        state = [previous[i] if rising[i] else state[i] for i in range(len(state))]
        previous = [cycle] + state[:-1]
        state = [state[i] if rising[i] else previous[i] for i in range(len(state))]
    return samples, state


def load_depth(edges):
    limit = 2 * len(edges) + 4
    for cycles in range(len(edges), limit):
        if all(symbol >= 0 for symbol in shift(edges, cycles)[1]):
            return cycles
    raise CheckError(f"a chain of {len(edges)} flops does not load in {limit} cycles")


# REFERENCE COPY
# The reference runs a copy of the netlist whose top and flop masters carry a suffix,
# over copies of the same flop models. Its flops are loaded by forcing the data net
# into each state primitive, and a forced net slowed every instance of its module
# some thirty times in the simulator, so the scan copy must not share those modules.
SUFFIX = "_reference"


def reference_models(models, masters, target):
    texts = {}
    for model in models:
        for found in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule", model.read_text(), flags=re.M | re.S):
            texts[found.group(1)] = found.group(0)
    written = []
    for master in sorted(masters):
        text = texts.get(master, "")
        if not re.search(r"altos_dff\w*\s*\(\s*int_fwire_IQN\s*,[^;]*\bint_fwire_d\b", text) or \
                not re.search(r"\(\s*QN\s*,\s*int_fwire_IQN\s*\)", text):
            raise CheckError(f"the model of {master} does not store int_fwire_d and drive QN from it")
        written.append(re.sub(r"module\s+" + master + r"\b", "module " + master + SUFFIX, text, count=1))
    target.write_text("`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(written) + "\n`endcelldefine\n")


def reference_netlist(source, target, top, masters, count):
    renamed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            found = re.match(r"(\s*)(\w+)(\s)", line)
            if found and found.group(2) == "module":
                line = re.sub(r"^module\s+" + re.escape(top) + r"\b", "module " + top + SUFFIX, line)
            elif found and found.group(2) in masters:
                line = found.group(1) + found.group(2) + SUFFIX + line[found.end(2):]
                renamed += 1
            writer.write(line)
    if renamed != count:
        raise CheckError(f"{renamed} flops renamed in the reference copy, not {count}")


def macro_layout(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for found in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.M | re.S):
            body = found.group(2)
            array = re.search(r"^\s*reg\s*\[(\d+):0\]\s*(\w+)\s*\[0:(\d+)\]\s*;", body, flags=re.M)
            outputs = re.findall(r"^\s*output\s+reg\s*\[(\d+):0\]\s*(\w+)\s*;", body, flags=re.M)
            if not array or not outputs:
                raise CheckError(f"no row array and registered output found in the model of {found.group(1)}")
            modules[found.group(1)] = {"width": int(array.group(1)) + 1, "array": array.group(2),
                                       "depth": int(array.group(3)) + 1,
                                       "outputs": [(name, int(msb) + 1) for msb, name in outputs]}
    return modules


def functional_width(netlist):
    width = 0
    for name, direction in netlist.ports.items():
        if direction == "input" and name not in CONTROL_INPUTS:
            msb, lsb = netlist.widths[name]
            width += 1 if msb is None else abs(msb - lsb) + 1
    return width


def scope(name):
    return name + " " if name.startswith("\\") else name


# GENERATED ACCESS
# A package of sizes and a module whose tasks reach into both copies by name. The
# reference's flops take their forced data at one clock pulse, because a primitive's
# state cannot be written from outside.
def write_access(path, flat, others, macros, layout, sizes, seed):
    top = BENCH
    lines = ["package capture_layout;", "  timeunit 1ns;", "  timeprecision 10ps;"]
    lines += [f"  localparam int {name} = {value};" for name, value in sizes.items()]
    lines += ["endpackage", "", "module capture_access;", "  timeunit 1ns;", "  timeprecision 10ps;", "",
              "  import capture_layout::*;", "",
              "  logic [Flops-1:0] deposit_value;", ""]

    lines += ["  task automatic deposit(input logic [Flops-1:0] state);", "    deposit_value = state;"]
    lines += [f"    force {top}.reference.{scope(flop)}.int_fwire_d = deposit_value[{k}];" for k, flop in enumerate(flat)]
    lines += [f"    force {top}.reference.{scope(flop)}.int_fwire_d = {top}.scan.{scope(flop)}.QN;" for flop in others]
    lines += ["  endtask", ""]

    lines += ["  task automatic release_state();"]
    lines += [f"    release {top}.reference.{scope(flop)}.int_fwire_d;" for flop in flat + others]
    lines += ["  endtask", ""]

    for copy in ("scan", "reference"):
        lines += [f"  task automatic read_{copy}(output logic [Flops-1:0] state);"]
        lines += [f"    state[{k}] = {top}.{copy}.{scope(flop)}.QN;" for k, flop in enumerate(flat)]
        lines += ["  endtask", ""]

    lines += ["  task automatic read_others(output logic [Others-1:0] scan_value, output logic [Others-1:0] reference_value);",
              "    scan_value = '0;", "    reference_value = '0;"]
    for k, flop in enumerate(others):
        lines += [f"    scan_value[{k}] = {top}.scan.{scope(flop)}.QN;",
                  f"    reference_value[{k}] = {top}.reference.{scope(flop)}.QN;"]
    lines += ["  endtask", ""]

    lines += ["  function automatic int unknown_words();", "    int count = 0;"]
    for name, master in macros:
        shape = layout[master]
        source = f"{top}.scan.{scope(name)}"
        lines.append(f"    for (int row = 0; row < {shape['depth']}; row++) "
                     f"count += int'($isunknown({source}.{shape['array']}[row]));")
        lines += [f"    count += int'($isunknown({source}.{output}));" for output, _ in shape["outputs"]]
    lines += ["    return count;", "  endfunction", ""]

    lines += ["  task automatic copy_memories();"]
    for name, master in macros:
        shape = layout[master]
        source, target = f"{top}.scan.{scope(name)}", f"{top}.reference.{scope(name)}"
        lines.append(f"    for (int row = 0; row < {shape['depth']}; row++) "
                     f"{target}.{shape['array']}[row] = {source}.{shape['array']}[row];")
        lines += [f"    {target}.{output} = {source}.{output};" for output, _ in shape["outputs"]]
    lines += ["  endtask", ""]

    # Rows and read registers start from the same seeded values in both copies.
    generator = random.Random(f"scan capture {seed} memories")
    lines += ["  task automatic initialize();"]
    for name, master in macros:
        shape = layout[master]
        for row in range(shape["depth"]):
            value = generator.getrandbits(shape["width"])
            for copy in ("scan", "reference"):
                lines.append(f"    {top}.{copy}.{scope(name)}.{shape['array']}[{row}] = {shape['width']}'h{value:x};")
        for output, width in shape["outputs"]:
            value = generator.getrandbits(width)
            for copy in ("scan", "reference"):
                lines.append(f"    {top}.{copy}.{scope(name)}.{output} = {width}'h{value:x};")
    lines += ["  endtask", "", "endmodule", ""]
    path.write_text("\n".join(lines))


# PATTERNS
def reset_levels(pattern):
    if pattern % 32 == 15:
        return 0, 0
    if pattern % 16 == 5:
        return 0, 1
    if pattern % 16 == 10:
        return 1, 0
    return 1, 1


def patterns(chains, loads, flat_index, count, shifts, width, seed):
    made = []
    for pattern in range(count):
        generator = random.Random(f"scan capture {seed} pattern {pattern}")
        state = [generator.randrange(2) for _ in flat_index]
        streams = []
        for chain, load in zip(chains, loads):
            bits = [generator.randrange(2) for _ in range(shifts)]
            for position, cycle in enumerate(load):
                bits[cycle] = state[flat_index[(chain.index, position)]] ^ chain.parity[position]
            streams.append(bits)
        inputs = "".join(str(generator.randrange(2)) for _ in range(width))
        made.append({"state": state, "streams": streams, "inputs": inputs, "resets": reset_levels(pattern)})
    return made


def write_stimulus(path, made, chain_count, shifts, seed):
    generator = random.Random(f"scan capture {seed} last unload")
    with open(path, "w") as writer:
        for pattern in made + [None]:
            for cycle in range(shifts):
                bits = [pattern["streams"][chain][cycle] if pattern else generator.randrange(2)
                        for chain in range(chain_count)]
                writer.write("".join(str(bit) for bit in reversed(bits)) + "\n")
            if pattern:
                writer.write("".join(str(bit) for bit in reversed(pattern["state"])) + "\n")
                writer.write(pattern["inputs"] + "\n")
                writer.write("%d%d\n" % pattern["resets"])


# SIMULATION
def simulate(arguments, files, plusargs, build):
    template = arguments.simulator
    missing = [field for field in TEMPLATE_FIELDS if field not in template]
    if missing:
        raise CheckError(f"the simulator command has no {', '.join(missing)} field")
    command = shlex.split(template.replace("{files}", " ".join(shlex.quote(str(f)) for f in files))
                          .replace("{top}", BENCH).replace("{seed}", str(arguments.seed))
                          .replace("{plusargs}", " ".join(shlex.quote(p) for p in plusargs)))
    log_path = build / "simulation.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=build, start_new_session=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"the simulation ran past {arguments.timeout} s, see {log_path}")
    if status != 0:
        raise CheckError(f"the simulation exited with {status}, see {log_path}")


def read_response(path, count, shifts, chains, flops, others):
    if not path.is_file():
        raise CheckError(f"the simulation wrote no {path}")
    lines = path.read_text().splitlines()
    position = 0

    def take(tag, pattern):
        nonlocal position
        if position >= len(lines):
            raise CheckError(f"{path} ends at line {position + 1}, where {tag} was due")
        found = re.fullmatch(tag + " " + pattern, lines[position])
        if not found:
            raise CheckError(f"{path} line {position + 1} is not {tag} as due: {lines[position][:60]!r}")
        position += 1
        return found.groups()

    blocks = []
    vector = "([01xzXZ]{%d})" % flops
    for block in range(count + 1):
        samples = [take("sample", r"([01xzXZ]{%d})" % chains)[0].lower() for _ in range(shifts)]
        record = {"samples": samples}
        if block < count:
            record["loaded"] = take("loaded", vector)[0].lower()[::-1]
            record["deposited"] = take("deposited", vector)[0].lower()[::-1]
            scan_others, reference_others = take("others", r"([01xzXZ]{%d}) ([01xzXZ]{%d})" % (others, others))
            record["others"] = (scan_others.lower(), reference_others.lower())
            record["memories"] = int(take("memories", r"(\d+)")[0])
            record["captured"] = take("captured", vector)[0].lower()[::-1]
        blocks.append(record)
    if position != len(lines):
        raise CheckError(f"{path} holds {len(lines) - position} lines beyond the {position} due")
    return blocks


def parse_flip(text, flat, count):
    if text is None:
        return None
    found = re.fullmatch(r"(\d+),(\S+)", text)
    if not found:
        raise CheckError(f"--flip-expected takes PATTERN,FLOP, not {text}")
    pattern = int(found.group(1))
    flop = found.group(2)
    if flop.isdigit():
        index = int(flop)
    else:
        names = {name.lstrip("\\"): k for k, name in enumerate(flat)}
        index = names.get(flop.lstrip("\\"), -1)
    if pattern >= count or not 0 <= index < len(flat):
        raise CheckError(f"--flip-expected {text} names no pattern and chained flop")
    return pattern, index


def main():
    parser = argparse.ArgumentParser(description="Validate scan capture patterns on a netlist.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--simulator", required=True,
                        help="command line with the fields {files}, {top}, {seed} and {plusargs}")
    parser.add_argument("--bench", type=pathlib.Path, default=HERE / "scan_capture_tb.sv")
    parser.add_argument("--cell-models", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds")
    parser.add_argument("--flip-expected", metavar="PATTERN,FLOP",
                        help="test only: invert one expected bit (FLOP is a chain-order index or an instance)")
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist, arguments.bench, *map(pathlib.Path, arguments.macro_model)]:
            if not path.is_file():
                raise CheckError(f"{path} not found")
        if not arguments.macro_model:
            raise CheckError("no macro model given")
        if arguments.patterns < 1:
            raise CheckError("no patterns asked for")
        build = arguments.build.resolve()
        build.mkdir(parents=True, exist_ok=True)

        netlist = Netlist(arguments.netlist)
        chains = Chains(netlist)
        traced = [Chain(chains, index) for index in range(chains.count)]
        flat = [flop for chain in traced for flop in chain.flops]
        flat_index = {(chain.index, position): k for k, (chain, position) in
                      enumerate((chain, position) for chain in traced for position in range(len(chain.flops)))}
        if len(set(flat)) != len(flat):
            raise CheckError("a flop lies in two chains")

        layout = macro_layout(arguments.macro_model)
        macros = sorted((name, master) for name, (master, _) in netlist.instances.items() if master in layout)
        latches = sorted(name for name, (master, _) in netlist.instances.items() if LATCH.match(master))
        if latches:
            raise CheckError(f"no state copy for the latch {latches[0]}")
        sequential = {name: master for name, (master, _) in netlist.instances.items() if SEQUENTIAL.match(master)}
        others = sorted(set(sequential) - set(flat))

        models, names = cell_models(arguments.cell_models, build)
        mapped = build / "netlist.v"
        masters = {master for master, _ in netlist.instances.values()}
        mapped_netlist(arguments.netlist, mapped, masters, names, set(layout))
        flop_models = {re.sub(r"_(L|SL)$", "_R", master) for master in sequential.values()}
        reference_models(models, flop_models, build / "reference_models.v")
        reference_netlist(mapped, build / "reference_netlist.v", netlist.top, flop_models, len(sequential))

        if not flat:
            raise CheckError("no chain reaches a scan flop")
        shifts = max(load_depth(chain.edges) for chain in traced if chain.flops)
        unloads, loads = [], []
        for chain in traced:
            samples, state = shift(chain.edges, shifts)
            unloads.append(samples)
            loads.append(state)
        width = functional_width(netlist)
        flip = parse_flip(arguments.flip_expected, flat, arguments.patterns)

        made = patterns(traced, loads, flat_index, arguments.patterns, shifts, width, arguments.seed)
        stimulus = build / "stimulus.txt"
        response = build / "response.txt"
        write_stimulus(stimulus, made, len(traced), shifts, arguments.seed)
        response.unlink(missing_ok=True)
        access = build / "capture_access.sv"
        sizes = {"Flops": len(flat), "Others": max(len(others), 1), "InputWidth": width, "Shifts": shifts,
                 "Patterns": arguments.patterns}
        write_access(access, flat, others, macros, layout, sizes, arguments.seed)

        files = [access, mapped, build / "reference_netlist.v", *models, build / "reference_models.v",
                 *(pathlib.Path(model).resolve() for model in arguments.macro_model), arguments.bench.resolve()]
        simulate(arguments, files, [f"+stimulus={stimulus}", f"+response={response}"], build)
        blocks = read_response(response, arguments.patterns, shifts, len(traced), len(flat), sizes["Others"])

        # Both copies must hold the pattern before capture, or the comparison means nothing.
        for pattern, (record, pattern_data) in enumerate(zip(blocks, made)):
            intended = "".join(map(str, pattern_data["state"]))
            if record["deposited"] != intended:
                k = next(k for k in range(len(flat)) if record["deposited"][k] != intended[k])
                raise CheckError(f"the direct load of pattern {pattern} left {flat[k].lstrip(chr(92))} at "
                                 f"{record['deposited'][k]}, not {intended[k]}")
            if record["others"][0] != record["others"][1]:
                raise CheckError(f"the reset synchronizers of pattern {pattern} differ between the copies")
    except CheckError as error:
        print(f"scan capture: cannot run: {error}")
        return 2

    # COMPARISON
    failures = []
    observed = set()
    compared = 0
    load_wrong = 0
    load_unknown = 0
    changed = 0
    chain_counts = {chain.index: {"compared": 0, "wrong": 0, "unknown": 0, "observed": set()} for chain in traced}
    for pattern in range(arguments.patterns):
        state = made[pattern]["state"]
        loaded = blocks[pattern]["loaded"]
        load_unknown += sum(bit not in "01" for bit in loaded)
        load_wrong += sum(bit in "01" and int(bit) != value for bit, value in zip(loaded, state))
        captured = blocks[pattern]["captured"]
        changed += sum(before != after for before, after in zip(blocks[pattern]["deposited"], captured))
        samples = blocks[pattern + 1]["samples"]
        for chain in traced:
            counts = chain_counts[chain.index]
            for cycle, symbol in enumerate(unloads[chain.index]):
                if symbol is None or symbol >= 0:
                    continue
                position = -1 - symbol
                k = flat_index[(chain.index, position)]
                unloaded = samples[cycle][len(traced) - 1 - chain.index]
                expected = captured[k]
                if expected in "01":
                    expected = str(int(expected) ^ chain.parity[position] ^ chain.end_parity
                                   ^ (flip == (pattern, k)))
                compared += 1
                counts["compared"] += 1
                counts["observed"].add(position)
                observed.add(k)
                if unloaded not in "01" or expected not in "01":
                    counts["unknown"] += 1
                    failures.append((pattern, k, chain.index, position, cycle, unloaded, expected))
                elif unloaded != expected:
                    counts["wrong"] += 1
                    failures.append((pattern, k, chain.index, position, cycle, unloaded, expected))

    # REPORT
    faults = 0
    print(f"scan capture: {arguments.netlist}, seed {arguments.seed}, {arguments.patterns} patterns, "
          f"{shifts} shift cycles a load, {len(traced)} chains")
    print("chain  flops  falling  inverted  observed  compared  wrong  unknown  result")
    for chain in traced:
        counts = chain_counts[chain.index]
        falling = sum(edge == "falling" for edge in chain.edges)
        result = []
        if chain.fault:
            result.append(f"trace: {chain.fault}")
        if counts["wrong"] or counts["unknown"]:
            result.append(f"{counts['wrong'] + counts['unknown']} of {counts['compared']} bits wrong or unknown")
        shared = len(loads[chain.index]) - len(set(loads[chain.index]))
        if shared:
            result.append(f"{shared} flops load the same scan_in bit as a neighbour")
        if len(counts["observed"]) != len(chain.flops):
            result.append(f"{len(chain.flops) - len(counts['observed'])} flops never unloaded")
        faults += bool(result)
        print(f"{chain.index:5d}  {len(chain.flops):5d}  {falling:7d}  {'yes' if chain.end_parity else 'no':>8}  "
              f"{len(counts['observed']):8d}  {counts['compared']:8d}  {counts['wrong']:5d}  {counts['unknown']:7d}  "
              + ("FAIL, " + "; ".join(result) if result else "pass"))

    rst_low = [p for p in range(arguments.patterns) if made[p]["resets"][0] == 0]
    presetn_low = [p for p in range(arguments.patterns) if made[p]["resets"][1] == 0]
    print(f"rst_n low at capture in patterns {', '.join(map(str, rst_low)) or 'none'}; "
          f"presetn low in {', '.join(map(str, presetn_low)) or 'none'}")
    words = [record["memories"] for record in blocks[:-1]]
    print(f"macro rows and read registers with unknown bits at capture: {max(words)} at most, "
          f"{sum(map(bool, words))} patterns with any")
    print(f"{len(macros)} macros copied into the reference before each capture; "
          f"{len(others)} flops outside the chains copied: {', '.join(o.lstrip(chr(92)) for o in others) or 'none'}")
    print(f"capture changed {changed} of {arguments.patterns * len(flat)} flop states in the reference")
    if not changed:
        faults += 1
        print("FAIL: the capture pulse changed no flop, so the comparison shows nothing")
    if flip:
        print(f"test option: expected bit of pattern {flip[0]}, {flat[flip[1]].lstrip(chr(92))} inverted")

    if load_wrong or load_unknown:
        faults += 1
        print(f"FAIL: the scan copy held {load_wrong} wrong and {load_unknown} unknown bits of "
              f"{arguments.patterns * len(flat)} after loading")
    unchained = sorted(chains.scan_flops - set(flat))
    if unchained:
        faults += 1
        print(f"FAIL: {len(unchained)} scan flops in no chain, such as {unchained[0].lstrip(chr(92))}")
    for pattern, k, chain, position, cycle, unloaded, expected in failures[:SHOWN]:
        print(f"FAIL: pattern {pattern}, {flat[k].lstrip(chr(92))} (chain {chain}, flop {position}), "
              f"shift cycle {cycle}: unloaded {unloaded}, expected {expected}")
    if len(failures) > SHOWN:
        print(f"FAIL: {len(failures) - SHOWN} more bits wrong or unknown")
    faults += len(failures)

    print(f"scan capture: {len(observed)} of {len(chains.scan_flops)} scan flops observed, "
          f"{arguments.patterns} patterns, {compared} bits compared")
    print("scan capture: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
