#!/usr/bin/env python3
# Per-instance static IR drop

import argparse
import csv
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INSTANCES = [f"g_slice[{index}].u_slice" for index in range(8)]
NETS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PEAK_SCALE = 1.25
LIMIT_PCT = 3.0


class InputError(Exception):
    pass


def say(text):
    print(f"ir-per-instance: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_voltages(folder, net):
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise InputError(f"{path}: header is {header}, expected {','.join(HEADER)}")
        for row in reader:
            if not row:
                continue
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                rows.append((plain(row[0]), row[1], float(row[5])))
            except ValueError as error:
                raise InputError(f"{path} line {reader.line_num}: can't parse {row} ({error})")
    if not rows:
        raise InputError(f"{path} has no rows")
    say(f"read {len(rows)} rows from {path}")
    return path, rows


# Take the supply from the override, the run's log beside the file, or the highest voltage in it
def nominal_vdd(path, rows, override):
    if override is not None:
        return override, "--vdd"
    log = path.replace(".voltage.csv", ".log")
    if os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                match = re.match(r"\s*Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", line)
                if match:
                    return float(match.group(1)), os.path.basename(log)
    return max(voltage for _, _, voltage in rows), "highest voltage in the file"


def drop(net, voltage, nominal):
    return nominal - voltage if net == "VDD" else voltage


# Read the distance units and the die's bounding box in um
def read_def_header(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                if units is None:
                    raise InputError(f"{path}: DIEAREA comes before UNITS DISTANCE MICRONS")
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) < 2:
                    raise InputError(f"{path}: can't parse {line.strip()}")
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                return units, (min(xs), min(ys), max(xs), max(ys))
            if line.lstrip().startswith("COMPONENTS"):
                break
    raise InputError(f"{path}: no UNITS DISTANCE MICRONS and DIEAREA in the header")


# Read the origin (um) and orientation of each wanted component
def read_placements(path, wanted):
    units = None
    found = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
            if match:
                units = int(match.group(1))
            if not inside:
                inside = text.startswith("COMPONENTS")
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-" or plain(words[1]) not in wanted:
                continue
            match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", " ".join(words))
            if not match:
                raise InputError(f"{path}: {plain(words[1])} is not placed")
            found[plain(words[1])] = (int(match.group(2)), int(match.group(3)), match.group(4), words[2])
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return {name: (x / units, y / units, orient, master) for name, (x, y, orient, master) in found.items()}


def read_bumps(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    bumps = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for column in ("row", "column", "net", "x_um", "y_um"):
            if column not in (reader.fieldnames or []):
                raise InputError(f"{path}: no column {column}")
        for row in reader:
            try:
                bumps.append((int(row["row"]), int(row["column"]), row["net"], float(row["x_um"]), float(row["y_um"])))
            except (TypeError, ValueError):
                raise InputError(f"{path} line {reader.line_num}: can't parse {row}")
    say(f"read {len(bumps)} bumps from {path}")
    return bumps


def main():
    parser = argparse.ArgumentParser(description="Adds the top's and the slice's static IR drop at each slice instance.")
    parser.add_argument("--top-ir", default=os.path.join(ROOT, "build/signoff/nrc_top/ir"),
                        help="folder with the top's VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--slice-ir", default=os.path.join(ROOT, "build/signoff/nrc_slice/ir"),
                        help="folder with the slice's VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build/signoff/nrc_top/layout/final.def"))
    parser.add_argument("--slice-def", default=os.path.join(ROOT, "build/signoff/nrc_slice/layout/final.def"))
    parser.add_argument("--slice-size", nargs=2, type=float, metavar=("W", "H"),
                        help="slice width and height in um, instead of the slice DEF")
    parser.add_argument("--bumps", default=os.path.join(ROOT, "build/nrc_top/bumps/bumps.csv"))
    parser.add_argument("--vdd", type=float, help="nominal VDD in V for both levels")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/ir_per_instance/instances.csv"))
    args = parser.parse_args()

    try:
        # Read the voltages of both levels
        top = {}
        worst_slice = {}
        nominal = {}
        for net in NETS:
            path, rows = read_voltages(args.top_ir, net)
            top[net] = rows
            if net == "VDD":
                nominal["top"], source = nominal_vdd(path, rows, args.vdd)
                say(f"top VDD nominal {nominal['top']:.4f} V from {source}")
            path, rows = read_voltages(args.slice_ir, net)
            if net == "VDD":
                nominal["slice"], source = nominal_vdd(path, rows, args.vdd)
                say(f"slice VDD nominal {nominal['slice']:.4f} V from {source}")
            worst_slice[net] = max(drop(net, voltage, nominal["slice"]) for _, _, voltage in rows)
            say(f"slice worst {net} drop {worst_slice[net] * 1e3:.3f} mV")

        # Place the instances
        if args.slice_size:
            width, height = args.slice_size
        else:
            if not os.path.isfile(args.slice_def):
                raise InputError(f"{args.slice_def} is missing")
            _, (left, bottom, right, top_edge) = read_def_header(args.slice_def)
            width, height = right - left, top_edge - bottom
        say(f"slice outline {width:.2f} x {height:.2f} um")
        if not os.path.isfile(args.top_def):
            raise InputError(f"{args.top_def} is missing")
        placements = read_placements(args.top_def, set(INSTANCES))
        absent = [name for name in INSTANCES if name not in placements]
        if absent:
            raise InputError(f"{args.top_def}: no component {', '.join(absent)}")
        say(f"placed {len(placements)} instances from {args.top_def}")
        bumps = read_bumps(args.bumps)
    except InputError as error:
        say(str(error))
        print("IR-PER-INSTANCE FAIL")
        return 2

    # Add the two levels at each instance
    table = []
    unloaded = []
    for name in INSTANCES:
        x, y, orient, _ = placements[name]
        turned = orient in ("E", "W", "FE", "FW")
        span_x, span_y = (height, width) if turned else (width, height)
        centre = (x + span_x / 2, y + span_y / 2)
        for net in NETS:
            voltages = [voltage for instance, terminal, voltage in top[net] if instance == name and terminal == net]
            if not voltages:
                unloaded.append(f"{name} {net}")
                continue
            top_drop = max(drop(net, voltage, nominal["top"]) for voltage in voltages)
            total_pct = (top_drop + worst_slice[net]) * PEAK_SCALE / nominal["top"] * 100
            own = [bump for bump in bumps if bump[2] == net]
            if not own:
                say(f"no {net} bumps in {args.bumps}")
                print("IR-PER-INSTANCE FAIL")
                return 2
            nearest = min(own, key=lambda bump: math.hypot(bump[3] - centre[0], bump[4] - centre[1]))
            over = sum(1 for bump in own if x <= bump[3] <= x + span_x and y <= bump[4] <= y + span_y)
            table.append({
                "instance": name,
                "net": net,
                "centre_x_um": f"{centre[0]:.2f}",
                "centre_y_um": f"{centre[1]:.2f}",
                "top_rows": len(voltages),
                "top_drop_mv": f"{top_drop * 1e3:.3f}",
                "slice_drop_mv": f"{worst_slice[net] * 1e3:.3f}",
                "total_pct": f"{total_pct:.3f}",
                "limit_pct": f"{LIMIT_PCT:.1f}",
                "status": "PASS" if total_pct <= LIMIT_PCT else "FAIL",
                "nearest_bump_row": nearest[0],
                "nearest_bump_column": nearest[1],
                "nearest_bump_distance_um": f"{math.hypot(nearest[3] - centre[0], nearest[4] - centre[1]):.2f}",
                "bumps_over_outline": over,
            })

    # Write the table
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        fields = list(table[0]) if table else ["instance", "net"]
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(table)
    say(f"wrote {args.out}")

    # Print the table
    print()
    print(f"{'instance':<20} {'net':<4} {'centre um':>16} {'top mV':>8} {'slice mV':>8} {'total %':>8} "
          f"{'bump r,c':>8} {'dist um':>8} {'over':>4}  result")
    for row in table:
        print(f"{row['instance']:<20} {row['net']:<4} {row['centre_x_um'] + ',' + row['centre_y_um']:>16} "
              f"{row['top_drop_mv']:>8} {row['slice_drop_mv']:>8} {row['total_pct']:>8} "
              f"{str(row['nearest_bump_row']) + ',' + str(row['nearest_bump_column']):>8} "
              f"{row['nearest_bump_distance_um']:>8} {row['bumps_over_outline']:>4}  {row['status']}")
    print()

    # Judge the instances
    if unloaded:
        for item in unloaded:
            say(f"{item} has no rows in the top's IR files, so the top's run left it unloaded")
        print("IR-PER-INSTANCE FAIL")
        return 2
    over_limit = [row for row in table if row["status"] == "FAIL"]
    for row in over_limit:
        say(f"{row['instance']} {row['net']} drops {row['total_pct']} % at {PEAK_SCALE} times peak, limit {LIMIT_PCT} %")
    worst = max(table, key=lambda row: float(row["total_pct"]))
    say(f"worst {worst['instance']} {worst['net']} {worst['total_pct']} % of {LIMIT_PCT} %")
    print(f"IR-PER-INSTANCE {'FAIL' if over_limit else 'PASS'}")
    return 1 if over_limit else 0


if __name__ == "__main__":
    sys.exit(main())
