"""Draws the global router's congestion report as a PNG map of the die."""

import argparse
import re
import struct
import sys
import zlib


def read_report(path):
    cells = []
    pattern_comment = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
    pattern_box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    congestion = None
    with open(path) as report:
        for line in report:
            match = pattern_comment.search(line)
            if match:
                congestion = int(match.group(3))
                continue
            match = pattern_box.search(line)
            if match:
                if congestion is None:
                    raise ValueError(f"{path}: a box without its congestion line")
                cells.append((congestion, *map(float, match.groups())))
                congestion = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()

    cells = read_report(arguments.report)
    width = int(arguments.die[0] * arguments.scale)
    height = int(arguments.die[1] * arguments.scale)
    pixels = bytearray([24, 24, 24] * width * height)

    # Each gcell over the derated capacity is drawn from yellow (one track over) to
    # red (six or more over). The sum over the layers of one gcell sets its colour.
    total = {}
    for congestion, x0, y0, x1, y1 in cells:
        total[(x0, y0, x1, y1)] = total.get((x0, y0, x1, y1), 0) + congestion
    for (x0, y0, x1, y1), congestion in total.items():
        level = min(congestion, 6) / 6.0
        colour = (255, int(230 * (1.0 - level)), 0)
        for y in range(int(y0 * arguments.scale), min(height, int(y1 * arguments.scale) + 1)):
            row = height - 1 - y
            for x in range(int(x0 * arguments.scale), min(width, int(x1 * arguments.scale) + 1)):
                offset = (row * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(arguments.output, width, height, pixels)
    print(f"congestion picture: {len(total)} gcells over the derated capacity, {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"congestion picture: {error}", file=sys.stderr)
        sys.exit(2)
