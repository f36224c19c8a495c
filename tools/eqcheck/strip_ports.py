#!/usr/bin/env python3
import re
import sys


# The scan outputs are tied low in the RTL and carry the chains in the layout, so the
# proof leaves them out of both designs as plain wires.
def strip(text, top, ports):
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"strip_ports: module {top} not found")

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[: match.start(2)] + ", ".join(kept) + text[match.end(2) :]

    body_start = match.start(2)
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        found = declaration.search(text, body_start)
        if not found:
            sys.exit(f"strip_ports: no output declaration of {port}")
        text = text[: found.start()] + "wire" + found.group(1) + port + ";" + text[found.end() :]
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_ports.py TOP PORT... <in.v >out.v")
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1], sys.argv[2:]))


if __name__ == "__main__":
    main()
