#!/usr/bin/env python3
# Slice floorplan and scan check

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PASS_CELLS = ("BUF", "INV", "HB")


def micron(value, dbu):
    return value / dbu


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        following = None
        for driver in net.getITerms():
            if driver.getMTerm().getIoType() != "OUTPUT":
                continue
            for pin in driver.getInst().getITerms():
                if pin.getMTerm().getName() in ("CLK", "A") and pin.getMTerm().getIoType() == "INPUT":
                    following = pin.getNet()
        net = following
    return ""


def scan_loads(net):
    # Find the SI pins and output ports that a net reaches, through repair buffers
    found_pins = []
    found_ports = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        found_ports += [b.getName() for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found_pins.append(iterm.getInst())
            elif master.startswith(PASS_CELLS):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return found_pins, found_ports


def trace_chain(block, index):
    # Follow scan_in[index] through SI pins and QN outputs to a scan_out port
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        return {"flops": [], "end": "no scan_in port"}
    net = port.getNet()
    flops = []
    seen = set()
    while True:
        pins, ports = scan_loads(net)
        scan_ports = [name for name in ports if name.startswith("scan_out")]
        if len(pins) > 1:
            return {"flops": flops, "end": "a fork"}
        if not pins:
            return {"flops": flops, "end": scan_ports[0] if scan_ports else "open"}
        inst = pins[0]
        if inst.getName() in seen:
            return {"flops": flops, "end": "a loop"}
        seen.add(inst.getName())
        flops.append(inst.getName())
        net = inst.findITerm("QN").getNet()


def dump(odb_path, out_path):
    # Runs inside openroad -python
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    data = {
        "die": [micron(v, dbu) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())],
        "core": [micron(v, dbu) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())],
        "cell_area": 0.0,
        "macros": [],
        "cells": [],
        "flops": [],
        "gates": [],
        "pins": [],
        "chains": [],
        "layers_used": [],
    }

    layers = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        box = inst.getBBox()
        corners = [micron(v, dbu) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        if master.isBlock():
            data["macros"].append({"name": inst.getName(), "master": name,
                                   "orient": inst.getOrient(), "box": corners})
            continue
        data["cells"].append(corners)
        if not name.startswith(PHYSICAL):
            data["cell_area"] += micron(master.getWidth(), dbu) * micron(master.getHeight(), dbu)
        if name.startswith("ICG"):
            data["gates"].append({"name": inst.getName(), "test": clock_root(inst.findITerm("SE"))})
        elif master.isSequential():
            clock = inst.findITerm("CLK")
            data["flops"].append({"name": inst.getName(), "master": name,
                                  "clock": clock_root(clock) if clock else ""})

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
                data["pins"].append({"name": bterm.getName(), "layer": box.getTechLayer().getName(),
                                     "box": [micron(v, dbu) for v in (box.xMin(), box.yMin(),
                                                                      box.xMax(), box.yMax())]})

    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.getTechLayer() is not None:
                    layers.add(wire.getTechLayer().getName())
    data["layers_used"] = sorted(layers)

    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        data["chains"].append(trace_chain(block, index))
        index += 1

    with open(out_path, "w") as handle:
        json.dump(data, handle)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"check {name}: {'PASS' if passed else 'FAIL'} ({detail})", flush=True)
        if not passed:
            self.failures += 1


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def side_of(box, die, tolerance=0.01):
    if abs(box[0] - die[0]) < tolerance:
        return "west"
    if abs(box[2] - die[2]) < tolerance:
        return "east"
    if abs(box[3] - die[3]) < tolerance:
        return "north"
    if abs(box[1] - die[1]) < tolerance:
        return "south"
    return "inside"


