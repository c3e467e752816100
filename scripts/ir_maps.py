#!/usr/bin/env python3
# IR-drop maps of each supply net

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as kdb
import numpy as np

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
MAP_PIXELS = 640
GAP_FILL_UM = 3.0
# Points of make ir-spread's solution fill wider, because its via points
# into a partition's M6 straps lie 8.64 um apart along a strap and 4.32 um
# across
SPREAD_FILL_UM = 7.0
# Negative drop tolerated from rounding in the voltage files
NEGATIVE_DROP_V = 1e-6
NO_DATA = (225, 225, 225)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
COLOUR_STOPS = [
    (0.00, (40, 30, 120)),
    (0.25, (40, 110, 220)),
    (0.50, (50, 190, 120)),
    (0.75, (240, 200, 40)),
    (1.00, (200, 30, 30)),
]


class CheckError(Exception):
    pass


def read_die(def_path):
    """Die box in um from the DEF, or None without one."""
    if not def_path.exists():
        return None
    units = None
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) / units for word in words if word.lstrip("-").replace(".", "", 1).isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                return min(xs), min(ys), max(xs), max(ys)
            elif words[:1] == ["COMPONENTS"]:
                break
    return None


def read_voltages(path):
    if not path.exists():
        raise CheckError(f"{path} does not exist")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise CheckError(f"{path} has no column {', '.join(missing)} (columns: {', '.join(reader.fieldnames or [])})")
        names, values = [], []
        for number, row in enumerate(reader, start=2):
            try:
                values.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CheckError(f"{path} line {number} is not numeric: {row}")
            names.append(row["Instance"].replace("\\", ""))
    if not values:
        raise CheckError(f"{path} has no rows")
    return names, np.array(values)


