#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

import scan_shift
import spare_reach

SPARE = re.compile(r"^spare_(g\d\d)_(\w+)$")
SPARE_FLOP = re.compile(r"^spare_(g\d\d)_(dff\d)$")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_OUT = "scan_out"
APB_KIND = "dff2"
MAX_DEPTH = 64


class CheckError(Exception):
    pass


def plain(name):
    return name.lstrip("\\")


class Design:
    def __init__(self, path, macros):
        try:
            self.netlist = scan_shift.Netlist(path)
        except scan_shift.CheckError as error:
            raise CheckError(f"{path}: {error}")
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        self.macros = macros
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.names = {}
        for instance, (master, pins) in self.netlist.instances.items():
            if master not in macros:
                raise CheckError(f"no LEF macro {master} (instance {plain(instance)})")
            self.names[plain(instance)] = instance
            for pin, bits in pins.items():
                direction = self.pin(master, pin, instance)[0]
                for bit in bits:
                    net = self.netlist.find(bit)
                    if direction == "OUTPUT":
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.inputs = {self.netlist.find(bit) for port, direction in self.netlist.ports.items() if direction == "input"
                       for bit in self.netlist.expression([port])}
        self.outputs = {self.netlist.find(bit) for port, direction in self.netlist.ports.items()
                        if direction == "output" for bit in self.netlist.expression([port])}

    # Direction and use of a pin, a bus by its first bit
    def pin(self, master, pin, instance=None):
        pins = self.macros[master][2]
        found = pins.get(pin) or pins.get(f"{pin}[0]")
        if found is None:
            raise CheckError(f"{master} has no pin {pin}" + (f" (instance {plain(instance)})" if instance else ""))
        return found

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.netlist.find(bits[0])

    def port_of(self, net):
        for port in self.netlist.ports:
            if net in {self.netlist.find(bit) for bit in self.netlist.expression([port])}:
                return port
        return net

    def spare_flops(self):
        return sorted(name for name in self.names if SPARE_FLOP.match(name))

    # Flop and macro clock pins on a net
    def sinks(self, net):
        count, others = 0, 0
        for instance, pin in self.loads.get(net, []):
            master = self.master(instance)
            kind = self.macros[master][0]
            flop_clock = FLOP.match(master) and self.pin(master, pin)[1] == "CLOCK"
            if flop_clock or kind.startswith("BLOCK") and pin.lower().endswith("clk"):
                count += 1
            else:
                others += 1
        return count, others


# The driving cells inside the clock mux whose outputs leave it
def mux_outputs(design, prefix):
    members = {instance for name, instance in design.names.items() if name.startswith(prefix + ".")}
    if not members:
        raise CheckError(f"no cell of the clock mux {prefix} in the netlist")
    outputs = {}
    for net, (instance, pin) in design.drivers.items():
        if instance in members and any(load not in members for load, _ in design.loads.get(net, [])):
            outputs[net] = plain(instance)
    if not outputs:
        raise CheckError(f"the clock mux {prefix} drives nothing outside itself")
    return outputs


# Walk from a clock pin back through buffers and inverters to a root
def trace(design, net, mux_nets):
    path = []
    for _ in range(MAX_DEPTH):
        if net is None:
            return path, None, "an unconnected input"
        if net.startswith("1'b"):
            return path, None, f"the constant {net}"
        if net in mux_nets:
            return path, "APB clock mux", None
        if net in design.inputs:
            return path, f"port {design.port_of(net)}", None
        found = design.drivers.get(net)
        if found is None:
            return path, None, f"undriven net {net}"
        instance, pin = found
        master = design.master(instance)
        if CLOCK_GATE.match(master):
            return path, None, f"the clock gate {plain(instance)} ({master})"
        if not TREE_CELL.match(master):
            return path, None, f"{plain(instance)} ({master})"
        path.append(f"{plain(instance)} ({master.split('_ASAP7')[0]})")
        net = design.pin_net(instance, "A")
    return path, None, f"no root within {MAX_DEPTH} cells"


