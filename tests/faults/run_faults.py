#!/usr/bin/env python3
# Floorplan check against planted faults

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")

# Each fault, the check that must catch it, and how its input is made
FAULTS = [
    ("bank_orientation", "bank SRAM east", "database"),
    ("broken_chain", "scan chain 1", "database"),
    ("pin_side", "pin sides", "database"),
    ("routing_layer", "routing layers", "settings"),
    ("unreadable_database", "database", "garbage"),
]


def main():
    parser = argparse.ArgumentParser(description="Show that the floorplan check fails on bad inputs")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    missed = 0
    for fault, expected, kind in FAULTS:
        print(f"fault {fault}: planting", flush=True)
        odb_path = args.odb
        config = args.config
        if kind == "database":
            odb_path = os.path.join(args.work, f"{fault}.odb")
            edit = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.join(HERE, "edit_db.py"),
                                   args.odb, odb_path, fault], capture_output=True, text=True)
            if edit.returncode != 0 or not os.path.exists(odb_path):
                print(f"fault {fault}: FAIL (could not plant it)\n{edit.stderr[-1000:]}")
                missed += 1
                continue
        elif kind == "settings":
            config = os.path.join(args.work, "config.mk")
            with open(args.config) as handle:
                text = handle.read()
            with open(config, "w") as handle:
                handle.write(re.sub(r"MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7", text))
        else:
            odb_path = os.path.join(args.work, f"{fault}.odb")
            with open(odb_path, "w") as handle:
                handle.write("not a database\n")

        command = [sys.executable, CHECK, "--odb", odb_path, "--config", config]
        if args.chains and fault != "broken_chain":
            command += ["--chains", args.chains]
        result = subprocess.run(command, capture_output=True, text=True)
        caught = result.returncode != 0 and f"check {expected}: FAIL" in result.stdout
        print(f"fault {fault}: {'caught' if caught else 'MISSED'} by check '{expected}' (exit {result.returncode})",
              flush=True)
        if not caught:
            print(result.stdout[-2000:])
            missed += 1

    print(f"run_faults: {'FAIL' if missed else 'PASS'}, {missed} of {len(FAULTS)} faults missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
