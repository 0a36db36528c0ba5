#!/usr/bin/env python3
"""Design description of revision 1: design.json with its RTL, model and
testbench taken from the patched copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("sources", help="folder of the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def patched(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{args.sources}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
