#!/usr/bin/env python3

import csv
import pathlib
import struct
import sys
import zlib

ir_dir = pathlib.Path(sys.argv[1])
picture = pathlib.Path(sys.argv[2])
supply = float(sys.argv[3])
bin_um = 2.0

# WORST DROP PER BIN
panels = []
for net in ("VDD", "VSS"):
    path = ir_dir / f"{net}.voltage.csv"
    worst = {}
    with path.open() as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            key = (int(x / bin_um), int(y / bin_um))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        sys.exit(f"{path} has no pins")
    panels.append((net, worst))

columns = 1 + max(x for _, worst in panels for x, _ in worst)
rows = 1 + max(y for _, worst in panels for _, y in worst)
peak = max(drop for _, worst in panels for drop in worst.values())


# Blue for no drop, through green and yellow, to red at the peak.
def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return bytes(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


# IMAGE
scale = 2
gap = 8
width = (2 * columns + 1) * scale + gap
height = rows * scale
lines = []
for row in range(rows - 1, -1, -1):
    line = bytearray()
    for index, (_, worst) in enumerate(panels):
        for column in range(columns):
            drop = worst.get((column, row))
            pixel = b"\x00\x00\x00" if drop is None else colour(drop / peak if peak else 0.0)
            line += pixel * scale
        if index == 0:
            line += b"\xff\xff\xff" * (gap + scale)
    lines.extend([bytes(line)] * scale)

raw = b"".join(b"\x00" + line for line in lines)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", len(lines[0]) // 3, len(lines), 8, 2, 0, 0, 0)
picture.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))

for net, worst in panels:
    print(f"{net}: worst drop {1000 * max(worst.values()):.2f} mV ({100 * max(worst.values()) / supply:.2f}% of {supply} V)")
print(f"IR map: {picture}, VDD left, VSS right, colour scale 0 to {1000 * peak:.2f} mV")
