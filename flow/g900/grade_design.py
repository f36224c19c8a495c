#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="Write the design file of a speed grade from the patched one.")
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--clock", required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", required=True)
args = parser.parse_args()

with open(args.source) as file:
    design = json.load(file)

# CLOCK AND CONSTRAINTS
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    raise SystemExit(f"{args.source}: no single clock on port {args.clock}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["flow"]["sdc"] = [args.sdc]

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