def check_leaves(design, mux_nets, clock_port, failures):
    flops = design.spare_flops()
    if not flops:
        raise CheckError("no spare flops found")
    for name in flops:
        kind = SPARE_FLOP.match(name).group(2)
        instance = design.names[name]
        leaf = design.pin_net(instance, "CLK")
        sinks, others = design.sinks(leaf) if leaf else (0, 0)
        path, root, problem = trace(design, leaf, mux_nets)
        wanted = "APB clock mux" if kind == APB_KIND else f"port {clock_port}"
        if problem:
            problem = f"reaches {problem}"
        elif root != wanted:
            problem = f"root {root}, not {wanted}"
        if problem:
            failures.append(f"{name}: {problem}")
        others_text = f" and {others} other loads" if others else ""
        print(f"{name}: leaf {plain(leaf or 'none')}, {sinks} clock sinks{others_text}, root {root or 'none'}, "
              + (f"MISS, {problem}" if problem else "ok"))
        print(f"  path: {' <- '.join(path) if path else 'none'}")
    kinds = collections.Counter(SPARE_FLOP.match(name).group(2) for name in flops)
    if kinds[APB_KIND] != 1:
        failures.append(f"{kinds[APB_KIND]} spare flops of kind {APB_KIND}, exactly one is planned")
    return flops


# USE IN A LATER NETLIST
# Loads of a net, followed through buffers and inverters on the scan path
def far_loads(design, net):
    found, pending, seen = [], [net], {net}
    while pending:
        net = pending.pop()
        if net in design.outputs:
            found.append(("port", design.port_of(net)))
        for instance, pin in design.loads.get(net, []):
            master = design.master(instance)
            if TREE_CELL.match(master) and pin == "A":
                following = design.pin_net(instance, "Y")
                if following and following not in seen:
                    seen.add(following)
                    pending.append(following)
            else:
                found.append((plain(instance), pin))
    return found


def tie_low_nets(design):
    nets = {}
    for name, instance in design.names.items():
        match = SPARE.match(name)
        if match and match.group(2) == "tielo":
            nets[match.group(1)] = design.pin_net(instance, "L")
    return nets


def report_used(design, scan_out):
    ties = tie_low_nets(design)
    used = []
    for name in sorted(design.names):
        match = SPARE.match(name)
        if not match or match.group(2) in ("tielo", "tiehi", "se"):
            continue
        group, kind = match.groups()
        instance = design.names[name]
        master = design.master(instance)
        reasons = []
        for pin, (direction, use) in sorted(design.macros[master][2].items()):
            if use in ("POWER", "GROUND"):
                continue
            net = design.pin_net(instance, pin)
            if SPARE_FLOP.match(name):
                if pin == "D" and net != ties.get(group):
                    reasons.append(f"D on {net}")
                elif pin == "QN":
                    loads = [load for load in far_loads(design, net)
                             if load[1] != "SI" and not (load[0] == "port" and load[1] == scan_out)] if net else []
                    if loads:
                        reasons.append(f"QN drives {' '.join(f'{i}/{p}' for i, p in loads[:3])}")
            elif direction == "OUTPUT":
                if net and design.loads.get(net):
                    reasons.append(f"{pin} drives {len(design.loads[net])} pins")
            elif net != ties.get(group):
                reasons.append(f"{pin} on {net}")
        if reasons:
            used.append(name)
            print(f"  {name} ({master.split('_ASAP7')[0]}), {', '.join(reasons)}")
    flops = [name for name in used if SPARE_FLOP.match(name)]
    print(f"used: {len(used)} spares in use, {len(flops)} of them flops ({' '.join(flops) or 'none'})")
    return used


def main():
    parser = argparse.ArgumentParser(description="Clock leaf of every spare flop of a netlist, traced to its root.")
    parser.add_argument("netlist", help="flat Verilog netlist with the spare groups")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--apb-mux", default="u_apb.u_apb_clock_mux", help="instance of the APB clock mux")
    parser.add_argument("--used", help="a later netlist (the metal change) whose spares in use are listed")
    parser.add_argument("--used-list", help="file to write the names of the spares in use, one a line")
    arguments = parser.parse_args()

    failures = []
    try:
        macros = spare_reach.read_lef(arguments.lef)
        design = Design(arguments.netlist, macros)
        if arguments.clock_port not in design.netlist.ports:
            raise CheckError(f"the netlist has no port {arguments.clock_port}")
        mux_nets = mux_outputs(design, arguments.apb_mux)
        print(f"netlist: {arguments.netlist}, APB clock mux output "
              + " ".join(f"{plain(net)} ({instance})" for net, instance in sorted(mux_nets.items())))
        flops = check_leaves(design, mux_nets, arguments.clock_port, failures)
        if arguments.used:
            print(f"used: spares in use in {arguments.used}")
            used = report_used(Design(arguments.used, macros), SCAN_OUT)
            if arguments.used_list:
                pathlib.Path(arguments.used_list).write_text("".join(f"{name}\n" for name in used))
    except (CheckError, spare_reach.CheckError) as error:
        print(f"spare leaf: cannot run, {error}, FAIL")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"spare leaf: {verdict}, {len(flops)} spare flops, {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
