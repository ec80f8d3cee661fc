#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py    Static IR-drop map pictures from sign-off voltages
# ---------------------------------------------------------------------------
"""Draw the static drop of each rail as a PNG heat map.

Reads the per-pin voltages that the sign-off ir check writes
(NET.voltage.csv) and bins the drop on a square grid. VDD drop is the
supply less the pin voltage, VSS drop the pin voltage itself. Each rail is
drawn on the fixed scale of the limit and again on its own scale, from
zero to its worst pin.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def read_drop(path, supply, ground):
    xs, ys, drops = [], [], []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                drops.append(volts if ground else supply - volts)
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"ir_map.py: cannot read {path}: {error!r}")
    if not drops:
        sys.exit(f"ir_map.py: no pin voltages in {path}")
    return np.array(xs), np.array(ys), np.array(drops)


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1."""
    stops = np.array([[0, 0, 160], [0, 170, 90], [240, 220, 0], [220, 0, 0]], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(xs, ys, drops, die, bin_um, scale, limit_mv):
    columns = int(np.ceil(die[0] / bin_um))
    rows = int(np.ceil(die[1] / bin_um))
    grid = np.full((rows, columns), np.nan)
    column = np.clip((xs / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((die[1] - ys) / bin_um).astype(int), 0, rows - 1)
    for c, r, d in zip(column, row, drops):
        if np.isnan(grid[r, c]) or d > grid[r, c]:
            grid[r, c] = d
    pixels = colour(np.nan_to_num(grid, nan=0.0) * 1000.0 / limit_mv)
    pixels[np.isnan(grid)] = (40, 40, 40)
    return np.repeat(np.repeat(pixels, scale, axis=0), scale, axis=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=1.6, help="drop at the top of the colour scale")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limit_mv = args.supply * args.limit_pct * 10.0
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    fixed, own = [], []
    for net, ground in (("VDD", False), ("VSS", True)):
        xs, ys, drops = read_drop(Path(args.ir) / f"{net}.voltage.csv", args.supply, ground)
        worst = drops.argmax()
        worst_mv = 1000.0 * drops[worst]
        print(f"ir_map: {net} worst drop {worst_mv:.2f} mV "
              f"({100 * drops[worst] / args.supply:.3f}%) at {xs[worst]:.1f}, {ys[worst]:.1f} um; "
              f"scale top {limit_mv:.1f} mV, own scale top {worst_mv:.2f} mV")
        picture = draw(xs, ys, drops, args.die, args.bin, args.scale, limit_mv)
        write_png(out / f"{net}.png", picture)
        fixed.append(picture)

        # own scale, red at the rail's worst pin
        picture = draw(xs, ys, drops, args.die, args.bin, args.scale, max(worst_mv, 1e-6))
        write_png(out / f"{net}_own.png", picture)
        own.append(picture)

    gap = np.full((fixed[0].shape[0], 8, 3), 255, np.uint8)
    write_png(out / "ir_map.png", np.concatenate([fixed[0], gap, fixed[1]], axis=1))
    write_png(out / "ir_map_own.png", np.concatenate([own[0], gap, own[1]], axis=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
