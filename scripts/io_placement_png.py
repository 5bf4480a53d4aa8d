#!/usr/bin/env python3
"""Draw the cell placement of a routed nextpnr-ecp5 JSON as a small PNG.

Usage: io_placement_png.py ROUTED_JSON OUT_PNG [FLOORPLAN]
"""
import json
import pathlib
import re
import sys

from PIL import Image, ImageDraw

COLUMNS, ROWS, SCALE = 127, 96, 5
CAMERA_COLOURS = [(30, 100, 220), (20, 160, 60), (230, 120, 0), (200, 30, 160)]
KIND_COLOURS = {
    "EHXPLLL": (220, 0, 0), "ECLKSYNCB": (140, 70, 0), "CLKDIVF": (120, 0, 200),
    "DCCA": (0, 150, 170), "TRELLIS_ECLKBUF": (140, 70, 0), "USRMCLK": (0, 0, 0),
}


def colour(name, kind):
    if kind in KIND_COLOURS:
        return KIND_COLOURS[kind]
    match = re.search(r"cam(\d)_|gen_camera\[(\d)\]|tx_sclk\[(\d)\]|gen_tx_edge\[(\d)\]", name)
    if match:
        return CAMERA_COLOURS[int(next(g for g in match.groups() if g is not None))]
    return (150, 150, 150)


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__.strip().splitlines()[-1])
    design = json.load(open(sys.argv[1]))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    image = Image.new("RGB", (COLUMNS * SCALE + 150, ROWS * SCALE), "white")
    draw = ImageDraw.Draw(image)
    draw.rectangle([0, 0, COLUMNS * SCALE - 1, ROWS * SCALE - 1], outline=(200, 200, 200))

    placed = 0
    for name, cell in sorted(top["cells"].items()):
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        size = 2 if cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF") else 4
        left, upper = x * SCALE + SCALE // 2 - size, y * SCALE + SCALE // 2 - size
        draw.rectangle([left, upper, left + 2 * size, upper + 2 * size], fill=colour(name, cell["type"]))
        placed += 1

    # Outline the camera and STOP regions over the cells
    if len(sys.argv) == 4:
        from placement_report import Floorplan
        floorplan = Floorplan(pathlib.Path(sys.argv[3]))
        boxes = [(box, tuple(level // 2 for level in CAMERA_COLOURS[camera]), camera % 2, f"camera{camera}")
                 for camera, box in floorplan.regions.items()]
        boxes += [(box, (0, 0, 0), 0, "") for box in floorplan.stop_regions.values()]
        for (x0, y0, x1, y1), fill, inset, label in boxes:
            left, upper = x0 * SCALE + 3 * inset, y0 * SCALE + 3 * inset
            lower = (y1 + 1) * SCALE - 1 - 3 * inset
            draw.rectangle([left, upper, (x1 + 1) * SCALE - 1 - 3 * inset, lower], outline=fill, width=2)
            if label:
                draw.text((left + 4, upper + 3 if inset == 0 else lower - 13), label, fill=fill)
        print("io_placement_png: %d regions of %s outlined" % (len(boxes), sys.argv[3]))

    legend = [("camera 0", CAMERA_COLOURS[0]), ("camera 1", CAMERA_COLOURS[1]),
              ("camera 2", CAMERA_COLOURS[2]), ("camera 3", CAMERA_COLOURS[3]),
              ("PLL", KIND_COLOURS["EHXPLLL"]), ("ECLKSYNC/BUF", KIND_COLOURS["ECLKSYNCB"]),
              ("CLKDIVF", KIND_COLOURS["CLKDIVF"]), ("DCC", KIND_COLOURS["DCCA"]),
              ("core, control", (150, 150, 150))]
    if len(sys.argv) == 4:
        legend.append(("STOP region", (0, 0, 0)))
    for index, (label, fill) in enumerate(legend):
        top_edge = 10 + 16 * index
        draw.rectangle([COLUMNS * SCALE + 10, top_edge, COLUMNS * SCALE + 20, top_edge + 10], fill=fill)
        draw.text((COLUMNS * SCALE + 26, top_edge - 1), label, fill=(0, 0, 0))
    image.save(sys.argv[2])
    print("io_placement_png: %d placed cells drawn to %s" % (placed, sys.argv[2]))


if __name__ == "__main__":
    main()
