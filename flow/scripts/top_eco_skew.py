#!/usr/bin/env python3
"""Choose clock chain changes for the top's timing ECO (top_eco_skew.tcl).

Reads, from the work folder that top_eco_skew.tcl writes:
  groups.tsv         the clock groups: id, kind, head pin, chain buffers that can come out,
                     registers, mean arrival at SS and FF (ps)
  members.tsv        instance -> group
  port_arrivals.tsv  port register -> its clock pin's arrival at SS and FF (ps)
  paths.tsv          near-critical paths: kind (setup_slow, hold_fast, hold_slow), start
                     instance, end instance ('-' for a port), slack (ps)
and writes moves.tsv: head pin, chain buffers to add (positive) or take out (negative).

A group moved by n buffers arrives n times the chain buffer's delay later (earlier for n < 0) at
each corner. A path's setup slack rises with its capture group's move and falls with its launch
group's; its hold slack the other way. The search is coordinate ascent: each group in turn takes
the move that gives the least sum of squared hold shortfalls (below the hold margin; paths that a
slice's clock pin captures have a margin of their own) over its own paths, plus port_weight
times the sum of squared ps by which the port registers stand outside the port skew bound
around the mean arrival of all the clock's registers at SS and at FF, then the smallest move,
among the moves that leave every setup path of its own at or above the lower of its slack
before and the setup margin. Sweeps repeat until no group moves. ('--objective worst' puts the
best worst hold slack first.) The mean is the one that sign-off's port skew measures against;
the step held the port registers to their own mean before, and on run top-r16k's sign-off the
clock's mean stood 45 ps after theirs at SS (port skew 55.2 ps against 47.05 ps). On run top-r16's
paths, the squares left 329 group pairs failing hold at FF (-4.0 ns) against 519 (-4.5 ns) for
the worst-first order, with 694 chain buffers added against 881. Paths between instances that no
movable group holds, and a group's paths to itself, cannot change and are left out.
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
    parser.add_argument("--slice-hold-margin", type=float, default=None,
                        help="hold margin of the paths that a slice's clock pin captures")
    parser.add_argument("--max-add", type=int, default=12)
    parser.add_argument("--port-skew", type=float, default=38.0)
    parser.add_argument("--port-weight", type=float, default=10.0)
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
                            "registers": int(registers), "slow": float(slow), "fast": float(fast)}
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

    # Hold margin of each path: a slice's clock pin capture takes its own, since the slice's
    # Liberty views read the paths into its registers some ps looser than flat timing does
    slice_margin = args.hold_margin if args.slice_hold_margin is None else args.slice_hold_margin
    margin_of = [slice_margin if kind != "setup_slow" and b is not None
                 and groups[b]["kind"] == "slice" else args.hold_margin
                 for (kind, a, b), _ in paths]

    # Port registers, held within the port skew bound around the mean arrival of all the clock's
    # registers, which moves with every group that moves
    port_regs = []
    for row in read_tsv(f"{args.work}/port_arrivals.tsv"):
        if len(row) != 3:
            sys.exit(f"top_eco_skew.py: bad line in port_arrivals.tsv: {row}")
        gid = member.get(plain(row[0]))
        if gid is None:
            continue
        port_regs.append((gid if movable(gid) else None, float(row[1]), float(row[2])))
    if not port_regs:
        sys.exit("top_eco_skew.py: no port register in the clock's groups")
    port_groups = set(gid for gid, _, _ in port_regs if gid is not None)
    weight = {gid: groups[gid]["registers"] for gid in groups if groups[gid]["kind"] == "leaf"}
    total_registers = sum(weight.values())
    if total_registers == 0:
        sys.exit("top_eco_skew.py: no registers in the leaf groups")
    mean = {corner: sum(weight[g] * groups[g][corner] for g in weight) / total_registers
            for corner in ("slow", "fast")}
    per_buffer = {"slow": args.buffer_slow, "fast": args.buffer_fast}

    move = {gid: 0 for gid in groups if movable(gid)}

    def slack_of(index):
        (kind, a, b), slack = paths[index]
        shift = (move[b] if b is not None else 0) - (move[a] if a is not None else 0)
        sign = 1 if kind == "setup_slow" else -1
        return slack + sign * delay[kind] * shift

    state = {"moved_weight": 0.0}

    def port_arrival(entry, corner, gid=None, shift=0):
        group, slow, fast = entry
        arrival = slow if corner == "slow" else fast
        if group is not None:
            arrival += per_buffer[corner] * (move[group] + (shift if group == gid else 0))
        return arrival

    def refresh_ports():
        for corner in ("slow", "fast"):
            values = [port_arrival(entry, corner) for entry in port_regs]
            state[corner] = (min(values), max(values))

    def port_excess(gid, value):
        """Sum over the port registers and the two corners of the squared ps by which each
        stands outside the bound, with group gid moved to value and every other where it is."""
        total = 0.0
        shift = value - move[gid]
        for corner in ("slow", "fast"):
            per = per_buffer[corner]
            centre = mean[corner] + per * (state["moved_weight"] + weight.get(gid, 0) * shift) \
                / total_registers
            low, high = state[corner]
            if not (gid in port_groups and shift) and high - centre <= args.port_skew \
                    and centre - low <= args.port_skew:
                continue
            for entry in port_regs:
                outside = abs(port_arrival(entry, corner, gid, shift) - centre) - args.port_skew
                if outside > 0:
                    total += outside * outside
        return total

    def accept(gid, value):
        state["moved_weight"] += weight.get(gid, 0) * (value - move[gid])
        move[gid] = value
        refresh_ports()

    refresh_ports()

    def score(gid, value):
        """Score of a move of one group, or None when it breaks a setup path."""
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
                margin = margin_of[index]
                worst_hold = min(worst_hold, slack - margin + args.hold_margin)
                shortfall += max(0.0, margin - slack)
                squares += max(0.0, margin - slack) ** 2
        # The port registers' squared excess counts port_weight times a hold path's
        penalty = args.port_weight * port_excess(gid, value)
        if args.objective == "squares":
            return (-squares - penalty, -abs(value))
        return (min(worst_hold, args.hold_margin), -shortfall - penalty, -abs(value))

    def summary():
        figures = {}
        for kind in delay:
            values = [slack_of(i) for i, ((k, _, _), _) in enumerate(paths) if k == kind]
            failing = [v for v in values if v < 0]
            figures[kind] = (min(values) if values else 0.0, sum(failing), len(failing))
        return figures

    def show(label):
        text = ", ".join(f"{kind} {w:.1f}/{t:.1f} ({n})" for kind, (w, t, n) in summary().items())
        ports = []
        for corner in ("slow", "fast"):
            centre = mean[corner] + per_buffer[corner] * state["moved_weight"] / total_registers
            low, high = state[corner]
            ports.append(f"{corner} {low - centre:+.1f}/{high - centre:+.1f}")
        print(f"top_eco_skew.py: {label}: worst/total (failing) of the changeable pairs: {text}; "
              f"port registers about the mean {', '.join(ports)} ps")

    show("before")
    for sweep in range(1, args.sweeps + 1):
        changed = 0
        order = sorted(move, key=lambda g: min(
            (slack_of(i) for i, _ in incident[g] if paths[i][0][0] != "setup_slow"),
            default=float("inf")))
        for gid in order:
            if not incident[gid] and gid not in port_groups:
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
                accept(gid, best_value)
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
                        if port_excess(gid, value) > port_excess(gid, move[gid]) + 1e-6:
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
