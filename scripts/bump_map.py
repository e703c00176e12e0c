#!/usr/bin/env python3
"""Bump map of the correlator top."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

PITCH = 50.0
PAD = 16.0
POINT_STEP = 5.0


def fail(message):
    print(f"bump_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Return the die box and the M9 straps of VDD and VSS from a DEF, in um."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    section = re.search(r"\nSPECIALNETS\s+\d+\s*;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS")
    straps = {"VDD": [], "VSS": []}
    for net_text in re.split(r"\n\s*-\s+", section.group(1))[1:]:
        name = net_text.split()[0]
        if name not in straps:
            continue
        # Take every wire segment on M9 that runs north to south
        for wire in re.split(r"\b(?:ROUTED|NEW)\b", net_text)[1:]:
            fields = re.match(r"\s*(\S+)\s+(\d+)(.*)", wire, re.S)
            if not fields or fields.group(1) != "M9":
                continue
            width = int(fields.group(2)) / scale
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", fields.group(3))
            if width == 0 or len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1) / scale, int(y2) / scale))
            straps[name].append((int(x1) / scale, width, low, high))
    return box, straps


def grid_straps(box, width, pitch, offset, spacing):
    """Return M9 straps laid out as pdngen does: VDD at the offset, VSS after it."""
    straps = {"VDD": [], "VSS": []}
    x = box[0] + offset
    while x + width <= box[2] + 1e-9:
        straps["VDD"].append((x + width / 2, width, box[1], box[3]))
        vss = x + width + spacing
        if vss + width <= box[2] + 1e-9:
            straps["VSS"].append((vss + width / 2, width, box[1], box[3]))
        x += pitch
    return straps


def main():
    parser = argparse.ArgumentParser(description="Write the bump map and the IR sources of the top.")
    parser.add_argument("--def", dest="def_file", help="placed or floorplan DEF with the power grid")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die outline in um, with the M9 straps given by --m9")
    parser.add_argument("--m9", nargs=4, type=float, metavar=("WIDTH", "PITCH", "OFFSET", "SPACING"),
                        default=(2.0, 6.0, 1.0, 1.0), help="M9 straps when no DEF is read")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    # Read the outline and the straps
    if args.def_file:
        box, straps = read_def(args.def_file)
        origin = args.def_file
    elif args.die:
        box = [0.0, 0.0, args.die[0], args.die[1]]
        straps = grid_straps(box, *args.m9)
        origin = f"a die of {args.die[0]} x {args.die[1]} um"
    else:
        fail("give --def or --die")
    width = box[2] - box[0]
    height = box[3] - box[1]
    columns = math.floor(width / PITCH)
    rows = math.floor(height / PITCH)
    if columns < 1 or rows < 1:
        fail(f"a die of {width:.3f} x {height:.3f} um holds no bump on the {PITCH:.0f} um pitch")
    for net in ("VDD", "VSS"):
        if not straps[net]:
            fail(f"no M9 straps of {net} in {origin}")
    print(f"bump_map: die {width:.3f} x {height:.3f} um from {origin}")

    # Centre the array on the die, VDD where row and column add up to an even number
    x0 = box[0] + (width - columns * PITCH) / 2 + PITCH / 2
    y0 = box[1] + (height - rows * PITCH) / 2 + PITCH / 2
    bumps = []
    sources = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = x0 + column * PITCH
            y = y0 + row * PITCH

            # Put points along each of the rail's straps that lies inside the pad
            points = []
            for centre, strap_width, low, high in straps[net]:
                if abs(centre - x) + strap_width / 2 > PAD / 2:
                    continue
                steps = int(PAD // POINT_STEP)
                for step in range(steps + 1):
                    y_point = y - PAD / 2 + (PAD - steps * POINT_STEP) / 2 + step * POINT_STEP
                    if low <= y_point <= high:
                        points.append((round(centre, 3), round(y_point, 3)))
            if not points:
                fail(f"bump at row {row} column {column} ({x:.1f}, {y:.1f}) has no {net} strap under its pad")
            sources[net].extend(points)
            bumps.append((row, column, net, round(x, 3), round(y, 3), len(points)))

    # Write the bump table and the sources
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "bumps.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["row", "column", "net", "x_um", "y_um", "pad_um", "source_points"])
        for row, column, net, x, y, count in bumps:
            writer.writerow([row, column, net, x, y, PAD, count])
    with open(out / "bump_sources.toml", "w") as toml:
        toml.write("# Generated by scripts/bump_map.py from the top's floorplan; do not edit.\n")
        toml.write(f"# Bumps of the top, {PITCH:.0f} um checkerboard, points on the M9 straps under each {PAD:.0f} um pad\n")
        toml.write("[power]\n")
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["M9", {x}, {y}]' for x, y in sources[net])
            toml.write(f"sources.{net} = [{points}]\n")

    for net in ("VDD", "VSS"):
        count = sum(1 for bump in bumps if bump[2] == net)
        print(f"bump_map: {net} {count} bumps, {len(sources[net])} source points")
    print(f"bump_map: {rows} rows x {columns} columns, wrote {out / 'bumps.csv'} and {out / 'bump_sources.toml'}")


if __name__ == "__main__":
    main()
