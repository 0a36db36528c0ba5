#!/usr/bin/env python3
"""Power by group against sign-off's power figure, with leakage by Vt class."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

GROUPS = ["clock network", "registers", "combinational", "buffers", "macros"]
TOLERANCE_PCT = 1.0


def read_groups(path):
    rows = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    leakage = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            values = [float(row["internal_w"]) * 1e3, float(row["switching_w"]) * 1e3,
                      float(row["leakage_w"]) * 1e3]
            if row["group"] == "leakage by Vt":
                leakage[row["line"]] = values[2]
                continue
            if row["group"] not in GROUPS:
                raise ValueError(f"{path}: unknown group {row['group']}")
            entry = rows[(row["group"], row["line"])]
            entry[:3] = [a + b for a, b in zip(entry[:3], values)]
            entry[3] += int(float(row["cells"]))
    if not rows:
        raise ValueError(f"{path}: no groups")
    return rows, leakage


# The specification's power of each SRAM, which sign-off adds to the
# Liberty power of its instances
def macro_figures(path):
    text = open(path).read()
    match = re.search(r"^macro_mw\s*=\s*\{([^}]*)\}", text, re.M)
    if not match:
        raise ValueError(f"{path}: no macro_mw")
    return {name: float(value) for name, value in re.findall(r"(\w+)\s*=\s*([0-9.]+)", match.group(1))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--typical", required=True, help="groups at TT")
    parser.add_argument("--slow", required=True, help="groups at SS")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, leakage_tt = read_groups(args.typical)
    _, leakage_ss = read_groups(args.slow)
    figures = macro_figures(args.limits)
    for (group, line), entry in list(rows.items()):
        if group == "macros":
            if line not in figures:
                raise ValueError(f"no specification figure for {line}")
            rows[("macros", f"{line}, specification's figure")] = [figures[line] * entry[3], 0.0, 0.0, entry[3]]

    signoff = json.load(open(args.report))["figures"].get("power_mw")
    if signoff is None:
        raise ValueError(f"{args.report}: no power_mw")

    lines = ["Power by group at TT on sign-off's workload (mW)", ""]
    lines.append(f"{'group':16s} {'line':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} "
                 f"{'leakage':>8s} {'total':>8s}")
    total = 0.0
    for group in GROUPS:
        members = sorted(((line, entry) for (name, line), entry in rows.items() if name == group),
                         key=lambda item: -sum(item[1][:3]))
        group_total = sum(sum(entry[:3]) for _, entry in members)
        total += group_total
        for line, entry in members:
            lines.append(f"{group:16s} {line:44s} {entry[3]:7d} {entry[0]:9.3f} {entry[1]:9.3f} "
                         f"{entry[2]:8.3f} {sum(entry[:3]):8.3f}")
        lines.append(f"{group:16s} {'all':44s} {'':7s} {'':9s} {'':9s} {'':8s} {group_total:8.3f}")
        lines.append("")
    difference = 100.0 * (total - signoff) / signoff
    lines.append(f"sum of groups {total:.3f} mW, sign-off's power_mw {signoff:.3f} mW, "
                 f"difference {difference:+.3f}% (at most {TOLERANCE_PCT}%)")
    lines.append("")
    lines.append("Leakage by Vt class (mW); SRAM leakage comes from the typical-only views at both corners")
    lines.append(f"{'class':8s} {'SS 100 C':>10s} {'TT':>10s}")
    for name in sorted(set(leakage_tt) | set(leakage_ss)):
        lines.append(f"{name:8s} {leakage_ss.get(name, 0.0):10.3f} {leakage_tt.get(name, 0.0):10.3f}")
    lines.append(f"{'all':8s} {sum(leakage_ss.values()):10.3f} {sum(leakage_tt.values()):10.3f}")

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if abs(difference) > TOLERANCE_PCT:
        print(f"power groups: the groups miss sign-off's power by {difference:+.3f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
