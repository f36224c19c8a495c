#!/usr/bin/env python3
import argparse
import os
import pathlib
import statistics
import subprocess
import sys

SETTINGS = pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
COLUMNS = ["pin", "clock", "period", "kind", "port", "edge", "late_ps", "early_ps", "slew_ps"]
KINDS = {"register", "macro", "gate"}


def read_settings(path, names):
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t${name}"\n' for name in names)
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FLOW_HOME is not set, so the flow settings cannot be read")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = float(value)
    return settings


def read_arrivals(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"{path}: no header, or not the columns {' '.join(COLUMNS)}")
    pins = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{path}:{number}: {len(fields)} fields")
        pin = dict(zip(COLUMNS, fields))
        try:
            for key in ("period", "late_ps", "early_ps", "slew_ps"):
                pin[key] = float(pin[key])
        except ValueError:
            raise SystemExit(f"{path}:{number}: a number is missing or unreadable")
        if pin["kind"] not in KINDS or pin["port"] not in ("0", "1"):
            raise SystemExit(f"{path}:{number}: unknown kind or port flag")
        pins.append(pin)
    if not pins:
        raise SystemExit(f"{path}: no clock pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Skew, insertion delay and port register arrivals of the clock tree")
    parser.add_argument("arrivals", nargs="+", help="CORNER=FILE, one arrival table of the clock report for each corner")
    args = parser.parse_args()

    limits = read_settings(SETTINGS, ["port_arrival_share", "port_arrival_floor", "clock_pin_slew_limit"])
    failures = []
    corners = {}
    for argument in args.arrivals:
        corner, _, path = argument.partition("=")
        if not path:
            raise SystemExit(f"{argument}: give CORNER=FILE")
        corners[corner] = read_arrivals(path)
    if "typical" not in corners:
        failures.append("no arrival table at the typical corner, so the clock pin slew is unchecked")

    header = (f"{'corner':8} {'clock':6} {'regs':>5} {'mean':>7} {'max':>7} {'skew':>6} {'ports':>5} {'spread':>7} "
              f"{'offset':>7} {'limit':>6} {'macros':>7} {'slew':>6}")
    print(header)
    print("-" * len(header))
    for corner, pins in corners.items():
        for clock in sorted({pin["clock"] for pin in pins}):
            registers = [pin for pin in pins if pin["clock"] == clock and pin["kind"] == "register"]
            if not registers:
                failures.append(f"{corner} {clock}: no registers")
                continue
            period = registers[0]["period"]
            late = [pin["late_ps"] for pin in registers]
            mean = statistics.mean(late)
            ports = [pin["late_ps"] for pin in registers if pin["port"] == "1"]
            limit = max(limits["port_arrival_share"] * period, limits["port_arrival_floor"])
            spread = 0.0
            offset = 0.0
            if ports:
                port_mean = statistics.mean(ports)
                spread = max(abs(value - port_mean) for value in ports)
                offset = max(abs(value - mean) for value in ports)
                if spread > limit:
                    failures.append(f"{corner} {clock}: a port register lies {spread:.1f} ps from the mean of the port registers, over {limit:.1f} ps")
                if offset > limit:
                    failures.append(f"{corner} {clock}: a port register lies {offset:.1f} ps from the mean of all registers, over {limit:.1f} ps")
            macros = [pin["late_ps"] for pin in pins if pin["clock"] == clock and pin["kind"] == "macro"]
            macro_offset = f"{statistics.mean(macros) - mean:+7.1f}" if macros else f"{'-':>7}"
            slew = max(pin["slew_ps"] for pin in pins if pin["clock"] == clock and pin["kind"] != "gate")
            if corner == "typical" and slew > limits["clock_pin_slew_limit"]:
                failures.append(f"{corner} {clock}: clock pin slew {slew:.1f} ps, over {limits['clock_pin_slew_limit']:.0f} ps")
            print(f"{corner:8} {clock:6} {len(registers):5d} {mean:7.1f} {max(late):7.1f} {max(late) - min(late):6.1f} "
                  f"{len(ports):5d} {spread:7.1f} {offset:7.1f} {limit:6.1f} {macro_offset} {slew:6.1f}")

    print()
    print("mean and max: insertion delay of the registers, late, in ps. skew: latest less earliest register.")
    print("spread and offset: farthest port register from the mean of the port registers, and from that of all registers.")
    print("macros: mean of the macro clock pins against that of the registers.")
    print("slew: worst at a register or macro clock pin.")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("clock tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
