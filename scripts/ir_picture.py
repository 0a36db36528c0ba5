#!/usr/bin/env python3
"""Picture of a static drop map: the worst drop of the cell pins in each bin."""

import argparse
import csv
import pathlib
import subprocess
import sys

import numpy


def read_map(path, supply):
    points = []
    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if header is None or [name.strip() for name in header[:6]] != [
                "Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_picture: {path} does not start with the solver's voltage header")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_picture: {path}:{number}: unreadable row")
            points.append((x, y, abs(supply - volts)))
    if not points:
        sys.exit(f"ir_picture: {path} holds no pin")
    return numpy.array(points)


# Blue through green and yellow to red
def colour(fraction):
    stops = numpy.array([[0, 0, 160], [0, 170, 0], [240, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    mix = (position - low)[..., None]
    return ((1 - mix) * stops[low] + mix * stops[low + 1]).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the grid solver")
    parser.add_argument("--supply", type=float, required=True, help="the net's voltage: 0.7 for VDD, 0 for VSS")
    parser.add_argument("--limit", type=float, required=True, help="drop at full scale, mV")
    parser.add_argument("--bin", type=float, default=1.08, help="bin size, um")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    points = read_map(args.voltages, args.supply)
    columns = int(points[:, 0].max() / args.bin) + 1
    rows = int(points[:, 1].max() / args.bin) + 1
    drop = numpy.full((rows, columns), numpy.nan)
    for x, y, volts in points:
        row, column = int(y / args.bin), int(x / args.bin)
        if numpy.isnan(drop[row, column]) or volts > drop[row, column]:
            drop[row, column] = volts

    image = colour(numpy.nan_to_num(drop, nan=0.0) * 1000.0 / args.limit)
    image[numpy.isnan(drop)] = (40, 40, 40)
    image = image[::-1]

    out = pathlib.Path(args.out)
    raw = out.with_suffix(".ppm")
    with open(raw, "wb") as file:
        file.write(f"P6 {columns} {rows} 255\n".encode())
        file.write(image.tobytes())
    worst = numpy.nanmax(drop) * 1000.0
    subprocess.run(["convert", str(raw), "-scale", "250%", "-colors", "32", str(out)], check=True)
    raw.unlink()
    print(f"ir_picture: {out}, {rows} x {columns} bins, worst {worst:.2f} mV")


if __name__ == "__main__":
    main()
