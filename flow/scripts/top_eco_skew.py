#!/usr/bin/env python3
"""Choose clock chain changes for the top's timing ECO (top_eco_skew.tcl).

Reads, from the work folder that top_eco_skew.tcl writes:
  groups.tsv   the clock groups: id, kind, head pin, chain buffers that can come out, registers,
               mean arrival at SS and FF (ps)
  members.tsv  instance -> group
  ports.tsv    port -> instance reached in one stage
  paths.tsv    near-critical paths: kind (setup_slow, hold_fast, hold_slow), start instance,
               end instance ('-' for a port), slack (ps)
and writes moves.tsv: head pin, chain buffers to add (positive) or take out (negative).

A group moved by n buffers arrives n times the chain buffer's delay later (earlier for n < 0) at
each corner. A path's setup slack rises with its capture group's move and falls with its launch
group's; its hold slack the other way. The search is coordinate ascent: each group in turn takes
the move that gives the least sum of squared hold shortfalls (below the hold margin) over its own
paths, then the smallest move ('--objective worst': the best worst hold slack first, then the
least summed shortfall), among the moves that leave every setup path of its own at or above the
lower of its slack before and the setup margin, and every port register's group within the port
skew bound or no further out than before. Sweeps repeat until no group moves. On run top-r16's
paths, the squares left 329 group pairs failing hold at FF (-4.0 ns) against 519 (-4.5 ns) for
the worst-first order, with 694 chain buffers added against 881. Paths between instances that no movable group holds, and a group's paths to
itself, cannot change and are left out.
"""

import argparse
import collections
import sys


def plain(name):
    """An instance name as the timer prints it: the database escapes brackets in names."""
    return name.replace("\\", "")


