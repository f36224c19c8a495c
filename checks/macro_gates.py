#!/usr/bin/env python3
import argparse
import sys

import spare_leaf
import spare_reach

TREE_CELL = spare_leaf.TREE_CELL
CLOCK_GATE = spare_leaf.CLOCK_GATE
MAX_DEPTH = 64
PORTS = (("rclk", "ren_in"), ("wclk", "wen_in"))


class CheckError(Exception):
    pass


# Walk back through buffers and inverters, counting inversions
def source(design, net):
    inverted = False
    for _ in range(MAX_DEPTH):
        if net is None or net.startswith("1'b"):
            return net, inverted
        if net in design.inputs:
            return f"port {design.port_of(net)}", inverted
        found = design.drivers.get(net)
        if found is None:
            return f"undriven {net}", inverted
        instance, pin = found
        master = design.master(instance)
        if not TREE_CELL.match(master):
            return f"{spare_leaf.plain(instance)}/{pin}", inverted
        if master.startswith(("INV", "CKINV")):
            inverted = not inverted
        net = design.pin_net(instance, "A")
    return f"no source within {MAX_DEPTH} cells", inverted


def check_macro(design, instance, scan_enable, failures):
    name = spare_leaf.plain(instance)
    for clock_pin, enable_pin in PORTS:
        clock_net = design.pin_net(instance, clock_pin)
        gate = design.drivers.get(clock_net)
        if gate is None or not CLOCK_GATE.match(design.master(gate[0])):
            failures.append(f"{name}/{clock_pin}: not driven by a clock gate")
            continue
        gate_name = spare_leaf.plain(gate[0])
        wanted = source(design, design.pin_net(instance, enable_pin))
        found = source(design, design.pin_net(gate[0], "ENA"))
        test = source(design, design.pin_net(gate[0], "SE"))
        clock = source(design, design.pin_net(gate[0], "CLK"))
        problems = []
        if found != wanted:
            problems.append(f"enable from {found[0]}{' inverted' if found[1] else ''}, "
                            f"the macro's {enable_pin} from {wanted[0]}{' inverted' if wanted[1] else ''}")
        if test != (f"port {scan_enable}", False):
            problems.append(f"test enable from {test[0]}{' inverted' if test[1] else ''}, not port {scan_enable}")
        if clock[0].startswith(("1'b", "undriven")) or clock[0] is None:
            problems.append(f"clock from {clock[0]}")
        status = "MISS, " + "; ".join(problems) if problems else "ok"
        print(f"{name}/{clock_pin}: gate {gate_name} ({design.master(gate[0]).split('_ASAP7')[0]}), "
              f"enable {found[0]}, {status}")
        for problem in problems:
            failures.append(f"{name}/{clock_pin}: {problem}")


def main():
    parser = argparse.ArgumentParser(description="Clock gate in front of every payload macro clock pin.")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--macro", default="fakeregfile_32x46")
    parser.add_argument("--count", type=int, default=12, help="macros expected")
    parser.add_argument("--scan-enable", default="scan_en")
    arguments = parser.parse_args()

    failures = []
    try:
        design = spare_leaf.Design(arguments.netlist, spare_reach.read_lef(arguments.lef))
        macros = sorted(instance for instance, (master, _) in design.netlist.instances.items()
                        if master == arguments.macro)
        if len(macros) != arguments.count:
            raise CheckError(f"{len(macros)} instances of {arguments.macro}, expected {arguments.count}")
        for instance in macros:
            check_macro(design, instance, arguments.scan_enable, failures)
    except (CheckError, spare_leaf.CheckError, spare_reach.CheckError) as error:
        print(f"macro gates: cannot run, {error}, FAIL")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"macro gates: {verdict}, {2 * len(macros)} macro clock pins, {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
