#!/usr/bin/env python3
# IR drop map of one level

import argparse
import csv
import json
import math
import subprocess
import sys
from pathlib import Path

import numpy as np

NOMINAL = {"VDD": 0.7, "VSS": 0.0}
SUPPLY = 0.7
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Viridis stops from 0 to the limit, then red above it and grey where no terminal falls
RAMP = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)
OVER = np.array([215, 25, 28], dtype=np.uint8)
EMPTY = np.array([222, 222, 222], dtype=np.uint8)
INK = np.array([0, 0, 0], dtype=np.uint8)
PAPER = np.array([255, 255, 255], dtype=np.uint8)

FONT = "DejaVu-Sans"
MARGIN = 16
BAR_GAP = 24
BAR_WIDTH = 18
LABEL_WIDTH = 62
CAPTION_HEIGHT = 82


def fail(message):
    sys.exit(f"ir_map: FAIL {message}")


def progress(message):
    print(f"ir_map: {message}", flush=True)


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} is missing")
    if path.stat().st_size == 0:
        fail(f"{path} is empty")

    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(repr(name) for name in missing)} (header {header})")
        index = {name: header.index(name) for name in COLUMNS}

        instances, xs, ys, volts = [], [], [], []
        for row in reader:
            line = reader.line_num
            if len(row) != len(header):
                fail(f"{path}:{line} has {len(row)} fields, the header has {len(header)}: {row}")
            try:
                values = [float(row[index[name]]) for name in ("X location", "Y location", "Voltage")]
            except ValueError:
                fail(f"{path}:{line} has a field that is not a number: {row}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{line} is not finite: {row}")
            instances.append(row[index["Instance"]])
            xs.append(values[0])
            ys.append(values[1])
            volts.append(values[2])

    if not volts:
        fail(f"{path} has a header but no rows")
    return instances, np.array(xs), np.array(ys), np.array(volts)


def die_size(argument, run, xs, ys):
    if argument:
        try:
            width, height = (float(part) for part in argument.replace("x", ",").split(","))
        except ValueError:
            fail(f"--die {argument!r} is not WIDTH,HEIGHT in um")
        return width, height, "--die"

    # Prefer the die the run measured, because terminals stop short of the die edge by the core margin
    report = run / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        if "die_width_um" in figures and "die_height_um" in figures:
            return float(figures["die_width_um"]), float(figures["die_height_um"]), str(report)
    return float(xs.max()), float(ys.max()), "terminal extent"


