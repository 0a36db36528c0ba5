#!/usr/bin/env python3
"""List the cells that the late kit release bans, read from the installed Liberty."""

import argparse
import gzip
import pathlib
import re

GATE_PATTERN = re.compile(r"^(AOI|OAI)(\d+)x|^(A2O1A1I|O2A1O1I)")


def cells_of(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    # cell name, then the body up to the next cell
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
        start = match.end()
        end = text.find("\n  cell (", start)
        yield match.group(1), text[start:end if end > 0 else len(text)]


def input_count(body):
    return len(re.findall(r"direction\s*:\s*\"?input\"?", body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = sorted(pathlib.Path(args.platform, "lib", "NLDM").glob("asap7sc7p5t_*_TT_*.lib*"))
    if not libraries:
        raise SystemExit(f"banned_cells: no Liberty under {args.platform}")

    banned = {}
    for library in libraries:
        for name, body in cells_of(library):
            sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body)
            if name.endswith("_SL") and sequential:
                banned[name] = "SLVT sequential cell"
                continue
            gate = GATE_PATTERN.match(name)
            if gate and input_count(body) >= 4:
                banned[name] = "AOI or OAI gate of four or more inputs"

    if not banned:
        raise SystemExit("banned_cells: nothing found, so the Liberty was not read")
    lines = [f"{name}\t{reason}" for name, reason in sorted(banned.items())]
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"banned_cells: {len(banned)} cells banned, written to {args.out}")


if __name__ == "__main__":
    main()