def colour(fraction):
    """RGB of an array of fractions between 0 and 1."""
    positions = [stop for stop, _ in COLOUR_STOPS]
    channels = [np.interp(fraction, positions, [rgb[index] for _, rgb in COLOUR_STOPS]) for index in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def drop_grid(points, drops, die, pixel_um, fill_um):
    """Worst drop in each pixel, with small gaps between cells filled from their neighbours."""
    x0, y0, x1, y1 = die
    width = max(1, math.ceil((x1 - x0) / pixel_um))
    height = max(1, math.ceil((y1 - y0) / pixel_um))
    columns = np.clip(((points[:, 0] - x0) / pixel_um).astype(int), 0, width - 1)
    rows = np.clip(((y1 - points[:, 1]) / pixel_um).astype(int), 0, height - 1)
    grid = np.full((height, width), -np.inf)
    np.maximum.at(grid, (rows, columns), drops)

    # Fill the gaps between rows and cells, never the open areas
    for _ in range(max(1, math.ceil(fill_um / pixel_um))):
        empty = np.isinf(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        around = np.maximum.reduce([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
        grid = np.where(empty, around, grid)
    return grid


def text_mask(text, height_px):
    """Coverage between 0 and 1 of the text in KLayout's standard font, height_px high."""
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001)
    box = region.bbox()
    step = max(1, round(box.height() / height_px))
    columns = max(1, math.ceil(box.width() / step) + 1)
    rows = height_px + 2
    coverage = region.rasterize(kdb.Point(box.left, box.bottom - step), kdb.Vector(step, step), columns, rows)
    return np.clip(np.array(coverage, dtype=float)[::-1] / (step * step), 0.0, 1.0)


def paste_text(image, text, top, left, height_px, rgb=BLACK):
    mask = text_mask(text, height_px)
    rows = min(mask.shape[0], image.shape[0] - top)
    columns = min(mask.shape[1], image.shape[1] - left)
    if rows <= 0 or columns <= 0:
        return
    mask = mask[:rows, :columns, None]
    area = image[top:top + rows, left:left + columns]
    image[top:top + rows, left:left + columns] = (area * (1 - mask) + np.array(rgb) * mask).astype(np.uint8)


def write_png(path, image, title):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Title\x00" + title.encode("latin-1", "replace")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(level, net, names, table, supply, ground, die, out_path, limit_pct, source):
    voltages = table[:, 2]
    drops = voltages if ground else supply - voltages
    beyond = int(np.count_nonzero(drops < -NEGATIVE_DROP_V))
    if beyond:
        side = "below 0 V" if ground else f"above the {supply:g} V supply"
        raise CheckError(f"points lie {side} ({beyond} of {len(drops)}, by up to {-1e3 * drops.min():.3f} mV)")
    worst = int(np.argmax(drops))
    worst_v = float(drops[worst])
    worst_mv = 1e3 * worst_v
    worst_pct = 100.0 * worst_v / supply
    if die is None:
        die = (table[:, 0].min(), table[:, 1].min(), table[:, 0].max(), table[:, 1].max())
    x0, y0, x1, y1 = die
    pixel_um = max(x1 - x0, y1 - y0) / MAP_PIXELS
    grid = drop_grid(table[:, :2], drops, die, pixel_um, source["fill_um"])

    # Colour the map against the worst drop
    scale = worst_v if worst_v > 0 else 1.0
    map_rgb = np.where(np.isinf(grid)[..., None], np.array(NO_DATA, dtype=np.uint8),
                       colour(np.clip(np.where(np.isinf(grid), 0, grid) / scale, 0, 1)))
    worst_row = min(grid.shape[0] - 1, int((y1 - table[worst, 1]) / pixel_um))
    worst_column = min(grid.shape[1] - 1, int((table[worst, 0] - x0) / pixel_um))
    for half_width, rgb in ((2, WHITE), (0, BLACK)):
        for offset in [*range(-12, -3), *range(4, 13)]:
            for across in range(-half_width, half_width + 1):
                for row, column in ((worst_row + offset, worst_column + across), (worst_row + across, worst_column + offset)):
                    if 0 <= row < grid.shape[0] and 0 <= column < grid.shape[1]:
                        map_rgb[row, column] = rgb

    # Lay out title, map with its outline, and the colour bar
    verdict = "met" if worst_pct <= limit_pct else "MISSED"
    title = (f"edec_{level} {net} from {source['name']}: worst drop {worst_mv:.3f} mV ({worst_pct:.3f} % of {supply:.2f} V), "
             f"limit {limit_pct:.2f} % {verdict}")
    caption = f"{x1 - x0:.1f} x {y1 - y0:.1f} um, worst between the marks, grey: no {source['point']}"
    margin, title_px, label_px, bar_px = 16, 18, 12, 18
    map_height, map_width = grid.shape
    label_width = text_mask(f"{worst_mv:.2f} mV", label_px).shape[1]
    text_width = max(text_mask(title, title_px).shape[1], text_mask(source["file"], label_px).shape[1])
    width = max(2 * margin + text_width, 2 * margin + map_width + 2 + margin + bar_px + 8 + label_width)
    height = margin + title_px + margin + map_height + 2 + margin + 2 * label_px + label_px // 2 + margin
    image = np.full((height, width, 3), WHITE, dtype=np.uint8)
    paste_text(image, title, margin, margin, title_px)
    top, left = 2 * margin + title_px, margin
    image[top:top + map_height + 2, left:left + map_width + 2] = BLACK
    image[top + 1:top + 1 + map_height, left + 1:left + 1 + map_width] = map_rgb
    bar_left = left + map_width + 2 + margin
    ramp = colour(np.linspace(1, 0, map_height))[:, None, :]
    image[top + 1:top + 1 + map_height, bar_left:bar_left + bar_px] = np.repeat(ramp, bar_px, axis=1)
    paste_text(image, f"{worst_mv:.2f} mV", top, bar_left + bar_px + 8, label_px)
    paste_text(image, "0 mV", top + map_height - label_px, bar_left + bar_px + 8, label_px)
    paste_text(image, caption, top + map_height + 2 + margin, margin, label_px)
    paste_text(image, source["file"], top + map_height + 2 + margin + label_px + label_px // 2, margin, label_px)
    write_png(out_path, image, title)
    return worst_mv, worst_pct, names[worst], table[worst, 0], table[worst, 1]


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of each supply net over the die.")
    parser.add_argument("--level", required=True, help="part or top")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the level")
    parser.add_argument("--voltages", type=Path,
                        help="folder of make ir-spread's solution (NET.spread_voltage.csv), drawn in place of sign-off's drop files")
    parser.add_argument("--nets", required=True, nargs="+")
    parser.add_argument("--ground", nargs="*", default=["VSS"], help="nets whose drop is their rise above 0 V")
    parser.add_argument("--supply", required=True, type=float, help="supply voltage in V")
    parser.add_argument("--limit", required=True, type=float, help="drop limit of the level in percent of the supply")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    def_path = options.signoff / "layout" / "final.def"
    die = read_die(def_path)
    print(f"ir {options.level}: die from {def_path}" if die else f"ir {options.level}: no {def_path}, die from the voltage points")
    if options.voltages:
        print(f"ir {options.level}: drawing make ir-spread's solution in {options.voltages}")
        if die is None:
            print(f"ir {options.level}: FAIL, no die in {def_path} to draw make ir-spread's solution on")
            return 1
    failed = False
    worst = {}
    for net in options.nets:
        out_path = options.out / f"ir_{options.level}_{net}.png"
        out_path.unlink(missing_ok=True)
        try:
            # Pick the net's drop file
            if options.voltages:
                voltage_file = options.voltages / f"{net}.spread_voltage.csv"
                source = {"name": "make ir-spread", "point": "cell pin or via point", "fill_um": SPREAD_FILL_UM,
                          "file": f"make ir-spread, each partition's current spread over its via points: {voltage_file}"}
                if not voltage_file.exists():
                    raise CheckError(f"{voltage_file} does not exist; make ir-spread writes it")

                # Refuse a solution older than the sign-off layout, which an
                # earlier ir-spread run leaves behind
                if voltage_file.stat().st_mtime < def_path.stat().st_mtime:
                    raise CheckError(f"{voltage_file} is older than {def_path}; run make ir-spread again")
            else:
                voltage_file = options.signoff / "ir" / f"{net}.voltage.csv"
                source = {"name": "sign-off", "point": "cell", "fill_um": GAP_FILL_UM,
                          "file": f"sign-off's static IR analysis: {voltage_file}"}

            names, table = read_voltages(voltage_file)
            worst_mv, worst_pct, instance, x, y = draw_map(options.level, net, names, table, options.supply,
                                                           net in options.ground, die, out_path, options.limit, source)
        except CheckError as error:
            print(f"ir {options.level} {net}: FAIL {error}")
            failed = True
            continue
        print(f"ir {options.level} {net}: {len(table)} points of {voltage_file}, worst drop {worst_mv:.3f} mV ({worst_pct:.3f} %) "
              f"at {instance} ({x:.2f}, {y:.2f}), map {out_path}")
        worst[net] = worst_pct
        if worst_pct > options.limit:
            print(f"ir {options.level} {net}: FAIL {worst_pct:.3f} % over the limit of {options.limit:.2f} %")
            failed = True

    # Write each rail's worst drop for the sum of both levels
    worst_path = options.out / f"ir_{options.level}_worst.tsv"
    with open(worst_path, "w") as stream:
        for net, pct in worst.items():
            stream.write(f"{net}\t{pct:.4f}\n")
    print(f"ir {options.level}: worst drop of {len(worst)} rails written to {worst_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
