#!/usr/bin/env python3
"""Write the kit update's extraction rules and layer RC, with M2 to M7 capacitance raised by 10%."""

import argparse
import os
import pathlib
import re

RAISED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FACTOR = 1.10

RULES_TITLE = "Extraction Rules for OpenRCX"
PATTERNS = {"RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TABLE_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?$")
PATTERN_HEADER = re.compile(r"^Metal (\d+) (\S+)$")
DIST_HEADER = re.compile(rf"^DIST count (\d+) width {NUMBER}$")
ROW = re.compile(rf"^{NUMBER}(?: {NUMBER}){{3}}$")
LAYER_COUNT = re.compile(r"^LayerCount (\d+)$")


class FormatError(Exception):
    pass


def scaled(text):
    return f"{float(text) * FACTOR:.9g}"


def routing_layers(tech_lef):
    names = []
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[1] != "LEF58_TYPE":
            layer = words[1]
        elif words[:3] == ["TYPE", "ROUTING", ";"] and layer not in names:
            names.append(layer)
    if not names:
        raise FormatError(f"{tech_lef}: no routing layer found")
    return names


def raise_rules(path, raised_numbers):
    lines = path.read_text().splitlines()
    if not lines or lines[0].strip() != RULES_TITLE:
        raise FormatError(f"{path}:1: expected the title '{RULES_TITLE}'")

    output = [lines[0]]
    counts = dict.fromkeys(raised_numbers, 0)
    layer_count = None
    state = "outside"
    metal = pattern = None
    rows_left = 0
    for number, line in enumerate(lines[1:], start=2):
        text = line.strip()
        where = f"{path}:{number}"

        # Table rows: separation, coupling, ground, resistance. RESOVER rows
        # hold two separations and a resistance, so they are left alone.
        if state == "rows" and rows_left:
            if not ROW.match(text):
                raise FormatError(f"{where}: expected a row of four numbers, found '{text}'")
            if metal in raised_numbers and pattern != "RESOVER":
                columns = text.split()
                columns[1] = scaled(columns[1])
                columns[2] = scaled(columns[2])
                line = " ".join(columns)
                counts[metal] += 1
            rows_left -= 1

        elif state == "rows":
            if text != "END DIST":
                raise FormatError(f"{where}: expected 'END DIST' after the rows, found '{text}'")
            state = "outside"

        # The header of a width table with no entries has no rows.
        elif state == "table":
            match = DIST_HEADER.match(text)
            if match:
                rows_left = int(match.group(1))
                state = "rows"
            elif text == "":
                state = "outside"
            else:
                raise FormatError(f"{where}: expected 'DIST count N width W' after the table header, found '{text}'")

        elif text.startswith(("DIST", "END DIST")):
            raise FormatError(f"{where}: '{text}' outside any table")

        elif TABLE_HEADER.match(text):
            match = TABLE_HEADER.match(text)
            metal = int(match.group(1))
            pattern = match.group(2)
            state = "table"

        elif text.startswith("Metal"):
            match = PATTERN_HEADER.match(text)
            if not match or match.group(2) not in PATTERNS:
                raise FormatError(f"{where}: unknown table header '{text}'")

        elif ROW.match(text):
            raise FormatError(f"{where}: a row of numbers outside any table")

        elif LAYER_COUNT.match(text):
            layer_count = int(LAYER_COUNT.match(text).group(1))

        output.append(line)

    if state != "outside":
        raise FormatError(f"{path}: the file ends inside a table")
    if layer_count is None:
        raise FormatError(f"{path}: no LayerCount line")
    return "\n".join(output) + "\n", counts, layer_count


def raise_layer_rc(path, raised_names):
    output = []
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            output.append(line)
            continue
        if words[0] not in {"set_layer_rc", "set_wire_rc"}:
            raise FormatError(f"{where}: expected set_layer_rc or set_wire_rc, found '{line}'")

        # set_wire_rc gives the signal and clock averages over the routing
        # layers, which are all among the raised ones, so they rise too.
        layer = words[2] if len(words) > 2 and words[1] == "-layer" else None
        raise_this = words[0] == "set_wire_rc" or layer in raised_names
        if "-capacitance" in words and raise_this:
            position = words.index("-capacitance") + 1
            before = words[position] if position < len(words) else ""
            if not re.fullmatch(NUMBER, before):
                raise FormatError(f"{where}: no number after -capacitance")
            words[position] = scaled(before)
            line = " ".join(words)
            if layer:
                if layer in found:
                    raise FormatError(f"{where}: {layer} is given twice")
                found[layer] = (before, words[position])
        output.append(line)

    missing = [name for name in raised_names if name not in found]
    if missing:
        raise FormatError(f"{path}: no set_layer_rc capacitance for {' '.join(missing)}")
    return "\n".join(output) + "\n", found


def main():
    default_platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=default_platform)
    parser.add_argument("--out", required=True, help="build folder for the raised files")
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    rules = platform / "rcx_patterns.rules"
    layer_rc = platform / "setRC.tcl"
    tech_lefs = sorted(platform.glob("lef/asap7_tech_*.lef"))
    for path in [rules, layer_rc]:
        if not path.is_file():
            raise SystemExit(f"kit_capacitance: no {path}")
    if len(tech_lefs) != 1:
        raise SystemExit(f"kit_capacitance: expected one technology LEF under {platform}/lef, found {len(tech_lefs)}")

    try:
        # The rules number the routing layers from M1 upwards.
        layers = routing_layers(tech_lefs[0])
        raised_numbers = [layers.index(name) + 1 for name in RAISED_LAYERS if name in layers]
        if len(raised_numbers) != len(RAISED_LAYERS):
            raise FormatError(f"{tech_lefs[0]}: routing layers {' '.join(layers)} lack one of {' '.join(RAISED_LAYERS)}")
        rules_text, counts, layer_count = raise_rules(rules, raised_numbers)
        if layer_count != len(layers):
            raise FormatError(f"{rules}: LayerCount {layer_count}, but the technology LEF has {len(layers)} routing layers")
        empty = [layers[number - 1] for number, count in counts.items() if count == 0]
        if empty:
            raise FormatError(f"{rules}: no capacitance table for {' '.join(empty)}")
        layer_rc_text, found = raise_layer_rc(layer_rc, RAISED_LAYERS)
    except FormatError as error:
        raise SystemExit(f"kit_capacitance: format not as expected: {error}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "rcx_patterns.rules").write_text(rules_text)
    note = f"# {layer_rc} with the capacitance of {RAISED_LAYERS[0]} to {RAISED_LAYERS[-1]} raised by {FACTOR:g}\n\n"
    (out / "setRC.tcl").write_text(note + layer_rc_text)

    for name, number in zip(RAISED_LAYERS, raised_numbers):
        before, after = found[name]
        print(f"kit_capacitance: {name} (rules Metal {number}): {counts[number]} table rows raised, "
              f"set_layer_rc capacitance {before} -> {after}")
    print(f"kit_capacitance: wrote {out / 'rcx_patterns.rules'} and {out / 'setRC.tcl'}")


if __name__ == "__main__":
    main()
