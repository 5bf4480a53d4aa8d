# Full-length testbench cases

import argparse
import json
import pathlib
import sys

from . import regmap
from .vectors import build_case, make_geometry

GEOMETRY = ("H_ACTIVE", "V_ACTIVE", "H_TOTAL", "V_TOTAL", "TX_CYCLE", "FSYNC_LINE", "FSYNC_CYCLE", "FSYNC_WIDTH")
KEYS = {"name", "text", "active", "frame", "h_total", "v_total", "tx_cycle", "frames", "oscillator_ppm",
        "fsync_synchronizer_cycles", "cameras"}


def load(path):
    """Read a case description and check that it keeps the image's default geometry."""
    case = json.loads(path.read_text())
    unknown = set(case) - KEYS
    if unknown:
        raise ValueError(f"{path}: unknown keys {', '.join(sorted(unknown))}")
    case["active"] = tuple(case["active"])
    case["frame"] = tuple(case["frame"])
    geometry = make_geometry(*case["active"], case["v_total"], case["h_total"], case["tx_cycle"])
    defaults = regmap.defaults()
    differ = [name for name in GEOMETRY if geometry[name] != defaults[name]]
    if differ:
        raise ValueError(f"{path}: {', '.join(differ)} differ from the register defaults")
    if case["frame"] != case["active"]:
        raise ValueError(f"{path}: the scene frame must be the whole active area")

    # Ask for a different scene on every camera
    scenes = [camera["scene"] for camera in case["cameras"]]
    if len(case["cameras"]) != regmap.CAMERAS or len(set(scenes)) != len(scenes):
        raise ValueError(f"{path}: four cameras with four different scenes are needed")
    case["cameras"] = [dict(camera, skew_ui=tuple(camera["skew_ui"])) for camera in case["cameras"]]
    case["generator"] = f"python3 -m model.fullrun {path.name} --out DIR"
    return case


def shorten(case, rows, origin):
    """Keep rows full-width rows of every frame, from scene row origin, in a frame of rows + 6 lines."""
    if rows % 2 or origin % 64 or not 4 <= rows <= case["active"][1] - origin:
        raise ValueError(f"{rows} rows from row {origin} do not fit the frame on tile and CFA edges")
    return dict(case, active=(case["active"][0], rows), v_total=rows + 6, flicker_origin=(origin, 0),
                text=f"The first {case['frames']} frames of {case['name']} cut to {rows} full-width rows from scene "
                     f"row {origin}, in {rows + 6} lines, after a timing restart.",
                generator=f"{case['generator']} --rows {rows} --origin {origin}")


def main():
    parser = argparse.ArgumentParser(description="Write a full-length testbench case folder")
    parser.add_argument("description", type=pathlib.Path, help="case description, JSON")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder to write")
    parser.add_argument("--jobs", type=int, default=3, help="cameras written side by side")
    parser.add_argument("--rows", type=int, help="write a short variant of this many full-width rows")
    parser.add_argument("--origin", type=int, default=64, help="first scene row of the short variant")
    args = parser.parse_args()
    try:
        case = load(args.description)
        if args.rows:
            case = shorten(case, args.rows, args.origin)
        build_case(case["name"], args.out, case=case, jobs=args.jobs)
    except (OSError, KeyError, ValueError) as error:
        print(f"fullrun: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
