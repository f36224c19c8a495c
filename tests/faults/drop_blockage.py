#!/usr/bin/env python3
"""Deliberate test bug: drops the first placement blockage from a DEF, in place."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
section = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES", text, re.S | re.M)
if not section:
    sys.exit(f"{path} has no BLOCKAGES section")
entries = re.findall(r"^\s*- PLACEMENT[^;]*;\n", section.group(2), re.M)
if not entries:
    sys.exit(f"{path} has no placement blockage")
count = int(section.group(1))
body = section.group(2).replace(entries[0], "", 1)
text = text[:section.start()] + f"BLOCKAGES {count - 1} ;\n" + body + text[section.end(2):]
open(path, "w").write(text)
print(f"dropped blockage: {entries[0].strip()}")
