# Testbench case folders

import argparse
import dataclasses
import json
import math
import multiprocessing
import pathlib
import re
import sys
import tempfile

import numpy as np

from . import flicker_scenes, regmap, tables
from .pipeline import (REGISTERS, FlickerDetector, apply_clear, camera_registers, field_value, run_frame,
                       with_fields)
from .scenes import SCENES, place_defects, render
from .stats import DEFINED as STATS_DEFINED, Window, frame_statistics

LINE_UI = 6
PIPELINE_ALLOWANCE = 300
TX_FIFO_WORDS = 1024
TX_IDLE_CYCLES = 16
SENSOR_IDLE_WORDS = 8
UI_PS = 1e6 / 600.0


def sensor_row_cycles(h_active):
    """Core cycles for one line's LPD and SPD rows on a lane at 600 Mb/s (2 cycles a word)."""
    return 2 * 2 * (9 + h_active // 3)


def tx_row_cycles(h_active):
    """Core cycles for one output row, SOR to CRC, at 4 bits per tx SCLK of 150 MHz."""
    tx_cycles = (11 + h_active // 3) * 16 // 4
    return math.ceil(tx_cycles * 100 / 150)


def tx_cycle_range(h_active):
    """Return the allowed TX_CYCLE: the pipeline allowance plus the transmitter's
    lead over the core (it drains 1.125 words a cycle against 1), at most the tx
    FIFO depth."""
    return PIPELINE_ALLOWANCE + math.ceil(h_active / 9), TX_FIFO_WORDS


def fsync_registers(h_total, v_total):
    """Scale the default frame-sync position and width to the line length."""
    defaults = regmap.defaults()
    return {
        "FSYNC_LINE": v_total - 3,
        "FSYNC_CYCLE": round(h_total * defaults["FSYNC_CYCLE"] / defaults["H_TOTAL"]),
        "FSYNC_WIDTH": round(h_total * defaults["FSYNC_WIDTH"] / defaults["H_TOTAL"]),
    }


def make_geometry(h_active, v_active, v_total, h_total=None, tx_cycle=None):
    low, high = tx_cycle_range(h_active)
    tx_cycle = tx_cycle if tx_cycle is not None else low
    if h_total is None:
        h_total = max(h_active + 200, tx_cycle + tx_row_cycles(h_active) + TX_IDLE_CYCLES,
                      sensor_row_cycles(h_active) + 2 * SENSOR_IDLE_WORDS)
        h_total = 20 * math.ceil(h_total / 20)
    geometry = {"H_ACTIVE": h_active, "V_ACTIVE": v_active, "H_TOTAL": h_total, "V_TOTAL": v_total,
                "TX_CYCLE": tx_cycle}
    geometry.update(fsync_registers(h_total, v_total))
    return geometry


def ring_margins(geometry, ppm, latency_lines, osc_ppm=0.0):
    """Return the smallest early and late margins (core cycles) of every row at the ring.

    Late: the row's SPD must be complete before its read at the start of master
    line r. Early: row r + 3 must not start before the read of row r ends.
    """
    h_total, v_total = geometry["H_TOTAL"], geometry["V_TOTAL"]
    scale = (1 + osc_ppm * 1e-6) / (1 + ppm * 1e-6)
    sensor_line = h_total * scale
    edge = (geometry["FSYNC_LINE"] - v_total) * h_total + geometry["FSYNC_CYCLE"]
    rows = np.arange(geometry["V_ACTIVE"])
    start = edge + latency_lines * sensor_line + rows * sensor_line
    complete = start + sensor_row_cycles(geometry["H_ACTIVE"]) * scale
    read = rows * h_total
    late = read - complete
    early = start + 3 * sensor_line - (read + geometry["H_ACTIVE"])
    return float(late.min()), float(early.min())


def check_geometry(geometry, cameras, osc_ppm=0.0):
    """Check the line and ring timing of a case, returning its figures."""
    h_active, h_total = geometry["H_ACTIVE"], geometry["H_TOTAL"]
    low, high = tx_cycle_range(h_active)
    figures = {
        "core_cycles_needed": h_active + 200,
        "tx_row_core_cycles": tx_row_cycles(h_active),
        "tx_cycle_allowed": [low, high],
        "sensor_rows_core_cycles": sensor_row_cycles(h_active),
    }
    problems = []
    if h_active % 6:
        problems.append(f"H_ACTIVE {h_active} is not a multiple of 6 (three lanes, two pixels per FIFO entry)")
    if h_total < h_active + 200:
        problems.append(f"H_TOTAL {h_total} below H_ACTIVE + 200")
    if not low <= geometry["TX_CYCLE"] <= high:
        problems.append(f"TX_CYCLE {geometry['TX_CYCLE']} outside {low} to {high}")
    if geometry["TX_CYCLE"] + tx_row_cycles(h_active) + TX_IDLE_CYCLES > h_total:
        problems.append("the output row does not end before the next transmit strobe")
    if sensor_row_cycles(h_active) + 2 * SENSOR_IDLE_WORDS > h_total:
        problems.append("the sensor's two rows do not fit its line")
    if geometry["V_TOTAL"] < geometry["V_ACTIVE"] + 4:
        problems.append("V_TOTAL below V_ACTIVE + 4")
    margins = []
    for camera in cameras:
        late, early = ring_margins(geometry, camera["ppm"], camera["fsync_latency_lines"], osc_ppm)
        margins.append({"camera": camera["camera"], "late": round(late), "early": round(early)})
        if late < 0 or early < 0:
            problems.append(f"camera {camera['camera']} misses the ring window (late {late:.0f}, early {early:.0f})")
    figures["ring_margin_cycles"] = margins
    if problems:
        raise ValueError("geometry check failed: " + "; ".join(problems))
    return figures


CASES = {
    "smoke": {
        "text": "Four cameras with different scenes and options, short frames and blanking.",
        "active": (66, 8), "frame": (1920, 1080), "v_blank": 6, "frames": 3,
        "cameras": [
            {"scene": "patches", "ppm": 40, "skew_ui": (0, 3, 9),
             "defects": [(4, 10, 0, "hot", 2500), (2, 33, 1, "hot", 1800), (6, 50, 0, "dead", 0)]},
            {"scene": "edge", "ppm": -60, "skew_ui": (7, 0, 2), "options": {"PREFER_SPD": 1}},
            {"scene": "headlights", "ppm": 100, "skew_ui": (1, 30, 14),
             "defects": [(2, 31, 0, "hot", 1200), (5, 40, 1, "dead", 0)],
             "options": {"SPD_OFFSET": 2, "DYNAMIC_DEFECT": 0, "STATIC_DEFECT": 0}},

            {"scene": "tunnel", "ppm": -100, "skew_ui": (35, 12, 0), "static_list": True,
             "defects": [(1, 0, 0, "hot", 1500), (3, 20, 1, "dead", 0), (3, 20, 0, "hot", 900),
                         (6, 65, 1, "hot", 2000)],
             "options": {"SPD_OFFSET": -2}},
        ],
    },
    "full_line": {
        "text": "Full 1,920-pixel lines at the default line timing, few rows.",
        "active": (1920, 6), "frame": (1920, 1080), "v_blank": 6, "frames": 2,
        "h_total": 2960, "tx_cycle": 1024,
        "cameras": [
            {"scene": "tunnel", "ppm": 100, "skew_ui": (0, 11, 23)},
            {"scene": "object", "ppm": -100, "skew_ui": (20, 4, 0)},
            {"scene": "sky", "ppm": 0, "skew_ui": (3, 3, 3)},
            {"scene": "knee256", "ppm": 50, "skew_ui": (0, 36, 18)},
        ],
    },
    "r2_blanking": {
        "text": "Full frame height over two frame boundaries, narrow lines, slowest sensor clock and "
                "longest frame-sync latency: every row present, no gray row.",
        "active": (48, 1080), "frame": (1920, 1080), "v_total": 1125, "frames": 3,
        "cameras": [
            {"scene": "tunnel", "ppm": -100, "latency": 1.6, "skew_ui": (0, 5, 10)},
            {"scene": "edge", "ppm": -100, "latency": 1.6, "skew_ui": (10, 0, 5)},
            {"scene": "sky", "ppm": -100, "latency": 1.6, "skew_ui": (5, 10, 0)},
            {"scene": "headlights", "ppm": -100, "latency": 1.6, "skew_ui": (0, 0, 36)},
        ],
    },
    "dropped_row": {
        "text": ("One camera misses a whole row and another the SPD half of a row: each turns that row and "
                 "the two rows on either side gray."),
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 2,
        "cameras": [
            {"scene": "flat_mid", "ppm": 0, "skew_ui": (0, 0, 0)},
            {"scene": "patches", "ppm": 30, "skew_ui": (2, 0, 1), "drop": [(1, 5, "both")]},
            {"scene": "edge", "ppm": -30, "skew_ui": (0, 4, 0), "drop": [(0, 7, "spd")]},
            {"scene": "object", "ppm": 0, "skew_ui": (1, 1, 1)},
        ],
    },
}


# Cases with timed events on four short-frame cameras, sensor clocks 200 ppm apart. A reset
# is a write of one RESET field, timed so that its last bit lands at the phase of the row.
EVENT_CAMERAS = [
    {"scene": "flat_mid", "ppm": -100, "skew_ui": (0, 0, 0)},
    {"scene": "patches", "ppm": 30, "skew_ui": (2, 0, 1)},
    {"scene": "edge", "ppm": 100, "skew_ui": (0, 4, 0)},
    {"scene": "object", "ppm": -30, "skew_ui": (1, 1, 1)},
]
RESET = regmap.GLOBAL[3]
ALL_PAIRS = ["clock", "lane0", "lane1", "lane2"]


def reset_write(field, camera, frame, row, phase, gray=(), pause=(), relock_lines=0):
    lsb = next(f.lsb for f in RESET.fields if f.name == field)
    data = 1 << lsb if field == "CONTROL" else 1 << (lsb + camera)
    return {"type": "spi_write", "camera": camera, "frame": frame, "row": row, "phase": phase,
            "address": RESET.offset, "data": data, "gray": list(gray), "pause": list(pause),
            "relock_lines": relock_lines,
            "text": f"RESET.{field} of camera {camera} in frame {frame} row {row}"}


def retry_check(camera, frame, row, phase, text):
    return {"type": "retry", "camera": camera, "frame": frame, "row": row, "phase": phase, "text": text}


def contact(camera, frame, row, phase, pairs, text, relock_lines=0):
    return {"type": "cable", "camera": camera, "frame": frame, "row": row, "phase": phase,
            "connected": list(pairs), "relock_lines": relock_lines, "text": text}


CASES.update({
    "reset_rx": {
        "text": "RESET.RX of camera 1 in mid-row: its rows turn gray with unchanged timing and it is live "
                "again within two frames, the other cameras stay bit-exact.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 5, "cameras": EVENT_CAMERAS,
        "events": [reset_write("RX", 1, 1, 4, 0.1, gray=[1])],
    },
    "single_drop": {
        "text": "Camera 2 misses row 6 of a frame while live: rows 4 to 8 are gray with camera valid set, "
                "one row is counted as dropped, and every camera stays live.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 3,
        "cameras": [dict(camera, drop=[(1, 6, "both")]) if index == 2 else camera
                    for index, camera in enumerate(EVENT_CAMERAS)],
    },
    "reset_pipeline": {
        "text": "RESET.PIPELINE of camera 2 in mid-row: taken at the next apply point, every output stays "
                "bit-exact.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 3, "cameras": EVENT_CAMERAS,
        "events": [reset_write("PIPELINE", 2, 1, 5, 0.1)],
    },
    "reset_tx": {
        "text": "RESET.TX of camera 0 in the middle of an output row: the link sends idle and rows resume "
                "at a line strobe within three lines, the other cameras stay bit-exact.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 3, "cameras": EVENT_CAMERAS,
        "events": [reset_write("TX", 0, 1, 8, 0.46, pause=[0], relock_lines=3)],
    },
    "cable_drop": {
        "text": "Camera 2 loses every pair in mid-row twice, reconnecting once in mid-row and once in "
                "vertical blanking: gray rows with unchanged timing, live within two frames of contact.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 8, "cameras": EVENT_CAMERAS,
        "events": [
            contact(2, 1, 4, 0.1, [], "camera 2 cable drops in frame 1 row 4"),
            contact(2, 2, 6, 0.1, ALL_PAIRS, "camera 2 cable reconnects in frame 2 row 6"),
            contact(2, 4, 2, 0.1, [], "camera 2 cable drops in frame 4 row 2"),
            contact(2, 4, 14, 0.5, ALL_PAIRS, "camera 2 cable reconnects in frame 4 line 14 (vertical blanking)"),
        ],
    },
    "staggered_reconnect": {
        "text": "Camera 3 reconnects its clock pair and lanes 0 and 1 first and lane 2 two lines later, "
                "then after a second drop 80 lines later: live within one retry and two frames of the "
                "last contact.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 18, "cameras": EVENT_CAMERAS,
        "events": [
            contact(3, 1, 3, 0.1, [], "camera 3 cable drops in frame 1 row 3"),
            contact(3, 2, 5, 0.1, ["clock", "lane0", "lane1"],
                    "camera 3 clock pair and lanes 0 and 1 reconnect in frame 2 row 5"),
            contact(3, 2, 7, 0.1, ALL_PAIRS, "camera 3 lane 2 reconnects in frame 2 row 7", relock_lines=64),
            contact(3, 5, 3, 0.1, [], "camera 3 cable drops in frame 5 row 3"),
            contact(3, 6, 5, 0.1, ["clock", "lane0", "lane1"],
                    "camera 3 clock pair and lanes 0 and 1 reconnect in frame 6 row 5"),
            retry_check(3, 10, 13, 0.05, "camera 3 retried its training while lane 2 was open"),
            contact(3, 10, 13, 0.1, ALL_PAIRS, "camera 3 lane 2 reconnects in frame 10 row 13, 80 lines later",
                    relock_lines=64),
        ],
    },
})


# Resets of the register bank, after which the harness writes the case's registers again,
# restarts the timing and enables the cameras
def control_reset(frame, row, phase, relock_lines=0):
    lsb = next(f.lsb for f in RESET.fields if f.name == "CONTROL")
    return {"type": "control_reset", "camera": 0, "frame": frame, "row": row, "phase": phase,
            "address": RESET.offset, "data": 1 << lsb, "relock_lines": relock_lines,
            "text": f"RESET.CONTROL in frame {frame} row {row}"}


def device_reset(frame, row, phase, length_ns, relock_lines=0):
    return {"type": "device_reset", "camera": 0, "frame": frame, "row": row, "phase": phase,
            "length_ns": length_ns, "relock_lines": relock_lines,
            "text": f"rst_n low for {length_ns} ns in frame {frame} row {row}"}


CASES.update({
    "reset_control": {
        "text": "RESET.CONTROL in mid-row: every camera turns gray with unchanged timing, the first SPI frame "
                "after the reset reads the reset values, and once the registers are written again, the timing "
                "restarted and the cameras enabled, every camera is bit-exact again.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 8, "cameras": EVENT_CAMERAS,
        "events": [control_reset(1, 4, 0.1)],
    },
    "reset_device": {
        "text": "rst_n low for 20 us in mid-row: an SPI write during it goes unanswered and is not taken, a frame "
                "in the first cycle after the control reset ends reads the reset values, and once set up again "
                "every camera is bit-exact.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 8, "cameras": EVENT_CAMERAS,
        "events": [device_reset(1, 4, 0.1, 20000)],
    },
})


# Accesses in the first cycle after a reset of one camera's domain. The harness watches the
# reset named by first_cycle and measures where the access fell; each write is placed so that
# the access meets the first cycle of this run.
def first_cycle(camera, frame, row, phase, port):
    return {"type": "first_cycle", "camera": camera, "frame": frame, "row": row, "phase": phase, "port": port,
            "text": f"watch the first cycle after camera {camera}'s next {port} reset"}


def table_write(camera, frame, row, phase, value):
    return {"type": "spi_write", "camera": camera, "frame": frame, "row": row, "phase": phase,
            "address": regmap.camera_address(camera, REGISTERS["TABLE_DATA"].offset), "data": value,
            "gray": [], "pause": [], "relock_lines": 0,
            "text": f"TABLE_DATA of camera {camera} in frame {frame} row {row}"}


CASES.update({
    "first_cycle_rx": {
        "text": "RESET.RX of camera 3 placed so that a sensor row starts in the first rx SCLK cycle after the "
                "receiver's reset ends: the row is not taken, the camera relocks, the others stay bit-exact.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 5, "cameras": EVENT_CAMERAS,
        "events": [first_cycle(3, 3, 3, 0.0, "rx"), reset_write("RX", 3, 3, 4, 0.7985, gray=[3])],
    },
    "first_cycle_pipeline": {
        "text": "A table write to live camera 2 taken in the first clk_ctrl cycle after its pipeline reset ends: "
                "refused with INDEX unchanged, every output bit-exact.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 4, "cameras": EVENT_CAMERAS,
        "events": [reset_write("PIPELINE", 2, 1, 5, 0.1), first_cycle(2, 1, 6, 0.0, "pipeline"),
                   table_write(2, 1, 18, 0.6299, 0x123)],
    },
    "first_cycle_tx": {
        "text": "RESET.TX of camera 0 placed so that a line strobe reaches the transmitter in the first tx SCLK "
                "cycle after its reset ends: no row starts on it, rows resume at a later strobe.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 3, "cameras": EVENT_CAMERAS,
        "events": [first_cycle(0, 1, 7, 0.0, "tx"), reset_write("TX", 0, 1, 9, 0.2592, pause=[0], relock_lines=3)],
    },
})


def frame_write(name, value, frame, row, phase):
    register = next(r for r in regmap.GLOBAL if r.name == name)
    return {"type": "spi_write", "camera": 0, "frame": frame, "row": row, "phase": phase,
            "address": register.offset, "data": value, "gray": [], "pause": [], "relock_lines": 0,
            "text": f"{name} {value} in frame {frame} row {row}"}


# V_TOTAL grows from 18 to 24 lines at an apply, with FSYNC_LINE kept three lines before the end
CASES["frame_grow"] = {
    "text": "V_TOTAL grows from 18 to 24 lines at an ordinary apply: the frame that holds the apply keeps its "
            "length, the next frame has the new blanking, every row is sent on the line grid and bit-exact.",
    "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 4, "cameras": EVENT_CAMERAS,
    "events": [frame_write("FSYNC_LINE", 21, 1, 3, 0.1), frame_write("V_TOTAL", 24, 1, 7, 0.1)],
}



# Link faults on four short-frame cameras. Sensor row r starts 1.6 lines before its read point, and a
# read takes its value 16 SPI bits (0.8 line) after its frame starts, so a read timed at row r + 0.2
# sees the rows before r judged and row r not yet.
def link_read(name, camera, frame, row, phase, text, **expected):
    """Return a timed read of the named fields of one register, which must hold the given values."""
    register = REGISTERS[name]
    mask = value = 0
    for key, field_value in expected.items():
        head, _, tail = key.rpartition("_")
        field_name, bit = (head, int(tail)) if tail.isdigit() else (key, None)
        field = next(f for f in register.fields if f.name == field_name)
        lsb = field.lsb + (bit or 0)
        width = field.width if bit is None else 1
        mask |= ((1 << width) - 1) << lsb
        value |= int(field_value) << lsb
    return {"type": "spi_read", "camera": camera, "frame": frame, "row": row, "phase": phase,
            "address": regmap.camera_address(camera, register.offset) if register in regmap.CAMERA else register.offset,
            "expect": value, "mask": mask, "text": text}


def irq_clear(camera, frame, row, fields):
    data = sum(1 << (f.lsb + camera) for f in REGISTERS["IRQ_STATUS"].fields if f.name in fields)
    return {"type": "spi_write", "camera": camera, "frame": frame, "row": row, "phase": 0.0,
            "address": REGISTERS["IRQ_STATUS"].offset, "data": data, "gray": [], "pause": [], "relock_lines": 0,
            "text": f"IRQ_STATUS {', '.join(fields)} of camera {camera} cleared in frame {frame} row {row}"}


def row_loss_events(camera, frame, first, watchdog, missing=None):
    """Return the checks of a row loss after WATCHDOG missing rows from row first of frame, of the relock
    at the next frame start, and of the count of missing rows, which leaves out the rows that arrive
    before the camera is live again."""
    loss = first + watchdog - 1
    relock_frame = frame + 1
    return [
        link_read("CAM_STATUS", camera, frame, loss, 0.2, f"camera {camera} live after {watchdog - 1} missing rows",
                  LIVE=1, LOST=0),
        {"type": "row_loss", "camera": camera, "frame": frame, "row": first, "phase": 0.2, "loss_row": loss,
         "relock_lines": 0, "text": f"camera {camera} lost at frame {frame} row {loss}"},
        link_read("CAM_STATUS", camera, frame, loss + 1, 0.5, f"camera {camera} lost after {watchdog} missing rows",
                  LIVE=0, LOST=1),
        link_read("IRQ_STATUS", camera, frame, loss + 4, 0.0, f"IRQ_STATUS of camera {camera} after its row loss",
                  **{f"LOST_{camera}": 1, f"RELOCKED_{camera}": 0, f"ROW_DROPPED_{camera}": 1}),
        {"type": "relock", "camera": camera, "frame": relock_frame, "row": 0, "phase": 0.0,
         "text": f"camera {camera} live again from frame {relock_frame}"},
        link_read("CAM_STATUS", camera, relock_frame, 3, 0.0, f"camera {camera} live in frame {relock_frame}",
                  LIVE=1, LOST=0),
        link_read("IRQ_STATUS", camera, relock_frame, 6, 0.0, f"IRQ_STATUS of camera {camera} after its relock",
                  **{f"LOST_{camera}": 1, f"RELOCKED_{camera}": 1}),
        link_read("DROPPED_ROWS", camera, relock_frame, 9, 0.0, f"DROPPED_ROWS of camera {camera} after its relock",
                  COUNT=missing or watchdog),
    ]


# Rows broken on the link, one kind each, every other frame from frame 1 at row 5: word changes on one
# lane at (exposure, lane, {word index: value}), or a pixel word count changed on every lane. Word 3 is
# the SOR code, word 4 the header, and the EOR code follows the pixel words and the sync. The events of
# each row are read and cleared before the next, after the frame start at which a lost camera would
# relock.
LINK_BAD_ROW = 5


def bad_row_kinds(h_active):
    end_code = 5 + h_active // 3 + 3
    return [
        ("start code 0x801 on lane 1", {"exposure": "lpd", "lane": 1, "words": {3: 0x801}}),
        ("sync 0xFFF100000 on lane 2", {"exposure": "spd", "lane": 2, "words": {1: 0x100}}),
        ("header of row 4 on lane 0", {"exposure": "lpd", "lane": 0, "words": {4: LINK_BAD_ROW - 1}}),
        ("end code 0x901 on lane 1", {"exposure": "spd", "lane": 1, "words": {end_code: 0x901}}),
        ("one pixel word short", {"exposure": "lpd", "pixel_words": -1}),
        ("one pixel word long", {"exposure": "spd", "pixel_words": 1}),
    ]


def bad_row_events(camera, bad):
    """Return the sensor events of one broken row."""
    where = {"camera": camera, "frame": bad["frame"], "row": bad["row"], "exposure": bad["exposure"]}
    if "pixel_words" in bad:
        return [dict(where, type="row_length", pixel_words=bad["pixel_words"])]
    return [dict(where, type="bad_word", lane=bad["lane"], word=int(word), value=value)
            for word, value in sorted(bad["words"].items())]


def bad_rows_case(camera, kinds):
    bad_rows = [dict(kind, frame=1 + 2 * n, row=LINK_BAD_ROW, text=text) for n, (text, kind) in enumerate(kinds)]
    frames = bad_rows[-1]["frame"] + 2
    events = []
    for n, bad in enumerate(bad_rows):
        frame, row = bad["frame"], bad["row"]
        events.append(link_read("IRQ_STATUS", camera, frame, row + 4, 0.0,
                                f"IRQ_STATUS of camera {camera} after its row with {bad['text']}",
                                **{f"LOST_{camera}": 0, f"RELOCKED_{camera}": 0, f"ROW_DROPPED_{camera}": 1}))
        events.append(link_read("CAM_STATUS", camera, frame, row + 7, 0.0,
                                f"camera {camera} live after its row with {bad['text']}", LIVE=1, LOST=0))
        if n < len(bad_rows) - 1:
            events.append(link_read("IRQ_STATUS", camera, frame + 1, 6, 0.0,
                                    f"IRQ_STATUS of camera {camera} in the frame after its row with {bad['text']}",
                                    **{f"LOST_{camera}": 0, f"RELOCKED_{camera}": 0}))
            events.append(irq_clear(camera, frame + 1, 9, ("LOST", "RELOCKED", "ROW_DROPPED")))
    events.append(link_read("IRQ_STATUS", camera, frames - 1, 6, 0.0, "IRQ_STATUS with no camera lost or relocked",
                            **{f"LOST_{c}": 0 for c in range(regmap.CAMERAS)},
                            **{f"RELOCKED_{c}": 0 for c in range(regmap.CAMERAS)}))
    cameras = [dict(setup, bad_rows=bad_rows) if index == camera else setup
               for index, setup in enumerate(EVENT_CAMERAS)]
    return {"active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": frames, "registers": {"WATCHDOG": 2},
            "cameras": cameras, "events": events}


CASES.update({
    "row_loss": {
        "text": "Camera 2 omits rows 4 and 5 of frame 1 with WATCHDOG 2: LOST at row 5, every later row gray with "
                "camera valid clear, RELOCKED and live again from frame 2, the other cameras bit-exact.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 4, "registers": {"WATCHDOG": 2},
        "cameras": [dict(setup, drop=[(1, 4, "both"), (1, 5, "both")]) if index == 2 else setup
                    for index, setup in enumerate(EVENT_CAMERAS)],
        "events": row_loss_events(2, 1, 4, 2),
    },
    "row_loss_single": {
        "text": "Camera 2 omits row 5 of frame 1 with WATCHDOG 1: LOST at that row, every later row gray with camera "
                "valid clear, RELOCKED and live again from frame 2.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 4, "registers": {"WATCHDOG": 1},
        "cameras": [dict(setup, drop=[(1, 5, "both")]) if index == 2 else setup
                    for index, setup in enumerate(EVENT_CAMERAS)],
        "events": row_loss_events(2, 1, 5, 1),
    },
    "data_drop": {
        "text": "Camera 3 loses its three data pairs in row 4 of frame 1 with its clock pair connected, WATCHDOG 2: "
                "LOST at row 5, gray rows with camera valid clear, rows 4 to 9 counted as dropped, and live again "
                "after the pairs return in row 9.",
        "active": (48, 12), "frame": (1920, 1080), "v_blank": 6, "frames": 4, "registers": {"WATCHDOG": 2},
        "cameras": EVENT_CAMERAS,
        "events": [contact(3, 1, 4, 0.1, ["clock"], "camera 3 data pairs drop in frame 1 row 4, clock pair kept"),
                   contact(3, 1, 9, 0.1, ALL_PAIRS, "camera 3 data pairs reconnect in frame 1 row 9")]
        + row_loss_events(3, 1, 4, 2, missing=6),
    },
    "bad_rows": dict(bad_rows_case(1, bad_row_kinds(48)), text=(
        "Camera 1 sends one broken row every other frame: a start code, sync, header or end code changed on one "
        "lane, a row one pixel word short and one long. Each row alone is dropped and counted, the camera stays "
        "live, with no LOST and no RELOCKED.")),
    "bad_sor": dict(bad_rows_case(1, bad_row_kinds(48)[:1]), text=(
        "Camera 1 sends row 5 of frame 1 with start code 0x801 on lane 1: that row alone is dropped and counted, "
        "the camera stays live, with no LOST and no RELOCKED.")),
})

# Statistics of every camera after every frame. Reading the 74 defined entries of four cameras
# takes 4 x 77 SPI frames of 9.9 us (3.05 ms), so the frame is 130 lines of 29.6 us (3.85 ms).
# Full rows let the plane sums of the whole frame carry into their high words.
CASES["stats"] = {
    "text": "Statistics of every camera read over SPI after each frame and compared with the model: "
            "windows smaller than the frame, one camera on the default window, a dropped row inside a "
            "window, and a window change written after frame 0 and applied from frame 1.",
    "active": (1920, 6), "frame": (1920, 1080), "v_total": 130, "frames": 3,
    "h_total": 2960, "tx_cycle": 1024, "window_change_after": 0,
    "cameras": [
        {"scene": "tunnel", "ppm": -100, "skew_ui": (0, 0, 0),
         "window": Window(100, 1799, 1, 4), "window_next": Window(0, 959, 0, 2)},
        {"scene": "patches", "ppm": 30, "skew_ui": (2, 0, 1), "drop": [(1, 2, "both")],
         "window": Window(1, 1918, 0, 5), "window_next": Window(961, 1919, 2, 5)},
        {"scene": "sky", "ppm": 100, "skew_ui": (0, 4, 0),
         "window": Window(), "window_next": Window(640, 2047, 3, 2047)},
        {"scene": "object", "ppm": -30, "skew_ui": (1, 1, 1),
         "window": Window(333, 1500, 2, 3), "window_next": Window(0, 1919, 5, 5)},
    ],
}


# LED-flicker cases. The crop starts on a tile corner, so that its tiles are the scene's own. The status read
# of frame f gives the active tiles after the walks of frame f - 1.
FLICKER_ORIGIN = (64, 64)
FLICKER_ACTIVE = (126, 64)
FLICKER_SPD_TIME = 20.0
FLICKER_WRITE_ROW = 20
FLICKER_READ_ROW = 40


def flicker_camera(scene, ppm, skew_ui, mode=(), **events):
    return dict(events, scene=scene, setting="flicker", ppm=ppm, skew_ui=skew_ui, mode=list(mode))


def flicker_case(text, frames, cameras):
    return {"text": text, "active": FLICKER_ACTIVE, "frame": (1920, 1080), "flicker_origin": FLICKER_ORIGIN,
            "v_blank": 6, "frames": frames, "cameras": cameras}


CASES.update({
    "flicker_mixed": flicker_case(
        "LED-flicker mode on in cameras 0 and 1 from frame 1 and off in cameras 2 and 3, four flicker "
        "scenes for 30 frames: each LED's tile becomes active within the run, every output word and "
        "every camera's ACTIVE_TILES equal the model.",
        30, [
            flicker_camera("led_100", -100, (0, 0, 0), mode=[(1, 1)]),
            flicker_camera("led_400", 30, (2, 0, 1), mode=[(1, 1)]),
            flicker_camera("led_2000", 100, (0, 4, 0)),
            flicker_camera("led_moving", -30, (1, 1, 1)),
        ]),
    "flicker_enable": flicker_case(
        "LED-flicker mode enabled in mid-stream on cameras 1 and 3 while their LEDs flicker, and on camera 0 "
        "cleared for one frame and set again: the tiles are cleared, the frame of the clear adds nothing, "
        "and the tiles become active again from the frames after it.",
        16, [
            flicker_camera("led_400", -100, (0, 0, 0), mode=[(1, 1), (8, 0), (9, 1)]),
            flicker_camera("led_100", 30, (2, 0, 1), mode=[(7, 1)]),
            flicker_camera("led_2000", 100, (0, 4, 0)),
            flicker_camera("led_400", -30, (1, 1, 1), mode=[(8, 1)]),
        ]),
    "flicker_reset": flicker_case(
        "RESET.PIPELINE of camera 1 while its LED tile is active: its tiles are cleared at the apply point "
        "and become active again, cameras 0 and 3 keep their active tiles.",
        15, [
            flicker_camera("led_100", -100, (0, 0, 0), mode=[(1, 1)]),
            flicker_camera("led_400", 30, (2, 0, 1), mode=[(1, 1)], pipeline_resets=[7]),
            flicker_camera("led_2000", 100, (0, 4, 0)),
            flicker_camera("led_400", -30, (1, 1, 1), mode=[(1, 1)]),
        ]),
    "flicker_relock": flicker_case(
        "Camera 2 loses its cable in the vertical blanking while its LED tile is active and reconnects in the "
        "next frame's blanking: gray frames with unchanged timing, the tiles cleared at the relock, whose "
        "frame adds nothing, and active again after it, the other cameras unaffected.",
        18, [
            flicker_camera("led_400", -100, (0, 0, 0), mode=[(1, 1)]),
            flicker_camera("led_2000", 30, (2, 0, 1)),
            flicker_camera("led_100", 100, (0, 4, 0), mode=[(1, 1)], cable={"drop": 6, "reconnect": 7, "live": 9}),
            flicker_camera("led_moving", -30, (1, 1, 1)),
        ]),
})


# COUNT 1 at the walk's dead band. Camera 0 takes COUNT 1 while its tile is active, and its LED goes dark
# from the same frame, so that the tile has no dark site after walk 5, whose frame bit is set. Camera 1
# takes COUNT 1 before its LED is lit, and the LED's caught frames then show no dark site between its
# dark frames.
CASES["flicker_count_one"] = flicker_case(
    "FLICKER_CTRL.COUNT 1 written on camera 0 while its LED tile is active, the LED dark from then on, and on "
    "camera 1 before its LED is lit: camera 0's tile clears eight walks after its last dark frame and camera "
    "1's tile becomes active, every ACTIVE_TILES read and output word equal to the model.",
    16, [
        flicker_camera("led_400", -100, (0, 0, 0), mode=[(1, 1)], count=[(6, 1)], led_off=6),
        flicker_camera("led_400", 30, (2, 0, 1), mode=[(1, 1)], count=[(2, 1)], led_on=3),
        flicker_camera("led_2000", 100, (0, 4, 0)),
        flicker_camera("led_moving", -30, (1, 1, 1)),
    ])


def flicker_frame(setup, case, frame):
    """Render one frame of a flicker scene, cropped to the case's active area at its origin.

    The scene's LEDs stay dark before the frame led_on and from the frame led_off, if the camera gives them.
    """
    top, left = case.get("flicker_origin", (0, 0))
    cols, rows = case["active"]
    scene = flicker_scenes.SCENES[setup["scene"]]
    if frame < setup.get("led_on", 0) or frame >= setup.get("led_off", case["frames"]):
        dark = [dataclasses.replace(light, first=case["frames"]) if light.led else light for light in scene.lights]
        scene = dataclasses.replace(scene, lights=tuple(dark))
    image = flicker_scenes.render(scene, frame, setup.get("spd_time", FLICKER_SPD_TIME),
                                  width=left + cols, height=top + rows)
    image.lpd = image.lpd[top:, left:]
    image.spd = image.spd[top:, left:]
    image.defects = []
    return image


def flicker_plan(setup, case, index, regs, v_active):
    """Return per frame the applied ENABLE and COUNT, the clear, and whether the camera is live, with the timed events.

    A pipeline reset written in frame f is taken at the apply point that ends it and clears before frame f + 1.
    A cable drops in the vertical blanking of its frame and reconnects in that of its reconnect frame, and the
    camera is live again at row 0 of its live frame, which the relock clears.
    """
    frames = case["frames"]
    enable = [0] * frames
    count = [field_value(regs, "FLICKER_CTRL", "COUNT")] * frames
    clears = [None] * frames
    live = [True] * frames
    events = []
    changes = sorted([(start, "ENABLE", value) for start, value in setup.get("mode", [])] +
                     [(start, "COUNT", value) for start, value in setup.get("count", [])])
    for start, name, value in changes:
        if not 1 <= start < frames:
            raise ValueError(f"camera {index}: {name} applied from frame {start}, which no write in the case reaches")
        for frame in range(start, frames):
            (enable if name == "ENABLE" else count)[frame] = value

    # Write the whole register, so that each write keeps the other field's value at its frame
    for start, name, value in changes:
        data = with_fields(regs, "FLICKER_CTRL", ENABLE=enable[start], COUNT=count[start])["FLICKER_CTRL"]
        events.append({"type": "spi_write", "camera": index, "frame": start - 1, "row": FLICKER_WRITE_ROW,
                       "phase": 0.1, "address": address_of("FLICKER_CTRL", index), "data": data, "gray": [],
                       "pause": [], "relock_lines": 0,
                       "text": f"FLICKER_CTRL.{name} {value} of camera {index} in frame {start - 1}"})
    for frame in setup.get("pipeline_resets", []):
        events.append(reset_write("PIPELINE", index, frame, FLICKER_READ_ROW + 4, 0.1))
        clears[frame + 1] = apply_clear(regs)
    cable = setup.get("cable")
    if cable:
        blanking = v_active + 3
        events.append(contact(index, cable["drop"], blanking, 0.5, [],
                              f"camera {index} cable drops in the blanking after frame {cable['drop']}"))
        events.append(contact(index, cable["reconnect"], blanking, 0.5, ALL_PAIRS,
                              f"camera {index} cable reconnects in the blanking after frame {cable['reconnect']}"))
        events.append({"type": "relock", "camera": index, "frame": cable["live"], "row": 0, "phase": 0.0,
                       "text": f"camera {index} live again from frame {cable['live']}"})
        for frame in range(cable["drop"] + 1, cable["live"]):
            live[frame] = False
        clears[cable["live"]] = "dropped"
    return enable, count, clears, live, events


def status_read(index, frame, expected):
    field = next(f for f in REGISTERS["FLICKER_STATUS"].fields if f.name == "ACTIVE_TILES")
    return {"type": "spi_read", "camera": index, "frame": frame, "row": FLICKER_READ_ROW, "phase": 0.1,
            "address": address_of("FLICKER_STATUS", index), "expect": expected,
            "mask": ((1 << field.width) - 1) << field.lsb,
            "text": f"camera {index} frame {frame} FLICKER_STATUS.ACTIVE_TILES"}


def window_of(case):
    """Crop the centre of the case's frame to its active size on even rows and columns, or at its flicker origin."""
    width, height = case["frame"]
    cols, rows = case["active"]
    if "flicker_origin" in case:
        return (*case["flicker_origin"], rows, cols)
    return ((height - rows) // 4 * 2, (width - cols) // 4 * 2, rows, cols)


def address_of(name, camera=None):
    reg = REGISTERS[name]
    if camera is None:
        return reg.offset
    return regmap.camera_address(camera, reg.offset)


def hex_rows(values, digits):
    return "".join(" ".join(f"{int(v):0{digits}x}" for v in row) + "\n" for row in values)


def compact_json(value):
    """Return JSON with every list of plain values on one line."""
    text = json.dumps(value, indent=1)
    return re.sub(r"\[\s*([^\[\]{}]*?)\s*\]", lambda m: "[" + re.sub(r"\s*\n\s*", " ", m.group(1)) + "]", text)


def camera_case(name, case, index, geometry, out):
    """Write the frames of one camera and return its register writes, tables, events and files."""
    setup = case["cameras"][index]
    flickering = setup.get("setting") == "flicker"
    scene = flicker_scenes.SCENES[setup["scene"]] if flickering else SCENES[setup["scene"]]
    sensor = flicker_scenes.flicker_sensor(setup.get("spd_time", FLICKER_SPD_TIME)) if flickering else scene.sensor
    options = dict(setup.get("options", {}))
    result = {"writes": [], "table_lines": [], "events": [], "stats_writes": [],
              "files": {"lpd": [], "spd": [], "out": [], "stats": []}}

    # camera registers, written while the camera is disabled
    regs = camera_registers(**{k: v for k, v in geometry.items()})
    regs = with_fields(regs, "CAM_CTRL", ENABLE=0, **options)
    for c in "RCB":
        regs[f"RATIO_{c}"] = sensor.ratio_register
    if "window" in setup:
        regs.update(setup["window"].registers())
    defaults = camera_registers()
    for reg in regmap.CAMERA:
        if reg.access == "RW" and reg.applied == "frame" and regs[reg.name] != defaults[reg.name]:
            result["writes"].append([address_of(reg.name, index), regs[reg.name], f"CAM{index}_{reg.name}"])
    regs = with_fields(regs, "CAM_CTRL", ENABLE=1)
    result["enable"] = [address_of("CAM_CTRL", index), regs["CAM_CTRL"], f"CAM{index}_CAM_CTRL"]

    # frames and the sensor's own defect list
    frame_width, frame_height = case["frame"]
    window = window_of(case)
    offset = options.get("SPD_OFFSET", 0)
    if flickering:
        renders = [flicker_frame(setup, case, n) for n in range(case["frames"])]
    else:
        renders = [render(scene, frame_width, frame_height, frame=n, window=window, spd_offset=offset)
                   for n in range(case["frames"])]
    for image in renders:
        image.defects += place_defects(image.lpd, image.spd, setup.get("defects", ()), sensor)
    table_set = tables.default_tables(defects=())
    if setup.get("static_list"):
        entries = {}
        for row, column, exposure, kind in renders[0].defects:
            key = (row, column)
            entries[key] = entries.get(key, 0) | (1 << (33 + exposure))
        listed = [tables.defect_entry(r, c, lpd=bool(f >> 33 & 1), spd=bool(f >> 34 & 1))
                  for (r, c), f in entries.items()]
        table_set["defect"] = tables.defect_table(listed)
        for slot in range(len(listed) + 1):
            result["table_lines"].append(f"{index:x} 0 {slot:03x} {int(table_set['defect'][slot]):09x}")

    drops = {}
    for frame, row, exposure in setup.get("drop", []):
        drops.setdefault(frame, []).append(row)
        result["events"].append({"type": "drop_row", "camera": index, "frame": frame, "row": row,
                                 "exposure": exposure})
    for bad in setup.get("bad_rows", []):
        drops.setdefault(bad["frame"], []).append(bad["row"])
        result["events"] += bad_row_events(index, bad)

    # window change, written after a frame's statistics have been read
    if "window_next" in setup:
        after = case["window_change_after"]
        for reg, value in setup["window_next"].registers().items():
            result["stats_writes"].append([after, address_of(reg, index), value, f"CAM{index}_{reg}"])

    # LED-flicker mode, clears and cable of each frame, and the status read once a frame
    enable, count, clears, live, flicker_events = flicker_plan(setup, case, index, regs, case["active"][1])
    result["events"] += flicker_events
    with_flicker = any(camera.get("setting") == "flicker" for camera in case["cameras"])
    active_before = 0

    detector = FlickerDetector()
    for frame, image in enumerate(renders):
        spd = image.spd
        frame_regs = with_fields(regs, "FLICKER_CTRL", ENABLE=enable[frame], COUNT=count[frame])
        frame_result = run_frame(image.lpd, spd, frame_regs, table_set, camera=index, frame_count=frame,
                                 dropped_rows=drops.get(frame, ()), live=live[frame], detector=detector,
                                 clear=clears[frame])
        flicker_text = ""
        if with_flicker:
            cleared = clears[frame] is not None or (enable[frame] and (frame == 0 or not enable[frame - 1]))
            expected = active_before if enable[frame] and not cleared else 0
            result["events"].append(status_read(index, frame, expected))
            active_before = frame_result.active_tiles
            flicker_text = (f", mode {'on' if enable[frame] else 'off'}, {frame_result.active_tiles} active tiles "
                            f"after it, {int((frame_result.select == 4).sum())} sites of flicker PS")
        stem = f"cam{index}_f{frame}"
        (out / f"{stem}_lpd.hex").write_text(hex_rows(image.lpd, 3))
        (out / f"{stem}_spd.hex").write_text(hex_rows(spd, 3))
        (out / f"{stem}_out.hex").write_text(hex_rows(frame_result.rows(), 4))
        if "window" in setup:
            # entry 0 counts case frames from 1, the testbench compares it for continuity
            late = "window_next" in setup and frame > case["window_change_after"]
            stats_window = setup["window_next"] if late else setup["window"]
            entries = frame_statistics(frame_result, stats_window, frame + 1)[:STATS_DEFINED]
            (out / f"{stem}_stats.hex").write_text(hex_rows([entries], 8))
            result["files"]["stats"].append(f"{stem}_stats.hex")
        for kind in ("lpd", "spd", "out"):
            result["files"][kind].append(f"{stem}_{kind}.hex")
        gray, missing = int(frame_result.gray.sum()), int(frame_result.missing.sum())
        print(f"vectors: {name}: camera {index} frame {frame} {setup['scene']}, {gray} gray rows, "
              f"{missing} missing{flicker_text}", flush=True)
    return result


def build_case(name, out, case=None, jobs=1):
    case = case or CASES[name]
    h_active, v_active = case["active"]
    v_total = case.get("v_total", v_active + case.get("v_blank", 6))
    geometry = make_geometry(h_active, v_active, v_total, case.get("h_total"), case.get("tx_cycle"))
    osc_ppm = case.get("oscillator_ppm", 0.0)
    cameras = [{"camera": i, "scene": c["scene"], "ppm": c["ppm"],
                "lane_skew_ps": [round(s * UI_PS) for s in c["skew_ui"]],
                "fsync_latency_lines": c.get("latency", 1.0)} for i, c in enumerate(case["cameras"])]
    timing = check_geometry(geometry, cameras, osc_ppm)
    print(f"vectors: {name}: {h_active}x{v_active}, H_TOTAL {geometry['H_TOTAL']}, V_TOTAL {v_total}, "
          f"TX_CYCLE {geometry['TX_CYCLE']}, {case['frames']} frames", flush=True)
    out.mkdir(parents=True, exist_ok=True)

    # Write the cameras, side by side when asked
    tasks = [(name, case, index, geometry, out) for index in range(len(case["cameras"]))]
    if jobs > 1:
        with multiprocessing.Pool(min(jobs, len(tasks))) as pool:
            per_camera = pool.starmap(camera_case, tasks)
    else:
        per_camera = [camera_case(*task) for task in tasks]

    # global register writes, then each camera's
    writes = [[address_of(reg), value, reg] for reg, value in geometry.items()]
    writes += [[address_of(reg), value, reg] for reg, value in case.get("registers", {}).items()]
    table_lines = ["// camera table index value"]
    events = []
    stats_writes = []
    files = {kind: [c["files"][kind] for c in per_camera] for kind in ("lpd", "spd", "out")}
    files["tables"] = "tables.hex"
    for result in per_camera:
        writes += result["writes"]
        table_lines += result["table_lines"]
        events += result["events"]
        stats_writes += result["stats_writes"]
    enables = [c["enable"] for c in per_camera]
    if any(c["files"]["stats"] for c in per_camera):
        files["stats"] = [c["files"]["stats"] for c in per_camera]

    (out / "tables.hex").write_text("\n".join(table_lines) + "\n")
    events.extend(case.get("events", []))
    clock_ppm = {"sensors": [c["ppm"] for c in cameras]}
    if "oscillator_ppm" in case:
        clock_ppm["oscillator"] = osc_ppm
    description = {
        "name": name,
        "text": case["text"],
        "generator": case.get("generator", f"python3 -m model.vectors --case {name} --out DIR"),
        "geometry": {k.lower(): v for k, v in geometry.items()},
        "timing": timing,
        "frames": case["frames"],
        "frame_count_first": 0,
        "scene_window": {"frame": list(case["frame"]), "first_row": window_of(case)[0],
                         "first_column": window_of(case)[1]},
        "clock_ppm": clock_ppm,
        "lane_skew_ps": [c["lane_skew_ps"] for c in cameras],
        "fsync_latency_lines": [c["fsync_latency_lines"] for c in cameras],
        "cameras": [c["scene"] for c in cameras],
        "register_writes": writes,
        "enable_writes": enables,
        "events": events,
        "files": files,
    }
    if "fsync_synchronizer_cycles" in case:
        description["fsync_synchronizer_cycles"] = case["fsync_synchronizer_cycles"]
    if "window_change_after" in case:
        description["stats_writes"] = stats_writes
    (out / "case.json").write_text(compact_json(description) + "\n")
    print(f"vectors: {name}: wrote {out}")


def compare_folders(fresh, committed):
    """Return the files that differ between a fresh case folder and a committed one."""
    names = sorted({p.name for p in fresh.iterdir()} | {p.name for p in committed.iterdir()})
    return [n for n in names if not (fresh / n).exists() or not (committed / n).exists()
            or (fresh / n).read_bytes() != (committed / n).read_bytes()]


def main():
    parser = argparse.ArgumentParser(description="Write or check a testbench case folder")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", type=pathlib.Path, help="folder to write")
    parser.add_argument("--check", type=pathlib.Path, help="committed folder to compare with a fresh generation")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check):
        parser.error("give one of --out and --check")
    try:
        if args.out:
            build_case(args.case, args.out)
            return
        with tempfile.TemporaryDirectory() as scratch:
            fresh = pathlib.Path(scratch) / args.case
            build_case(args.case, fresh)
            if not args.check.is_dir():
                raise ValueError(f"{args.check} is not a folder")
            differ = compare_folders(fresh, args.check)
    except ValueError as error:
        print(f"vectors: FAIL {args.case}: {error}")
        sys.exit(1)
    if differ:
        print(f"vectors: FAIL {args.check} differs from a fresh generation in {', '.join(differ)}")
        sys.exit(1)
    print(f"vectors: PASS {args.check} equals a fresh generation")


if __name__ == "__main__":
    main()
