#!/usr/bin/env python3
"""Deliberate test bug: moves one cell that the ECO left alone by one site, in place."""
import re
import sys

PLACED = re.compile(r"^\s*- (\S+) (\S+)(.*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
SKIPPED = re.compile(r"^(FILLER|DECAP|TAP)")


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("no COMPONENTS section")
    return section, [entry for entry in section.group(1).split(";") if entry.strip()]


base_path, eco_path = sys.argv[1], sys.argv[2]
base_text = open(base_path).read()
eco_text = open(eco_path).read()
step = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", eco_text, re.M).group(1))

base = {}
for entry in components(base_text)[1]:
    match = PLACED.match(entry)
    if match:
        base[match.group(1)] = (match.group(2), match.group(5), match.group(6))

section, entries = components(eco_text)
for entry in entries:
    match = PLACED.match(entry)
    if not match or SKIPPED.match(match.group(2)) or "ASAP7" not in match.group(2):
        continue
    name, master, x, y = match.group(1), match.group(2), match.group(5), match.group(6)
    if base.get(name) != (master, x, y):
        continue
    moved = entry.replace(f"( {x} {y} )", f"( {int(x) + step} {y} )", 1)
    body = section.group(1).replace(entry, moved, 1)
    open(eco_path, "w").write(eco_text[:section.start(1)] + body + eco_text[section.end(1):])
    print(f"moved {name} ({master}) by {step} database units")
    break
else:
    sys.exit("no untouched cell found")
