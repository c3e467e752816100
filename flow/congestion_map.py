#!/usr/bin/env python3
# Congestion picture from the global router's report
#
#   congestion_map.py REPORT DEF OUT.png
#
# Each overflowing box of the report adds its overflow to the pixels it
# covers; the macros' outlines are drawn from the DEF.
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from ir_maps import colour, read_die, write_png  # noqa: E402

PIXEL_UM = 1.0


def read_boxes(path):
    boxes = []
    overflow = None
    for line in open(path):
        found = re.search(r"overflow:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and overflow is not None:
            boxes.append((overflow, *map(float, found.groups())))
            overflow = None
    return boxes


def read_macros(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {"edec_part": (195.696, 99.36), "fakeram7_64x256": (33.25, 46.8), "fakeram_256x64": (16.72, 42.0)}
    macros = []
    for master, x, y in re.findall(r"- \S+ (edec_part|fakeram\w+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text):
        width, height = sizes[master]
        macros.append((int(x) / units, int(y) / units, width, height))
    return macros


def main():
    report, def_path, out_path = sys.argv[1:4]
    die = read_die(Path(def_path))
    if die is None:
        sys.exit(f"congestion_map: no die in {def_path}")
    x0, y0, x1, y1 = die
    width = int((x1 - x0) / PIXEL_UM) + 1
    height = int((y1 - y0) / PIXEL_UM) + 1
    grid = np.zeros((height, width))
    boxes = read_boxes(report)
    if not boxes:
        sys.exit(f"congestion_map: no overflow box in {report}")
    for overflow, bx0, by0, bx1, by1 in boxes:
        c0 = int((bx0 - x0) / PIXEL_UM)
        c1 = max(c0 + 1, int((bx1 - x0) / PIXEL_UM))
        r0 = int((by0 - y0) / PIXEL_UM)
        r1 = max(r0 + 1, int((by1 - y0) / PIXEL_UM))
        grid[r0:r1, c0:c1] += overflow
    peak = grid.max()
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    crowded = grid > 0
    image[crowded] = colour(grid[crowded] / peak)
    for mx, my, mw, mh in read_macros(def_path):
        c0, c1 = int((mx - x0) / PIXEL_UM), int((mx + mw - x0) / PIXEL_UM)
        r0, r1 = int((my - y0) / PIXEL_UM), int((my + mh - y0) / PIXEL_UM)
        image[r0:r1, c0] = image[r0:r1, min(c1, width - 1)] = 0
        image[r0, c0:c1] = image[min(r1, height - 1), c0:c1] = 0
    image = image[::-1]
    title = f"OVERFLOW {int(grid.sum())} IN {len(boxes)} BOXES, PEAK {int(peak)}"
    write_png(out_path, image, title)
    print(f"congestion_map: {len(boxes)} boxes, peak {int(peak)}, written {out_path}")


if __name__ == "__main__":
    main()