def read_tsv(path, header=False):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return lines[1:] if header else lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--buffer-slow", type=float, required=True)
    parser.add_argument("--buffer-fast", type=float, required=True)
    parser.add_argument("--setup-margin", type=float, default=0.0)
    parser.add_argument("--hold-margin", type=float, default=10.0)
    parser.add_argument("--max-add", type=int, default=12)
    parser.add_argument("--port-skew", type=float, default=45.0)
    parser.add_argument("--sweeps", type=int, default=60)
    parser.add_argument("--objective", choices=("worst", "squares"), default="squares")
    parser.add_argument("--explain", type=int, default=0,
                        help="print why the worst hold paths left could not improve")
    args = parser.parse_args()

    groups = {}
    for row in read_tsv(f"{args.work}/groups.tsv", header=True):
        if len(row) != 7:
            sys.exit(f"top_eco_skew.py: bad line in groups.tsv: {row}")
        gid, kind, head, trim, registers, slow, fast = row
        groups[int(gid)] = {"kind": kind, "head": head, "trim": int(trim),
                            "slow": float(slow), "fast": float(fast)}
    if not groups:
        sys.exit("top_eco_skew.py: no groups")
    member = {}
    for row in read_tsv(f"{args.work}/members.tsv"):
        if len(row) != 2:
            sys.exit(f"top_eco_skew.py: bad line in members.tsv: {row}")
        member[plain(row[0])] = int(row[1])

    def movable(gid):
        return gid is not None and groups[gid]["kind"] in ("leaf", "slice")

    def node(instance):
        gid = member.get(instance)
        return gid if movable(gid) else None

    # Worst slack per (kind, launch group, capture group)
    delay = {"setup_slow": args.buffer_slow, "hold_fast": args.buffer_fast,
             "hold_slow": args.buffer_slow}
    worst = {}
    fixed = collections.Counter()
    read = 0
    for row in read_tsv(f"{args.work}/paths.tsv"):
        if len(row) != 4 or row[0] not in delay:
            sys.exit(f"top_eco_skew.py: bad line in paths.tsv: {row}")
        kind, start, end, slack = row[0], row[1], row[2], float(row[3])
        read += 1
        a = node(plain(start)) if start != "-" else None
        b = node(plain(end)) if end != "-" else None
        if a == b:
            if slack < 0:
                fixed[kind] += 1
            continue
        key = (kind, a, b)
        if key not in worst or slack < worst[key]:
            worst[key] = slack
    print(f"top_eco_skew.py: {read} paths, {len(worst)} group pairs that a move can change; "
          f"failing paths that none can: {dict(fixed)}")

    # Paths by group, as (index, sign): slack after = slack + sign * delay * move of the group
    paths = list(worst.items())
    incident = collections.defaultdict(list)
    for index, ((kind, a, b), slack) in enumerate(paths):
        setup = kind == "setup_slow"
        if a is not None:
            incident[a].append((index, -1 if setup else 1))
        if b is not None:
            incident[b].append((index, 1 if setup else -1))

    # Port registers' groups, held within the port skew bound around the mean
    port_groups = set()
    for row in read_tsv(f"{args.work}/ports.tsv"):
        if len(row) != 2:
            sys.exit(f"top_eco_skew.py: bad line in ports.tsv: {row}")
        gid = member.get(plain(row[1]))
        if gid is not None and groups[gid]["kind"] != "slice":
            port_groups.add(gid)
    mean = {}
    if port_groups:
        for corner in ("slow", "fast"):
            mean[corner] = sum(groups[g][corner] for g in port_groups) / len(port_groups)

    move = {gid: 0 for gid in groups if movable(gid)}

    def slack_of(index):
        (kind, a, b), slack = paths[index]
        shift = (move[b] if b is not None else 0) - (move[a] if a is not None else 0)
        sign = 1 if kind == "setup_slow" else -1
        return slack + sign * delay[kind] * shift

    def port_excess(gid, value):
        worst_excess = 0.0
        for corner, per in (("slow", args.buffer_slow), ("fast", args.buffer_fast)):
            arrival = groups[gid][corner] + per * value
            worst_excess = max(worst_excess, abs(arrival - mean[corner]) - args.port_skew)
        return worst_excess

    def score(gid, value):
        """Score of a move of one group, or None when it breaks a setup path or a port bound."""
        current = move[gid]
        worst_hold = float("inf")
        shortfall = 0.0
        squares = 0.0
        for index, sign in incident[gid]:
            kind = paths[index][0][0]
            slack = slack_of(index) + sign * delay[kind] * (value - current)
            if kind == "setup_slow":
                floor = min(paths[index][1], args.setup_margin)
                if slack < floor - 1e-6:
                    return None
            else:
                worst_hold = min(worst_hold, slack)
                shortfall += max(0.0, args.hold_margin - slack)
                squares += max(0.0, args.hold_margin - slack) ** 2
        if gid in port_groups:
            excess = port_excess(gid, value)
            if excess > max(0.0, port_excess(gid, 0)) + 1e-6:
                return None
        if args.objective == "squares":
            return (-squares, -abs(value))
        return (min(worst_hold, args.hold_margin), -shortfall, -abs(value))

    def summary():
        figures = {}
        for kind in delay:
            values = [slack_of(i) for i, ((k, _, _), _) in enumerate(paths) if k == kind]
            failing = [v for v in values if v < 0]
            figures[kind] = (min(values) if values else 0.0, sum(failing), len(failing))
        return figures

    def show(label):
        text = ", ".join(f"{kind} {w:.1f}/{t:.1f} ({n})" for kind, (w, t, n) in summary().items())
        print(f"top_eco_skew.py: {label}: worst/total (failing) of the changeable pairs: {text}")

    show("before")
    for sweep in range(1, args.sweeps + 1):
        changed = 0
        order = sorted(move, key=lambda g: min(
            (slack_of(i) for i, _ in incident[g] if paths[i][0][0] != "setup_slow"),
            default=float("inf")))
        for gid in order:
            if not incident[gid]:
                continue
            best_value = move[gid]
            best = score(gid, best_value)
            if best is None:
                continue
            low = -groups[gid]["trim"]
            for value in range(low, args.max_add + 1):
                candidate = score(gid, value)
                if candidate is not None and candidate > best:
                    best, best_value = candidate, value
            if best_value != move[gid]:
                move[gid] = best_value
                changed += 1
        show(f"sweep {sweep}, {changed} groups moved")
        if changed == 0:
            break

    if args.explain:
        holds = sorted((slack_of(i), i) for i, ((k, _, _), _) in enumerate(paths) if k != "setup_slow")
        for slack, index in holds[:args.explain]:
            (kind, a, b), before = paths[index]
            print(f"top_eco_skew.py: left {kind} {slack:.1f} (was {before:.1f})")
            for role, gid, step in (("launch", a, 1), ("capture", b, -1)):
                if gid is None:
                    print(f"    {role}: fixed")
                    continue
                group = groups[gid]
                value = move[gid] + step
                low, high = -group["trim"], args.max_add
                reason = "bound" if not low <= value <= high else ""
                if not reason:
                    for other, sign in incident[gid]:
                        k = paths[other][0][0]
                        after = slack_of(other) + sign * delay[k] * step
                        if k == "setup_slow" and after < min(paths[other][1], args.setup_margin) - 1e-6:
                            reason = f"setup {paths[other][0]} at {slack_of(other):.1f}"
                            break
                    else:
                        if gid in port_groups and port_excess(gid, value) > max(0.0, port_excess(gid, 0)) + 1e-6:
                            reason = "port skew"
                        else:
                            reason = "hold elsewhere"
                print(f"    {role}: {group['kind']} {group['head']} move {move[gid]} "
                      f"(range {low}..{high}), mean {group['slow']:.0f}/{group['fast']:.0f}: {reason}")

    added = sum(v for v in move.values() if v > 0)
    removed = -sum(v for v in move.values() if v < 0)
    moved = sum(1 for v in move.values() if v)
    print(f"top_eco_skew.py: {moved} groups move, {added} chain buffers added, {removed} taken out")
    with open(f"{args.work}/moves.tsv", "w") as handle:
        for gid, value in sorted(move.items()):
            if value:
                group = groups[gid]
                handle.write(f"{group['head']}\t{value}\t{group['kind']}\t{group['slow']:.1f}\t"
                             f"{group['fast']:.1f}\n")


if __name__ == "__main__":
    main()
