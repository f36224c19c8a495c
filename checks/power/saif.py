#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))

from scan_shift import CheckError, Netlist  # noqa: E402

# Names that the SAIF reader takes as they stand
SAIF_NAME = re.compile(r"^[^\s()/\\]+$")


def read_table(path, netlist_path):
    if not path.is_file():
        raise CheckError(f"{path} not found")
    lines = path.read_text().splitlines()
    digest = hashlib.sha256(netlist_path.read_bytes()).hexdigest()
    if len(lines) < 3 or not lines[0].startswith("# netlist ") or lines[0].split()[-1] != digest:
        raise CheckError(f"{path} was not counted on {netlist_path} as it is now")
    window = re.fullmatch(r"# window_ps (\d+) (\d+)", lines[1])
    if not window or lines[2] != "net\ttoggles\thigh_ps":
        raise CheckError(f"{path} has no window and column head")
    duration = int(window.group(2)) - int(window.group(1))
    counts = {}
    for number, line in enumerate(lines[3:], 4):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit() or int(fields[2]) > duration:
            raise CheckError(f"unparsed line {number} of {path}: {line[:60]}")
        counts[fields[0]] = (int(fields[1]), int(fields[2]))
    return duration, counts


def saif_name(name):
    name = name.lstrip("\\")
    if not SAIF_NAME.match(name):
        raise CheckError(f"the name {name!r} cannot be written to SAIF")
    return name


def pin_bits(pin, connection):
    if len(connection) == 1:
        return [(pin, connection[0])]
    return [(f"{pin}[{len(connection) - 1 - position}]", bit) for position, bit in enumerate(connection)]


# SAIF
# One entry for each port bit at the design's scope and one for each connected pin of
# every instance, each with the counts of its net. A pin on a constant is held. An
# instance with no connected pin is left out.
def write_saif(path, scope, netlist, duration, counts):
    def entry(name, bit, indent):
        net = netlist.find(bit)
        if net.startswith("1'b"):
            toggles, high = 0, duration if net == "1'b1" else 0
        elif net in counts:
            toggles, high = counts[net]
        else:
            raise CheckError(f"no count for the net {net}")
        return f"{indent}({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "checks/power/saif.py")',
             "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {duration})"]
    for depth, name in enumerate(scope):
        lines.append(" " * (depth + 1) + f"(INSTANCE {saif_name(name)}")
    indent = " " * (len(scope) + 1)
    lines.append(indent + "(NET")
    for port in sorted(netlist.ports):
        lines += [entry(bit, bit, indent + " ") for bit in netlist.expression([port])]
    lines.append(indent + ")")
    pins = 0
    for instance in sorted(netlist.instances):
        _, connections = netlist.instances[instance]
        entries = [entry(name, bit, indent + "  ") for pin, connection in sorted(connections.items())
                   for name, bit in pin_bits(pin, connection)]
        if not entries:
            continue
        lines += [indent + f"(INSTANCE {saif_name(instance)}", indent + " (NET", *entries, indent + " )", indent + ")"]
        pins += len(entries)
    for depth in reversed(range(len(scope))):
        lines.append(" " * (depth + 1) + ")")
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write the activity of a netlist's pins as SAIF from its net counts.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--counts", required=True, type=pathlib.Path, help="the table that activity.py wrote")
    parser.add_argument("--scope", required=True, help="the design's instance in the bench, such as idle_tb/dut")
    parser.add_argument("--saif", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        if not arguments.netlist.is_file():
            raise CheckError(f"{arguments.netlist} not found")
        arguments.saif.unlink(missing_ok=True)
        duration, counts = read_table(arguments.counts, arguments.netlist)
        netlist = Netlist(arguments.netlist)
        pins = write_saif(arguments.saif, arguments.scope.split("/"), netlist, duration, counts)
    except CheckError as error:
        print(f"power saif: cannot run: {error}")
        return 2
    print(f"power saif: {pins} instance pins and the ports of {arguments.netlist} over {duration} ps in {arguments.saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
