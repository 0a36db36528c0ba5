#!/usr/bin/env python3
"""Nets named in the rule violations that sign-off's routing check found, for flow/route_repair.tcl.

Reads the report of `signoff run ... --only routing`. Each failing rule item
names the list of its violations; each line of that list reads
"RULE/LAYER: NET and NET at X Y um" or "RULE/LAYER: NET at X Y um". Writes
one net a line, as the database names it (brackets escaped). Stops on a
failing item that is not a rule (an open, a short, a wire outside the die or
above the top layer), which routing a net again does not clear, and on any
line it cannot read.
"""

import argparse
import json
import pathlib
import re
import sys

ITEM = re.compile(r"^\d+ in (?P<path>\S+): ")
LINE = re.compile(r"^(?P<rule>[^:]+): (?P<first>\S+)(?: and (?P<second>\S+))? at -?[\d.]+ -?[\d.]+ um$")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    checks = json.loads(pathlib.Path(args.report).read_text())["checks"]
    if "routing" not in checks:
        sys.exit(f"routing_nets: {args.report} has no routing check")
    nets = {}
    for item in checks["routing"]["items"]:
        if item["status"] == "pass":
            continue
        if not item["name"].startswith("rules/"):
            sys.exit(f"routing_nets: {item['name']} failed ({item['text']}), which routing nets again does not clear")
        match = ITEM.match(item["text"])
        if not match:
            sys.exit(f"routing_nets: cannot read the item {item['name']}: {item['text']}")
        for number, line in enumerate(pathlib.Path(match["path"]).read_text().splitlines(), start=1):
            found = LINE.match(line)
            if not found:
                sys.exit(f"routing_nets: {match['path']}:{number}: cannot read {line!r}")
            for name in (found["first"], found["second"]):
                if name:
                    nets[database_name(name)] = found["rule"]
    if not nets:
        sys.exit(f"routing_nets: no failing rule names a net in {args.report}")
    pathlib.Path(args.out).write_text("".join(f"{name}\n" for name in sorted(nets)))
    for name, rule in sorted(nets.items()):
        print(f"routing_nets: {name} ({rule})")


if __name__ == "__main__":
    main()
