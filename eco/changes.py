#!/usr/bin/env python3
"""Instances that the ECO changed, and nets whose wires changed, from the lists of two databases."""

import argparse
import pathlib
import sys


def read_list(path):
    instances = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"changes: {path}:{number}: expected six fields, found {len(fields)}")
        name, cell, x, y, orient, kind = fields
        if kind not in {"cell", "macro", "physical"}:
            raise SystemExit(f"changes: {path}:{number}: unknown kind '{kind}'")
        instances[name] = (cell, float(x), float(y), orient, kind)
    if not instances:
        raise SystemExit(f"changes: {path} lists no instance")
    return instances


def read_nets(path):
    nets = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit():
            raise SystemExit(f"changes: {path}:{number}: expected name, shape count and checksum")
        nets[fields[0]] = (int(fields[1]), fields[2])
    if not nets:
        raise SystemExit(f"changes: {path} lists no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=10.0)
    args = parser.parse_args()

    before = read_list(args.before)
    after = read_list(args.after)
    nets_before, nets_after = (read_nets(path) for path in args.nets)

    rows = []
    counts = {}
    physical = 0
    moved_macros = []
    for name in sorted(before.keys() | after.keys()):
        old = before.get(name)
        new = after.get(name)
        kind = (old or new)[4]
        if old and new and old[:4] == new[:4]:
            continue
        if kind == "macro":
            moved_macros.append(name)
            continue
        if kind == "physical":
            physical += 1
            continue
        if not old:
            change = "added"
        elif not new:
            change = "removed"
        elif old[0] != new[0] and old[1:4] != new[1:4]:
            change = "resized and moved"
        elif old[0] != new[0]:
            change = "resized"
        else:
            change = "moved"
        counts[change] = counts.get(change, 0) + 1
        rows.append((name, old[0] if old else "-", new[0] if new else "-", change))

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = ["instance\tcell_before\tcell_after\tchange"] + ["\t".join(row) for row in rows]
    out.write_text("\n".join(lines) + "\n")

    cells = sum(1 for value in before.values() if value[4] == "cell")
    share = 100.0 * len(rows) / cells
    for change, count in sorted(counts.items()):
        print(f"changes: {change:18} {count:7}")
    print(f"changes: {len(rows)} of {cells} standard-cell instances changed ({share:.2f}%), limit {args.limit_pct:g}%")
    print(f"changes: {physical} physical-only cells (taps, fill, decaps) added, removed or moved, not counted")
    print(f"changes: list written to {out}")

    rewired = sum(1 for name, net in nets_after.items() if name in nets_before and net != nets_before[name])
    added = sum(1 for name, net in nets_after.items() if name not in nets_before and net[0] > 0)
    kept = sum(1 for name, net in nets_after.items() if name in nets_before and net == nets_before[name] and net[0] > 0)
    removed = sum(1 for name in nets_before if name not in nets_after)
    print(f"changes: {rewired + added} of {len(nets_after)} signal nets with wires that differ from the signed-off ones "
          f"({rewired} changed, {added} new), {kept} with the same wires, {removed} removed")

    failed = False
    if moved_macros:
        print(f"changes: macros changed or moved: {' '.join(moved_macros)}")
        failed = True
    if share > args.limit_pct:
        print(f"changes: over the limit of {args.limit_pct:g}%")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
