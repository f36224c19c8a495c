#!/usr/bin/env python3
"""Deliberate test bug: the counter reads take core reset without its synchronizer, in place.

Every use of the synchronized core reset in the APB unit's decisions is pointed back
at the reset synchronizer's output, as before the two-flop synchronizer was added.
"""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", nargs="?", default="rtl/sphene_sch_apb.sv")
    args = parser.parse_args()
    path = pathlib.Path(args.rtl)
    text = path.read_text()
    changed, count = re.subn(r"&& (!?)core_rst_seen;", r"&& \1core_rst_apb;", text)
    changed, more = re.subn(r"!core_rst_seen\) begin", "!core_rst_apb) begin", changed)
    if count + more != 4:
        sys.exit("reset qualifier fault: expected 4 uses of core_rst_seen, found %d" % (count + more))
    path.write_text(changed)
    print("reset qualifier fault: %d decisions take core_rst_apb again" % (count + more))


if __name__ == "__main__":
    main()