def colours(drop, limit):
    fraction = np.clip(drop / limit, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(fraction.astype(int), len(RAMP) - 2)
    weight = (fraction - low)[..., None]
    rgb = RAMP[low] * (1 - weight) + RAMP[low + 1] * weight
    rgb = np.rint(rgb).astype(np.uint8)
    rgb[drop > limit] = OVER
    return rgb


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of one net over the die.")
    parser.add_argument("run", type=Path, help="sign-off run folder, with ir/NET.voltage.csv")
    parser.add_argument("net", choices=sorted(NOMINAL))
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True, help="top of the colour scale, in % of 0.7 V")
    parser.add_argument("--out", type=Path, required=True, help="PNG to write")
    parser.add_argument("--die", help="die WIDTH,HEIGHT in um (else the run's report.json, else the data's extent)")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    args = parser.parse_args()
    if args.limit <= 0 or args.bin <= 0:
        fail(f"--limit {args.limit} and --bin {args.bin} must be above 0")

    # Read the terminal voltages
    path = args.run / "ir" / f"{args.net}.voltage.csv"
    progress(f"reading {path}")
    instances, xs, ys, volts = read_voltages(path)
    drop = np.abs(NOMINAL[args.net] - volts) / SUPPLY * 100.0
    progress(f"{len(volts)} terminals, drop {drop.min():.4f} to {drop.max():.4f} %")

    # Size the grid to the die
    width, height, source = die_size(args.die, args.run, xs, ys)
    outside = (xs < 0) | (ys < 0) | (xs > width + 1e-6) | (ys > height + 1e-6)
    if outside.any():
        first = int(np.flatnonzero(outside)[0])
        fail(f"{outside.sum()} terminals lie outside the {width:.3f} x {height:.3f} um die from {source}, "
             f"first {instances[first]} at ({xs[first]}, {ys[first]})")
    columns = max(1, math.ceil(width / args.bin))
    rows = max(1, math.ceil(height / args.bin))
    progress(f"die {width:.3f} x {height:.3f} um from {source}, {columns} x {rows} bins of "
             f"{width / columns:.3f} x {height / rows:.3f} um")

    # Keep the highest drop in each bin
    column = np.minimum((xs / width * columns).astype(int), columns - 1)
    row = np.minimum((ys / height * rows).astype(int), rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drop)
    filled = np.isfinite(grid)
    over = int((grid > args.limit).sum())
    progress(f"{filled.sum()} bins hold terminals, {over} above {args.limit} %")

    worst = int(np.argmax(drop))
    worst_instance = instances[worst].replace("\\", "")
    worst_text = (f"{drop[worst]:.3f} % ({drop[worst] * SUPPLY * 10:.1f} mV) at "
                  f"({xs[worst]:.2f}, {ys[worst]:.2f}) um")
    progress(f"worst {worst_text} on {worst_instance}")

    # Scale the bins to the picture, north up
    map_width = args.width - 2 * MARGIN - BAR_GAP - BAR_WIDTH - LABEL_WIDTH
    if map_width < 100:
        fail(f"--width {args.width} leaves no room for the map")
    map_height = max(1, round(map_width * height / width))
    pixel_column = np.arange(map_width) * columns // map_width
    pixel_row = (rows - 1) - np.arange(map_height) * rows // map_height
    binned = grid[pixel_row][:, pixel_column]
    picture = colours(np.where(np.isfinite(binned), binned, 0.0), args.limit)
    picture[~np.isfinite(binned)] = EMPTY

    # Blow up lone bins, such as a macro's single supply terminal, which would be a pixel or two across
    padded = np.pad(filled, 1)
    neighbours = sum(np.roll(np.roll(padded, dy, 0), dx, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1))[1:-1, 1:-1]
    for bin_row, bin_column in zip(*np.nonzero(filled & (neighbours == 1))):
        centre_x = int((bin_column + 0.5) * map_width / columns)
        centre_y = int((rows - bin_row - 0.5) * map_height / rows)
        box = picture[max(centre_y - 4, 0):centre_y + 5, max(centre_x - 4, 0):centre_x + 5]
        box[:] = INK
        box[1:-1, 1:-1] = colours(grid[bin_row, bin_column], args.limit)

    # Ring the worst terminal
    ring_x = xs[worst] / width * map_width
    ring_y = (1 - ys[worst] / height) * map_height
    yy, xx = np.mgrid[0:map_height, 0:map_width]
    distance = np.hypot(xx + 0.5 - ring_x, yy + 0.5 - ring_y)
    picture[np.abs(distance - 7) < 1.0] = INK

    # Lay out the page with the die outline and the colour bar
    bar_height = max(map_height, 260) - 56
    page_height = MARGIN + max(map_height, 260) + CAPTION_HEIGHT
    page = np.empty((page_height, args.width, 3), dtype=np.uint8)
    page[:] = PAPER
    top, left = MARGIN, MARGIN
    page[top - 1:top + map_height + 1, left - 1:left + map_width + 1] = INK
    page[top:top + map_height, left:left + map_width] = picture

    bar_left = left + map_width + BAR_GAP
    levels = np.linspace(args.limit, 0.0, bar_height)[:, None].repeat(BAR_WIDTH, axis=1)
    page[top - 1:top + bar_height + 1, bar_left - 1:bar_left + BAR_WIDTH + 1] = INK
    page[top:top + bar_height, bar_left:bar_left + BAR_WIDTH] = colours(levels, args.limit)
    swatch_over = top + bar_height + 14
    swatch_empty = swatch_over + 22
    for swatch, colour in ((swatch_over, OVER), (swatch_empty, EMPTY)):
        page[swatch - 1:swatch + 15, bar_left - 1:bar_left + BAR_WIDTH + 1] = INK
        page[swatch:swatch + 14, bar_left:bar_left + BAR_WIDTH] = colour

    # Write the PPM and letter it with convert
    # Every percent sign in a label is doubled, because convert reads a single one as a format escape.
    header = f"P6\n{args.width} {page_height}\n255\n".encode()
    text_left = bar_left + BAR_WIDTH + 6
    command = ["convert", "ppm:-", "-font", FONT, "-fill", "black", "-pointsize", "11"]
    for step in range(5):
        value = args.limit * step / 4
        y = top + round((1 - step / 4) * (bar_height - 1)) + 4
        page[y - 4, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 4] = INK
        command += ["-annotate", f"+{text_left}+{y}", f"{value:.2f} %%"]
    command += ["-annotate", f"+{text_left}+{swatch_over + 11}", "over limit",
                "-annotate", f"+{text_left}+{swatch_empty + 11}", "no terminal"]
    caption_top = top + max(map_height, 260) + 20
    lines = [f"{args.level} {args.net}: worst drop {worst_text}, limit {args.limit:g} %",
             f"Worst terminal (circled) on {worst_instance}",
             f"Highest drop in each {width / columns:.2f} x {height / rows:.2f} um bin of the "
             f"{width:.2f} x {height:.2f} um die. Boxes mark lone bins.",
             f"Run {args.run}"]
    command += ["-pointsize", "13", "-annotate", f"+{MARGIN}+{caption_top}", lines[0].replace("%", "%%"),
                "-pointsize", "11"]
    for number, line in enumerate(lines[1:], 1):
        command += ["-annotate", f"+{MARGIN}+{caption_top + 2 + 16 * number}", line.replace("%", "%%")]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.unlink(missing_ok=True)
    command.append(str(args.out))
    progress(f"writing {args.out} ({args.width} x {page_height} pixels)")
    result = subprocess.run(command, input=header + page.tobytes(), capture_output=True)
    if result.returncode != 0 or not args.out.is_file():
        fail(f"convert exited {result.returncode}: {result.stderr.decode(errors='replace').strip()}")
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