def check(data, settings, chain_file):
    checker = Checker()
    die = data["die"]
    core = data["core"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    edge = 0.005

    # Outline and utilization
    aspect = width / height
    checker.report("outline", 1.7 <= aspect <= 2.4,
                   f"die {width:.2f} x {height:.2f} um, aspect {aspect:.2f}, expected 1.7 to 2.4")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in data["macros"])
    utilization = 100.0 * (data["cell_area"] + macro_area) / core_area
    checker.report("utilization", 45.0 <= utilization <= 60.0,
                   f"{utilization:.1f}% of the core, cells {data['cell_area']:.0f} um2 and macros "
                   f"{macro_area:.0f} um2, expected 45 to 60% at placement for 53% final")

    # Macros
    reference = [m for m in data["macros"] if m["master"] == "fakeram7_256x32"]
    banks = sorted((m for m in data["macros"] if m["master"] == "fakeram_256x64"), key=lambda m: m["box"][0])
    checker.report("macro count", len(reference) == 1 and len(banks) == 2 and len(data["macros"]) == 3,
                   f"{len(reference)} reference, {len(banks)} bank, {len(data['macros'])} in all")
    for macro in data["macros"]:
        checker.report(f"macro {macro['name']} south", abs(macro["box"][1] - die[1]) < edge,
                       f"bottom at {macro['box'][1]:.3f} um")
    if len(reference) == 1:
        macro = reference[0]
        checker.report("reference SRAM corner", abs(macro["box"][0] - die[0]) < edge and macro["orient"] == "MY",
                       f"west edge at {macro['box'][0]:.3f} um, orientation {macro['orient']}, expected 0 and MY")
    if len(banks) == 2:
        west, east = banks
        channel = east["box"][0] - west["box"][2]
        checker.report("bank SRAM east", abs(east["box"][2] - die[2]) < edge and east["orient"] == "R0",
                       f"east edge at {east['box'][2]:.3f} of {die[2]:.3f} um, orientation {east['orient']}, expected R0")
        checker.report("bank SRAM west", west["orient"] == "MY",
                       f"orientation {west['orient']}, expected MY so that its pins face the channel")
        checker.report("bank channel", 14.0 <= channel <= 18.0, f"{channel:.2f} um, expected about 16")

    # Keep-outs around the macros
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
    intruders = 0
    for macro in data["macros"]:
        box = macro["box"]
        grown = [box[0] - halo_x + edge, box[1] - halo_y + edge, box[2] + halo_x - edge, box[3] + halo_y - edge]
        intruders += sum(1 for cell in data["cells"] if overlaps(cell, grown))
    checker.report("macro halos", halo_x >= 1.0 and halo_y >= 1.0 and intruders == 0,
                   f"halo {halo_x} x {halo_y} um, {intruders} cells inside")

    # Pins on their sides
    macro_top = max((m["box"][3] for m in data["macros"]), default=0.0)
    sides = {}
    heights = {}
    for pin in data["pins"]:
        sides[pin["name"]] = side_of(pin["box"], die)
        heights[pin["name"]] = (pin["box"][1] + pin["box"][3]) / 2
    wrong = []
    for name, side in sorted(sides.items()):
        if name.startswith("smp_in_"):
            expected = "west"
        elif name.startswith(("smp_out_", "res_")):
            expected = "east"
        else:
            expected = "north"
        if side != expected:
            wrong.append(f"{name} {side}")
        elif expected in ("west", "east") and heights[name] <= macro_top:
            wrong.append(f"{name} below the macro tops")
    checker.report("pin sides", len(sides) > 0 and not wrong,
                   f"{len(sides)} pins, {len(wrong)} misplaced" + (f": {', '.join(wrong[:5])}" if wrong else ""))
    mismatched = [name for name in sides if name.startswith("smp_in_")
                  and abs(heights[name] - heights.get(name.replace("smp_in_", "smp_out_"), -1e9)) > 0.05]
    checker.report("sample pin heights", not mismatched and any(n.startswith("smp_in_") for n in sides),
                   f"{len(mismatched)} smp_in_ pins not level with their smp_out_ twin")

    # Scan
    flops = data["flops"]
    plain = [f["name"] for f in flops if not f["master"].startswith("SDFH") and "meta_q" not in f["name"]]
    scanned_meta = [f["name"] for f in flops if f["master"].startswith("SDFH") and "meta_q" in f["name"]]
    checker.report("scan flops", not plain and not scanned_meta,
                   f"{len(flops)} flops, {len(plain)} unscanned, {len(scanned_meta)} synchronizer first stages scanned")
    gates = data["gates"]
    loose = [g["name"] for g in gates if g["test"] != "test_mode"]
    checker.report("clock gates", gates and not loose,
                   f"{len(gates)} ICG cells, {len(loose)} with the test enable off test_mode")
    chains = data["chains"]
    expected_chains = int(settings.get("SCAN_CHAINS", "0"))
    checker.report("scan chain count", len(chains) == expected_chains == 4,
                   f"{len(chains)} scan_in ports, SCAN_CHAINS {expected_chains}, expected 4")
    clocks = {f["name"]: f["clock"] for f in flops}
    on_chains = {}
    for index, chain in enumerate(chains):
        ends = chain["end"] == f"scan_out[{index}]"
        domains = sorted({clocks.get(name, "") for name in chain["flops"]})
        checker.report(f"scan chain {index}", ends and len(chain["flops"]) > 0 and len(domains) == 1,
                       f"{len(chain['flops'])} flops, ends at {chain['end']}, clocks {', '.join(domains) or 'none'}")
        for name in chain["flops"]:
            on_chains[name] = on_chains.get(name, 0) + 1
    scan_names = [f["name"] for f in flops if f["master"].startswith("SDFH")]
    missing = [name for name in scan_names if on_chains.get(name, 0) != 1]
    checker.report("scan coverage", scan_names and not missing,
                   f"{len(scan_names)} scan flops, {len(missing)} not on exactly one chain")
    if chain_file:
        try:
            recorded = {}
            with open(chain_file) as handle:
                for line in handle:
                    if line.startswith("#") or not line.strip():
                        continue
                    chain, _, name = line.split(None, 2)
                    recorded.setdefault(int(chain), []).append(name.strip().replace("\\", ""))
            traced = {index: [name.replace("\\", "") for name in chain["flops"]] for index, chain in enumerate(chains)}
            checker.report("scan chain file", recorded == traced,
                           f"{sum(len(v) for v in recorded.values())} flops recorded in {chain_file}")
        except (OSError, ValueError) as error:
            checker.report("scan chain file", False, f"cannot read {chain_file}: {error}")

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    high = [layer for layer in data["layers_used"] if re.fullmatch(r"M([7-9])|Pad", layer)]
    checker.report("routing layers", top == "M6" and not high,
                   f"MAX_ROUTING_LAYER {top or 'unset'}, layers in use {', '.join(data['layers_used'])}")
    return checker.failures


def main():
    parser = argparse.ArgumentParser(description="Hold the placed slice to its floorplan and scan targets")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.odb, args.dump)
        return 0

    print(f"check_floorplan: reading {args.odb}", flush=True)
    try:
        settings = read_settings(args.config)
    except OSError as error:
        print(f"check settings: FAIL (cannot read {args.config}: {error})")
        return 1
    with tempfile.TemporaryDirectory() as work:
        out = os.path.join(work, "placed.json")
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--odb", args.odb, "--config", args.config, "--dump", out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            print(f"check database: FAIL (cannot read {args.odb}: exit {result.returncode})")
            print(result.stderr[-2000:] or result.stdout[-2000:])
            return 1
        with open(out) as handle:
            data = json.load(handle)
    failures = check(data, settings, args.chains)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {failures} checks failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
