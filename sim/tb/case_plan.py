#!/usr/bin/env python3
"""Testbench plan from a model case folder."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import regmap  # noqa: E402
from event_plan import KINDS as TIMED_EVENTS, EventError, write_events  # noqa: E402

FIELDS_GLOBAL = [
    ("ID", "ID"),
    ("STATUS", "LOADER_BUSY"),
    ("STATUS", "PLL_LOCKED"),
    ("IRQ_STATUS", "WRITE_REFUSED"),
    ("IRQ_STATUS", "LOST"),
    ("IRQ_STATUS", "ROW_DROPPED"),
    ("IRQ_STATUS", "TX_UNDERRUN"),
    ("IRQ_STATUS", "STATS_DONE"),
    ("COMMAND", "RESTART_TIMING"),
    ("RESET", "CONTROL"),
    ("H_ACTIVE", "VALUE"),
    ("IRQ_ENABLE", "ENABLE"),
]
FIELDS_CAMERA = [
    ("CAM_STATUS", "LIVE"),
    ("CAM_STATUS", "LOST"),
    ("CAM_STATUS", "RX_STATE"),
    ("DROPPED_ROWS", "COUNT"),
    ("TABLE_ADDR", "INDEX"),
    ("TABLE_ADDR", "TABLE"),
    ("TABLE_DATA", "DATA"),
    ("TABLE_DATA_HIGH", "DATA"),
    ("STATS_INDEX", "INDEX"),
    ("STATS_DATA", "DATA"),
]
GEOMETRY = ("H_ACTIVE", "V_ACTIVE", "H_TOTAL", "V_TOTAL")

# Clock offsets used when a case gives none: four sensors 240 ppm apart, oscillator of its own
DEFAULT_SENSOR_PPM = (-120.0, 35.0, 120.0, -60.0)
DEFAULT_OSC_PPM = 30.0
# Fractions of a bit added to every case's lane skews, so that each lane's delay training has work
EXTRA_LANE_SKEW_PS = ((0, 120, -90), (-150, 0, 200), (60, -200, 0), (250, -100, 150))
DEFAULT_JITTER_PS = 250.0


class PlanError(Exception):
    pass


def register_index():
    """Return {address: (register, camera)} over the whole map."""
    out = {}
    for reg in regmap.GLOBAL:
        out[reg.offset] = (reg, -1)
    for camera in range(regmap.CAMERAS):
        for reg in regmap.CAMERA:
            out[regmap.camera_address(camera, reg.offset)] = (reg, camera)
    return out


def field_lines():
    lines = []
    by_name = {reg.name: reg for reg in regmap.GLOBAL}
    for reg_name, field_name in FIELDS_GLOBAL:
        reg = by_name[reg_name]
        f = next(f for f in reg.fields if f.name == field_name)
        lines.append(f"field {reg_name}.{field_name} -1 {reg.offset:03x} {f.lsb} {f.width} {f.reset:x}")
    by_name = {reg.name: reg for reg in regmap.CAMERA}
    for camera in range(regmap.CAMERAS):
        for reg_name, field_name in FIELDS_CAMERA:
            reg = by_name[reg_name]
            f = next(f for f in reg.fields if f.name == field_name)
            address = regmap.camera_address(camera, reg.offset)
            lines.append(f"field {reg_name}.{field_name} {camera} {address:03x} {f.lsb} {f.width} {f.reset:x}")
    return lines


def require(data, key, where="case.json"):
    if key not in data:
        raise PlanError(f"{where} has no '{key}'")
    return data[key]


def plan(folder, options):
    path = os.path.join(folder, "case.json")
    try:
        with open(path, encoding="utf-8") as handle:
            case = json.load(handle)
    except (OSError, ValueError) as error:
        raise PlanError(f"cannot read {path}: {error}")

    # Geometry and register writes
    geometry = require(case, "geometry")
    values = [int(require(geometry, name.lower(), "geometry")) for name in GEOMETRY]
    frames = int(require(case, "frames"))
    index = register_index()
    lines = [f"case {case.get('name', os.path.basename(folder))}", f"folder {folder}",
             "geometry " + " ".join(str(v) for v in values), f"frames {frames}"]
    # Write the registers, then the tables, then the enables, which close the table windows
    written = {}
    for key, word in (("register_writes", "write"), ("enable_writes", "enable")):
        for entry in case.get(key, []) if key == "enable_writes" else require(case, key):
            address, data = int(entry[0]), int(entry[1])
            if address not in index:
                raise PlanError(f"register write to unmapped address {address:#x}")
            reg, camera = index[address]
            mask = 0
            if reg.access == "RW":
                for f in reg.fields:
                    mask |= ((1 << f.width) - 1) << f.lsb
            name = reg.name if camera < 0 else f"{reg.name}[{camera}]"
            lines.append(f"{word} {address:03x} {data & 0xFFFFFFFF:08x} {mask:08x} {name}")
            written[name] = data

    # Check that the written geometry matches the case geometry
    for name, value in zip(GEOMETRY, values):
        reg = next(r for r in regmap.GLOBAL if r.name == name)
        applied = written.get(name, reg.fields[0].reset)
        if applied != value:
            raise PlanError(f"{name} is {applied} in the register writes but {value} in the geometry")

    # Clocks, skews and eye
    clocks = case.get("clock_ppm", {})
    sensor_ppm = options.sensor_ppm or clocks.get("sensors") or DEFAULT_SENSOR_PPM
    osc_ppm = options.osc_ppm if options.osc_ppm is not None else clocks.get("oscillator", DEFAULT_OSC_PPM)
    skews = case.get("lane_skew_ps") or [[0, 0, 0]] * regmap.CAMERAS
    latency = case.get("fsync_latency_lines") or [1.0] * regmap.CAMERAS
    if len(sensor_ppm) != regmap.CAMERAS or len(skews) != regmap.CAMERAS or len(latency) != regmap.CAMERAS:
        raise PlanError("clock offsets, lane skews and frame-sync latencies need one entry per camera")
    spread = max(sensor_ppm) - min(sensor_ppm)
    if spread < options.min_spread:
        raise PlanError(f"sensor clocks span {spread:.0f} ppm, less than {options.min_spread:.0f}")
    lines += [f"osc_ppm {float(osc_ppm):.3f}", f"jitter_ps {options.jitter_ps:.1f}", f"seed {options.seed}",
              f"spi_khz {options.spi_khz}", f"sensor_start {options.sensor_start.replace('-', '_')}",
              f"stream_on {options.stream_on}", f"restart_timing {int(options.restart_timing)}"]
    if options.underrun_expected is not None:
        if not options.restart_timing or not 0 <= options.underrun_expected < 1 << regmap.CAMERAS:
            raise PlanError("--underrun-expected needs --restart-timing and one bit per camera")
        lines.append(f"underrun_expected {options.underrun_expected}")
    synchronizer = options.fsync_latency
    if synchronizer is None:
        synchronizer = int(case.get("fsync_synchronizer_cycles", 2))
    for camera in range(regmap.CAMERAS):
        lane = [float(s) + extra for s, extra in zip(skews[camera], EXTRA_LANE_SKEW_PS[camera])]
        lines.append(f"camera {camera} {float(sensor_ppm[camera]):.3f} 0 {lane[0]:.1f} {lane[1]:.1f} {lane[2]:.1f} "
                     f"{synchronizer} {float(latency[camera]):.4f}")

    # Events, the timed ones into their own file for the harness's --events
    timed = [e for e in case.get("events", []) if e.get("type") in TIMED_EVENTS]
    if timed and not options.events:
        raise PlanError(f"the case has {len(timed)} timed events and no --events file was asked for")
    if options.events:
        try:
            count = write_events(case, options.events, options.spi_khz)
        except (EventError, KeyError, ValueError) as error:
            raise PlanError(f"timed events: {error}")
        print(f"case_plan: wrote {count} timed events into {options.events}")
    # Frame-sync and row timing around a change of V_TOTAL that a timed write makes
    global_names = {reg.offset: reg.name for reg in regmap.GLOBAL}
    changes = {global_names.get(int(e["address"])): (int(e["data"]), int(e["frame"]))
               for e in timed if e["type"] == "spi_write"}
    if "V_TOTAL" in changes:
        fsync_before = int(written.get("FSYNC_LINE", next(r for r in regmap.GLOBAL if r.name == "FSYNC_LINE")
                                       .fields[0].reset))
        fsync_after = changes.get("FSYNC_LINE", (fsync_before, 0))[0]
        v_total, frame = changes["V_TOTAL"]
        lines.append(f"frame_change {v_total} {fsync_before} {fsync_after} {frame}")

    for event in case.get("events", []):
        kind = require(event, "type", "event")
        if kind in TIMED_EVENTS:
            continue
        where = f"{int(event['camera'])} {int(event['frame'])} {int(event['row'])} {event.get('exposure', 'both')}"
        if kind == "drop_row":
            lines.append(f"event drop_row {where}")
        elif kind == "bad_word":
            lines.append(f"event bad_word {where} {int(event['lane'])} {int(event['word'])} {int(event['value']):03x}")
        elif kind == "row_length":
            lines.append(f"event row_length {where} {int(event['pixel_words'])}")
        else:
            raise PlanError(f"event type '{kind}' is not supported by the testbench")

    # Files
    files = require(case, "files")
    lines.append(f"tables {files.get('tables', '-')}")
    for kind in ("lpd", "spd", "out"):
        per_camera = require(files, kind, "files")
        for camera in range(regmap.CAMERAS):
            for frame in range(frames):
                lines.append(f"{kind} {camera} {frame} {per_camera[camera][frame]}")

    # Statistics expected after every frame of every camera, and the writes made between them
    if "stats" in files:
        per_camera = files["stats"]
        if len(per_camera) != regmap.CAMERAS or any(len(names) != frames for names in per_camera):
            raise PlanError("statistics files need one entry per camera and frame")
        for camera in range(regmap.CAMERAS):
            for frame in range(frames):
                lines.append(f"stats {camera} {frame} {per_camera[camera][frame]}")
    for after, address, data, name in case.get("stats_writes", []):
        if int(address) not in index or not 0 <= int(after) < frames:
            raise PlanError(f"statistics write {name} to {int(address):#x} after frame {after} is outside the case")
        lines.append(f"stats_write {int(after)} {int(address):03x} {int(data) & 0xFFFFFFFF:08x} {name}")
    return lines + field_lines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sensor-ppm", type=lambda s: [float(v) for v in s.split(",")])
    parser.add_argument("--osc-ppm", type=float)
    parser.add_argument("--jitter-ps", type=float, default=DEFAULT_JITTER_PS)
    parser.add_argument("--fsync-latency", type=int,
                        help="synchronizer, sensor clock cycles (default: the case's, or 2)")
    parser.add_argument("--min-spread", type=float, default=200.0, help="least span of sensor clocks, ppm")
    parser.add_argument("--spi-khz", type=int, default=5000)
    parser.add_argument("--stream-on", choices=("start", "trained"), default="start",
                        help="send frames from the sensor's start, or once the host sees the receiver trained")
    parser.add_argument("--sensor-start", choices=("power-on", "first-fsync", "standby"), default="power-on",
                        help="when the lanes start the idle pattern; standby also holds the clock until then")
    parser.add_argument("--restart-timing", action="store_true",
                        help="restart the master timing after the register and table writes, before the enables")
    parser.add_argument("--underrun-expected", type=lambda s: int(s, 0),
                        help="check TX_UNDERRUN: 0 after the timing restart, this camera mask at the end")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", help="file for the case's timed events, passed to the harness's --events")
    options = parser.parse_args()
    try:
        lines = plan(os.path.abspath(options.folder), options)
    except PlanError as error:
        print(f"case_plan: FAIL {error}")
        return 1
    with open(options.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"case_plan: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
