#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys

MACRO = re.compile(r"^u_payload\.g_slice\[(\d+)\]\.g_copy\[(\d+)\]\.g_bank\[(\d+)\]\.u_ram\.u_macro/(rclk|wclk)$")
REGISTER = re.compile(r"^(u_payload\.(?:write_enable|write_row|write_data|read_enable|read_row)|u_issue\.iss[01]_instr)"
                      r"\[(\d+)\][^/]*/CLK$")
SLICE_WIDTH = 46
INSTR_WIDTH = 138
ROW_WIDTH = 5


class CheckError(Exception):
    pass


def read_arrivals(path):
    macros = {}
    registers = {}
    try:
        with open(path, newline="") as file:
            for row in csv.DictReader(file, delimiter="\t"):
                pin = row["pin"]
                late = float(row["late_ps"])
                early = float(row["early_ps"])
                match = MACRO.match(pin)
                if match:
                    slice_, copy, bank = (int(v) for v in match.groups()[:3])
                    macros[(slice_, copy, bank, match.group(4))] = (late, early)
                    continue
                match = REGISTER.match(pin)
                if match:
                    registers[(match.group(1), int(match.group(2)))] = (late, early)
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    return macros, registers


# Registers that feed a macro's inputs, and the issue registers that take its read data
def partners(slice_, copy, bank):
    inputs = [("u_payload.write_enable", bank), ("u_payload.read_enable", copy * 2 + bank)]
    inputs += [("u_payload.write_row", bank * ROW_WIDTH + bit) for bit in range(ROW_WIDTH)]
    inputs += [("u_payload.read_row", copy * ROW_WIDTH + bit) for bit in range(ROW_WIDTH)]
    inputs += [("u_payload.write_data", bank * INSTR_WIDTH + slice_ * SLICE_WIDTH + bit) for bit in range(SLICE_WIDTH)]
    issue = [(f"u_issue.iss{copy}_instr", slice_ * SLICE_WIDTH + bit) for bit in range(SLICE_WIDTH)]
    return inputs, issue


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at each payload macro against its registers")
    parser.add_argument("corners", nargs="+", help="CORNER=TSV of the clock report")
    args = parser.parse_args()

    print("macro\tcorner\tpin\tlate_ps\tinput_registers_ps\tissue_registers_ps\tpin_minus_inputs_ps\tpin_minus_issue_ps")
    try:
        for entry in args.corners:
            corner, _, path = entry.partition("=")
            macros, registers = read_arrivals(path)
            if len(macros) != 24:
                raise CheckError(f"{corner}: {len(macros)} macro clock pins in {path}, expected 24")
            worst = {"inputs": 0.0, "issue": 0.0}
            for (slice_, copy, bank, pin), (late, early) in sorted(macros.items()):
                inputs, issue = partners(slice_, copy, bank)
                missing = [f"{name}[{bit}]" for name, bit in inputs + issue if (name, bit) not in registers]
                if missing:
                    raise CheckError(f"{corner}: no arrival for {len(missing)} registers, such as {missing[0]}")
                input_mean = statistics.mean(registers[key][0] for key in inputs)
                issue_mean = statistics.mean(registers[key][0] for key in issue)
                name = f"g_slice[{slice_}].g_copy[{copy}].g_bank[{bank}]"
                print(f"{name}\t{corner}\t{pin}\t{late:.1f}\t{input_mean:.1f}\t{issue_mean:.1f}\t"
                      f"{late - input_mean:+.1f}\t{late - issue_mean:+.1f}")
                for key, mean in (("inputs", input_mean), ("issue", issue_mean)):
                    if abs(late - mean) > abs(worst[key]):
                        worst[key] = late - mean
            print(f"macro clock: {corner}: 24 pins, farthest from their input registers {worst['inputs']:+.1f} ps, "
                  f"from their issue registers {worst['issue']:+.1f} ps")
    except CheckError as error:
        print(f"macro clock: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
