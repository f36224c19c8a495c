#!/usr/bin/env python3
"""Deliberate test bug: takes a scan flop out of its chain and stitches it in ahead of another flop, in place."""
import argparse
import re
import sys


# Index of the net statement in the NETS section that holds a pin
def holder(entries, pin_text):
    found = [index for index, entry in enumerate(entries) if pin_text in entry]
    if len(found) != 1:
        sys.exit(f"{pin_text.strip()} is on {len(found)} nets")
    return found[0]


def remove(entries, index, pin_text):
    entries[index] = entries[index].replace(pin_text, " ", 1)


def add(entries, index, pin_text):
    entries[index] = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + pin_text.rstrip(), entries[index], count=1)


def main():
    parser = argparse.ArgumentParser(description="Move a scan flop into another chain in a DEF, in place.")
    parser.add_argument("def_file")
    parser.add_argument("--flop", required=True, help="instance name as the DEF writes it")
    parser.add_argument("--ahead-of", required=True, help="flop of the other chain that the moved one will feed")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("no NETS section")
    entries = section.group(1).split(";")

    flop_input = f" ( {arguments.flop} SI ) "
    flop_output = f" ( {arguments.flop} QN ) "
    target_input = f" ( {arguments.ahead_of} SI ) "
    before = holder(entries, flop_input)
    after = holder(entries, flop_output)
    target = holder(entries, target_input)

    # The flop's successor now takes the flop's own scan input, which closes the old chain.
    followers = re.findall(r" \( (\S+) SI \) ", entries[after])
    if len(followers) != 1:
        sys.exit(f"{arguments.flop} feeds {len(followers)} scan inputs")
    follower_input = f" ( {followers[0]} SI ) "
    remove(entries, after, follower_input)
    add(entries, before, follower_input)

    # The flop then sits between the target's old scan input and the target.
    remove(entries, before, flop_input)
    add(entries, target, flop_input)
    remove(entries, target, target_input)
    add(entries, after, target_input)

    body = ";".join(entries)
    open(arguments.def_file, "w").write(text[:section.start(1)] + body + text[section.end(1):])
    print(f"moved {arguments.flop} ahead of {arguments.ahead_of}, out of the chain of {followers[0]}")


if __name__ == "__main__":
    main()
