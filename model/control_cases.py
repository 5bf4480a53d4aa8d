# Control-plane testbench cases: sensor I2C, calibration loader and control reset

import argparse
import json
import math
import pathlib
import sys
from fractions import Fraction

import numpy as np

from . import calib, regmap, tables
from .pipeline import REGISTERS, camera_registers, run_frame, with_fields
from .scenes import SCENES, render
from .stats import Window
from .vectors import (ALL_PAIRS, EVENT_CAMERAS, UI_PS, build_case, check_geometry, compact_json, contact, hex_rows,
                      make_geometry, window_of)

ROOT = pathlib.Path(__file__).resolve().parents[1]
IMAGES = ROOT / "tests" / "cases" / "calibration"
IMAGE_A = IMAGES / "image_a.hex"
IMAGE_A_CORRUPT = IMAGES / "image_a_corrupt.hex"

# Bit flipped in the corrupt copy: bit 0 of the data word of the first register record
CORRUPT_BIT = (4, 0)

# Time of one loader pass per image byte at 25 MHz on four lines, and its overhead
PASS_NS_PER_BYTE = 80.0
PASS_OVERHEAD_NS = 2000.0

# Camera settings of the two calibrations, A in the flash and B written over SPI
CALIBRATION_A = {"BLACK_LPD_R": 61, "BLACK_LPD_C": 62, "BLACK_LPD_B": 63, "BLACK_SPD_R": 66, "BLACK_SPD_C": 67,
                 "BLACK_SPD_B": 68, "MATRIX_00": 17400, "MATRIX_11": 15600, "MATRIX_22": 17000}
CALIBRATION_B = {"BLACK_LPD_R": 66, "BLACK_LPD_C": 67, "BLACK_LPD_B": 68, "BLACK_SPD_R": 60, "BLACK_SPD_C": 61,
                 "BLACK_SPD_B": 62, "MATRIX_00": 15400, "MATRIX_11": 17200, "MATRIX_22": 15800}
TONE_SCALE_A = 0.90
TONE_SCALE_B = 0.97

# Sensor I2C device addresses, one per camera, as the testbench's targets answer them
I2C_DEVICES = (0x10, 0x21, 0x32, 0x43)

# Registers whose fields the control scripts use
SCRIPT_GLOBAL = ("ID", "STATUS", "IRQ_STATUS", "IRQ_ENABLE", "COMMAND", "RESET")
SCRIPT_CAMERA = ("I2C_TARGET", "I2C_COMMAND", "I2C_STATUS", "CAM_STATUS", "BLACK_LPD_R", "TABLE_ADDR")

CASES = {
    "i2c_sensors": {
        "text": "Every camera's I2C master writes and reads its sensor while all four stream: one- and two-byte "
                "accesses, all four at once, a refused command, a NACK, a short stretch and a timeout.",
        "script": "i2c", "v_total": 60, "frames": 18, "flash": None, "calibration": "spi"},
    "loader_boot": {
        "text": "Image A loads at power-on: every register read back and every table seen in the video.",
        "script": "loader_boot", "v_total": 18, "frames": 3, "flash": "good", "calibration": "flash"},
    "loader_corrupt": {
        "text": "Image A with one flipped bit at power-on: nothing written, CRC_ERROR, cameras gray, then "
                "calibration B's registers over SPI with the default tables in the video.",
        "script": "loader_corrupt", "v_total": 18, "frames": 2, "flash": "corrupt", "calibration": "spi",
        "spi_tables": False},
    "loader_spi_write": {
        "text": "SPI writes during the power-on load of image A are refused and change nothing.",
        "script": "loader_spi_write", "v_total": 18, "frames": 1, "flash": "good", "calibration": "none"},
    "loader_reload": {
        "text": "COMMAND.RELOAD of image A while calibration B streams on all four cameras.",
        "script": "reload", "v_total": 18, "flash": "good", "calibration": "spi", "event": "reload"},
    "r10_control_reset": {
        "text": "R10: RESET.CONTROL while calibration B streams and image A sits in the flash.",
        "script": "control_reset", "v_total": 18, "flash": "good", "calibration": "spi", "event": "control_reset"},
    "r10_corrupt": {
        "text": "R10 with a corrupt image A: after RESET.CONTROL every camera stays gray with CRC_ERROR, the "
                "first apply after the load takes the reset geometry, and a timing restart shows its rows.",
        "script": "control_reset", "v_total": 18, "frames": 3, "flash": "corrupt", "calibration": "spi",
        "event": "control_reset"},
}
EVENT_FRAME = 1
EVENT_ROW = 4
EVENT_PHASE = 0.1

# Least distance in lines between the write and a row read, so that the first gray row is certain
READ_MARGIN_LINES = 0.2


class CaseError(Exception):
    pass


def scaled_tone(scale):
    return [int(round(v * scale)) for v in tables.default_tables()["tone"]]


def base_registers(geometry, camera):
    """Return the camera's registers before a calibration: case geometry, ratio of its scene, disabled."""
    scene = SCENES[EVENT_CAMERAS[camera]["scene"]]
    regs = camera_registers(**geometry)
    regs = with_fields(regs, "CAM_CTRL", ENABLE=0)
    for c in "RCB":
        regs[f"RATIO_{c}"] = scene.sensor.ratio_register
    return regs


def calibration_writes(geometry, settings):
    """Return [address, value, name] of a calibration: geometry, camera settings, then the enables."""
    writes = [[REGISTERS[name].offset, value, name] for name, value in geometry.items()]
    enables = []
    for camera in range(regmap.CAMERAS):
        regs = base_registers(geometry, camera)
        writes.append([regmap.camera_address(camera, REGISTERS["CAM_CTRL"].offset), regs["CAM_CTRL"],
                       f"CAM{camera}_CAM_CTRL"])
        for name in ("RATIO_R", "RATIO_C", "RATIO_B"):
            writes.append([regmap.camera_address(camera, REGISTERS[name].offset), regs[name], f"CAM{camera}_{name}"])
        for name, value in settings.items():
            writes.append([regmap.camera_address(camera, REGISTERS[name].offset), value & 0x3FFFF,
                           f"CAM{camera}_{name}"])
        enabled = with_fields(regs, "CAM_CTRL", ENABLE=1)["CAM_CTRL"]
        enables.append([regmap.camera_address(camera, REGISTERS["CAM_CTRL"].offset), enabled, f"CAM{camera}_CAM_CTRL"])
    return writes, enables


def describe_a():
    """Return the description of image A: the case geometry, calibration A and its tone tables."""
    geometry = make_geometry(48, 12, 18)
    writes, enables = calibration_writes(geometry, CALIBRATION_A)
    registers = [{"address": f"0x{address:03x}", "value": value} for address, value, _ in writes + enables]
    tone = scaled_tone(TONE_SCALE_A)
    return {
        "text": "Calibration A of the loader and R10 cases: 48 x 12 active in 18 lines of "
                f"{geometry['H_TOTAL']} cycles, camera settings A, enables, and the tone curve scaled by "
                f"{TONE_SCALE_A} on every camera. Generated by python3 -m model.control_cases --images.",
        "registers": registers,
        "tables": [{"camera": camera, "name": "TONE", "first": 0, "entries": tone}
                   for camera in range(regmap.CAMERAS)],
    }


def image_files():
    """Return {path: text} of the committed calibration images and their description."""
    description = describe_a()
    source = IMAGES / "image_a.json"
    relative = source.relative_to(ROOT)
    words, header = calib.generate(relative, description=description)
    corrupt, corrupt_header = calib.generate(relative, CORRUPT_BIT, description)
    return {source: compact_json(description) + "\n", IMAGE_A: calib.hex_text(words, header),
            IMAGE_A_CORRUPT: calib.hex_text(corrupt, corrupt_header)}


def apply_writes(registers, writes):
    out = dict(registers)
    for address, value, _ in writes:
        out[address] = value
    return out


def camera_view(registers, camera, defaults):
    """Return the model's register dict of one camera from {address: value}."""
    view = dict(defaults)
    for reg in regmap.GLOBAL:
        if reg.offset in registers:
            view[reg.name] = registers[reg.offset]
    for reg in regmap.CAMERA:
        address = regmap.camera_address(camera, reg.offset)
        if address in registers:
            view[reg.name] = registers[address]
    return view


def field_mask(address):
    reg, _ = calib.address_index()[address]
    if reg.access != "RW":
        return 0
    mask = 0
    for f in reg.fields:
        mask |= ((1 << f.width) - 1) << f.lsb
    return mask


def reset_values():
    """Return {address: reset value} of every register of the map."""
    out = {}
    for address, (reg, _) in calib.address_index().items():
        out[address] = calib.register_reset(reg)
    return out


def field_lines():
    lines = []
    for reg in regmap.GLOBAL:
        if reg.name in SCRIPT_GLOBAL:
            lines += [f"field {reg.name}.{f.name} -1 {reg.offset:03x} {f.lsb} {f.width}" for f in reg.fields]
    for camera in range(regmap.CAMERAS):
        for reg in regmap.CAMERA:
            if reg.name in SCRIPT_CAMERA:
                address = regmap.camera_address(camera, reg.offset)
                lines += [f"field {reg.name}.{f.name} {camera} {address:03x} {f.lsb} {f.width}" for f in reg.fields]
    return lines


def first_gray_row(geometry):
    """Return the first row of the event frame read after the write, which must be gray.

    A sensor row starts FSYNC_CYCLE cycles and one line after the frame sync, and the
    aligner reads it at the start of its master line, so each read trails the start of
    its sensor row by the same number of lines. The write is timed from the sensor row.
    """
    lead = ((geometry["V_TOTAL"] - geometry["FSYNC_LINE"]) * geometry["H_TOTAL"] - geometry["FSYNC_CYCLE"]
            - geometry["H_TOTAL"]) / geometry["H_TOTAL"]
    write = EVENT_ROW + EVENT_PHASE - lead
    if write - math.floor(write) < READ_MARGIN_LINES or math.ceil(write) - write < READ_MARGIN_LINES:
        raise CaseError(f"the write lands {write:.2f} lines after row 0's read, too close to a read")
    return math.floor(write) + 1


def build(name, out):
    case = CASES[name]
    out.mkdir(parents=True, exist_ok=True)
    geometry = make_geometry(48, 12, case["v_total"])
    line_ns = geometry["H_TOTAL"] * 10.0
    frame_ns = geometry["V_TOTAL"] * line_ns
    cameras = [{"camera": i, "scene": c["scene"], "ppm": c["ppm"],
                "lane_skew_ps": [round(s * UI_PS) for s in c["skew_ui"]], "fsync_latency_lines": 1.0}
               for i, c in enumerate(EVENT_CAMERAS)]
    timing = check_geometry(geometry, cameras)

    # Image A from its committed file, the source of the expected values
    flash = case["flash"]
    image = None
    if flash:
        path = IMAGE_A if flash == "good" else IMAGE_A_CORRUPT
        image = calib.read_hex(path)
        good = calib.read_hex(IMAGE_A)
    frames = case.get("frames")
    if frames is None:
        load_ns = 2 * (len(image) * 4 * PASS_NS_PER_BYTE + PASS_OVERHEAD_NS)
        frames = EVENT_FRAME + 1 + math.ceil(load_ns / frame_ns) + 1 + 3
    defaults = regmap.defaults()
    resets = reset_values()
    default_tables = [tables.default_tables(defects=()) for _ in range(regmap.CAMERAS)]

    # Register and table state at boot, after the SPI configuration and after the event
    writes_b, enables_b = calibration_writes(geometry, CALIBRATION_B if name != "i2c_sensors" else {})
    tone_b = scaled_tone(TONE_SCALE_B)
    table_lines = ["// camera table index value"]
    boot_regs, boot_tables = dict(resets), [dict(t) for t in default_tables]
    if flash == "good":
        boot_regs, boot_tables = calib.calibration(good, dict(resets), [dict(t) for t in default_tables])
    before_regs, before_tables = boot_regs, boot_tables
    if case["calibration"] == "spi":
        before_regs = apply_writes(boot_regs, writes_b + enables_b)
        before_tables = [dict(t) for t in boot_tables]
        if case.get("spi_tables", name != "i2c_sensors"):
            for camera in range(regmap.CAMERAS):
                before_tables[camera]["tone"] = np.array(tone_b, dtype=np.int64)
                table_lines += [f"{camera:x} 5 {index:03x} {value:09x}" for index, value in enumerate(tone_b)]
    after_regs, after_tables = before_regs, before_tables
    if case.get("event") and flash == "good":
        start = before_regs if case["event"] == "reload" else resets
        after_regs, after_tables = calib.calibration(good, dict(start), [dict(t) for t in before_tables])

    # Frames: the state before the event up to the event frame, the state after it from then on
    files = {"lpd": [[] for _ in cameras], "spd": [[] for _ in cameras], "out": [[] for _ in cameras],
             "tables": "tables.hex"}
    frame_width, frame_height = 1920, 1080
    window = window_of({"frame": (frame_width, frame_height), "active": (48, 12)})
    mixed_same = 0
    for camera, setup in enumerate(EVENT_CAMERAS):
        scene = SCENES[setup["scene"]]
        views = {"before": (camera_view(before_regs, camera, defaults), before_tables[camera]),
                 "after": (camera_view(after_regs, camera, defaults), after_tables[camera])}
        for frame in range(frames):
            image_frame = render(scene, frame_width, frame_height, frame=frame, window=window)
            state = "after" if case.get("event") and frame > EVENT_FRAME else "before"
            regs, table_set = views[state]

            # Rows read after the write are gray with camera valid clear, and the two rows before them gray
            # with camera valid set, because their reconstruction window reaches the gray rows
            first = first_gray_row(geometry) if case.get("event") and frame == EVENT_FRAME else geometry["V_ACTIVE"]
            result = run_frame(image_frame.lpd, image_frame.spd, regs, table_set, camera=camera, frame_count=frame,
                               dropped_rows=range(first, geometry["V_ACTIVE"]))
            rows = result.rows()
            rows[first:, -2] &= ~0x4000
            stem = f"cam{camera}_f{frame}"
            (out / f"{stem}_lpd.hex").write_text(hex_rows(image_frame.lpd, 3))
            (out / f"{stem}_spd.hex").write_text(hex_rows(image_frame.spd, 3))
            (out / f"{stem}_out.hex").write_text(hex_rows(rows, 4))
            for kind in ("lpd", "spd", "out"):
                files[kind][camera].append(f"{stem}_{kind}.hex")

            # Require every row of A to differ from B and from either mix of the two
            if case.get("event") and flash == "good" and frame == frames - 1:
                a = result.rows()
                for label, (r, t) in {"B": views["before"], "A registers, B tables": (views["after"][0],
                                      views["before"][1]), "B registers, A tables": (views["before"][0],
                                      views["after"][1])}.items():
                    other = run_frame(image_frame.lpd, image_frame.spd, r, t, camera=camera,
                                      frame_count=frame).rows()
                    same = int(np.sum(np.all(other[:, :48] == a[:, :48], axis=1)))
                    if same:
                        mixed_same += same
                        print(f"control_cases: camera {camera}: {same} rows of {label} equal calibration A")
        print(f"control_cases: {name}: camera {camera} {setup['scene']}, {frames} frames", flush=True)
    if mixed_same:
        raise CaseError(f"{mixed_same} rows would not show a mix of calibrations A and B")
    (out / "tables.hex").write_text("\n".join(table_lines) + "\n")

    # Configuration: the readback list of the flash, or calibration B over SPI
    if case["calibration"] == "flash":
        records = [r for r in calib.parse(good) if r[0] == "register"]
        writes = [[a, v, name_of(a)] for _, a, v in records if REGISTERS[name_of(a, bare=True)].name != "CAM_CTRL"]
        enables = [[a, v, name_of(a)] for _, a, v in records if REGISTERS[name_of(a, bare=True)].name == "CAM_CTRL"]
    elif case["calibration"] == "spi":
        writes, enables = writes_b, enables_b
    else:
        writes = [[REGISTERS[n].offset, v, n] for n, v in geometry.items()]
        enables = []
    description = {
        "name": name,
        "text": case["text"],
        "generator": f"python3 -m model.control_cases --case {name} --out DIR",
        "geometry": {k.lower(): v for k, v in geometry.items()},
        "timing": timing,
        "frames": frames,
        "frame_count_first": 0,
        "clock_ppm": {"sensors": [c["ppm"] for c in cameras]},
        "lane_skew_ps": [c["lane_skew_ps"] for c in cameras],
        "fsync_latency_lines": [1.0] * regmap.CAMERAS,
        "cameras": [c["scene"] for c in cameras],
        "register_writes": writes,
        "enable_writes": enables,
        "events": [],
        "files": files,
    }
    (out / "case.json").write_text(compact_json(description) + "\n")

    # Control file of the harness
    lines = [f"# {case['text']}", f"script {case['script']}", f"video {'no' if name in VIDEO_LESS else 'yes'}",
             f"configure {'flash' if case['calibration'] == 'flash' else 'spi'}"]
    lines += [f"i2c {camera} {device:02x}" for camera, device in enumerate(I2C_DEVICES)]
    if flash:
        boot_passes = 2 if flash == "good" else 1
        final_passes = boot_passes + (boot_passes if case.get("event") else 0)
        flash_path = IMAGE_A if flash == "good" else IMAGE_A_CORRUPT
        lines.append(f"flash {flash_path} {boot_passes} {final_passes}")
        lines.append(f"load {'complete' if flash == 'good' else 'crc_error'}")
    if case.get("event"):
        lines.append(f"event {case['event']} {EVENT_FRAME} {EVENT_ROW} {EVENT_PHASE}")
    if case.get("event") == "control_reset" and flash == "corrupt":
        lines.append("reset_geometry " + " ".join(str(defaults[n]) for n in ("H_TOTAL", "V_TOTAL", "H_ACTIVE",
                                                                             "V_ACTIVE")))
    lines += expect_lines(name, case, good if flash else None, resets, after_regs)
    lines += field_lines()
    (out / "control.txt").write_text("\n".join(lines) + "\n")
    print(f"control_cases: {name}: {frames} frames, wrote {out}")


# Bring-up from power-on as the interface guide gives it: calibration from the flash, sensor set-up over
# I2C, geometry, timing restart, enables, statistics at every STATS_DONE, and a cable drop on camera 2.
# Reading the 74 entries of four cameras takes 308 SPI frames of 9.9 us (3.05 ms), so the frame is
# 900 lines of 4 us (3.6 ms). Its vertical blanking is 40 lines, as at 1080p.
BRINGUP = "bringup"
BRINGUP_CAMERA = 2
BRINGUP_CASE = {
    "text": "Bring-up from power-on written from the interface guide: calibration load from the flash, sensor "
            "set-up over I2C, geometry, timing restart and enables, the statistics of every camera at each "
            "STATS_DONE interrupt, and a cable drop on camera 2 seen by its LOST and RELOCKED interrupts.",
    "generator": f"python3 -m model.control_cases --case {BRINGUP} --out DIR",
    "active": (48, 860), "frame": (1920, 1080), "v_total": 900, "frames": 5,
    "cameras": [dict(camera, window=window) for camera, window in
                zip(EVENT_CAMERAS, (Window(), Window(4, 43, 1, 850), Window(0, 47, 0, 859), Window(10, 30, 200, 599)))],
    "events": [contact(BRINGUP_CAMERA, 1, 400, 0.1, [], "camera 2 cable drops in frame 1 row 400"),
               contact(BRINGUP_CAMERA, 2, 300, 0.1, ALL_PAIRS, "camera 2 cable reconnects in frame 2 row 300")],
}

# The same case with the first geometry of the bring-up case, 12 active rows and 888 lines of vertical
# blanking, across which camera 2 must relock within two frames.
BRINGUP_LONG_BLANKING = "bringup_long_blanking"
BRINGUP_LONG_BLANKING_CASE = dict(
    BRINGUP_CASE,
    text="Bring-up from power-on as in the bring-up case, with 12 active rows in 900 lines, so that camera 2 "
         "relocks after its cable drop across 888 lines of vertical blanking.",
    generator=f"python3 -m model.control_cases --case {BRINGUP_LONG_BLANKING} --out DIR",
    active=(48, 12),
    cameras=[dict(camera, window=window) for camera, window in
             zip(EVENT_CAMERAS, (Window(), Window(4, 43, 1, 10), Window(0, 47, 0, 11), Window(10, 30, 2, 9)))],
    events=[contact(BRINGUP_CAMERA, 1, 4, 0.1, [], "camera 2 cable drops in frame 1 row 4"),
            contact(BRINGUP_CAMERA, 2, 3, 0.1, ALL_PAIRS, "camera 2 cable reconnects in frame 2 row 3")],
)

# The bring-up case at the least TX_CYCLE of 302, with 18 active columns. Its timing restart finds a row
# fetched before it, whose start reads H_ACTIVE 442 tx SCLK periods (2,946.67 ns) after the settings copy
# changed it, the least static time that the top-level H_ACTIVE check allows.
BRINGUP_LEAST_TX_CYCLE = "bringup_least_tx_cycle"
BRINGUP_LEAST_TX_CYCLE_CASE = dict(
    BRINGUP_CASE,
    text="Bring-up from power-on as in the bring-up case, with 18 x 860 active at the least TX_CYCLE of 302, so "
         "that the row start after the timing restart reads H_ACTIVE at its least static time.",
    generator=f"python3 -m model.control_cases --case {BRINGUP_LEAST_TX_CYCLE} --out DIR",
    active=(18, 860),
    cameras=[dict(camera, window=window) for camera, window in
             zip(EVENT_CAMERAS, (Window(), Window(2, 15, 1, 850), Window(0, 17, 0, 859), Window(4, 12, 200, 599)))],
)

BRINGUP_CASES = {BRINGUP: BRINGUP_CASE, BRINGUP_LONG_BLANKING: BRINGUP_LONG_BLANKING_CASE,
                 BRINGUP_LEAST_TX_CYCLE: BRINGUP_LEAST_TX_CYCLE_CASE}

# Relock across the largest vertical blanking that V_TOTAL allows: 6 active rows in 2,047 lines of 4 us.
# Camera 2 reconnects in mid-blanking, so its training ends over 1,000 lines before the next row 0 and
# must wait for it without a restart. The reconnection line also puts a retry every 64 lines from it
# 3.3 lines ahead of row 0 in the next frame and a line later in each frame after, where a restarted
# training cannot end before the last row.
RELOCK_LONG_FRAME = "relock_long_frame"
RELOCK_LONG_FRAME_CASE = {
    "text": "Camera 2 loses every pair in row 2 and reconnects 1,028 lines before the next row 0, in a frame "
            "of 6 active rows and 2,047 lines: gray rows with unchanged timing, live within two frames of "
            "contact, the other cameras stay bit-exact.",
    "generator": f"python3 -m model.control_cases --case {RELOCK_LONG_FRAME} --out DIR",
    "active": (48, 6), "frame": (1920, 1080), "v_total": 2047, "frames": 4, "cameras": EVENT_CAMERAS,
    "events": [contact(2, 0, 2, 0.1, [], "camera 2 cable drops in frame 0 row 2"),
               contact(2, 0, 1019, 0.1, ALL_PAIRS, "camera 2 cable reconnects in frame 0 line 1019 (vertical "
                       "blanking)")],
}

# Event cases with no control script, run by the event testbench
PLAIN_CASES = {RELOCK_LONG_FRAME: RELOCK_LONG_FRAME_CASE}

# Case frames of camera 2 that the drop turns gray, whose statistics the model does not give
BRINGUP_GRAY_FRAMES = (1, 2)

# Sensor set-up of every camera: [command, register, bytes, value], a write with the value or a read that
# must return it
SENSOR_SETUP = [
    ["write", 0x0103, 1, 0x01],
    ["write", 0x0340, 2, 0x0384],
    ["write", 0x0100, 1, 0x01],
    ["read", 0x0340, 2, 0x0384],
    ["read", 0x0100, 1, 0x01],
]

# Camera registers of the bring-up script beyond the common ones
BRINGUP_CAMERA_REGISTERS = ("STATS_INDEX", "STATS_DATA", "DROPPED_ROWS", "CAM_CTRL", "FRAMES")


def bringup_image(case_name, registers):
    """Return the words and header of the bring-up calibration: the camera registers and every tone table."""
    description = {
        "text": "Bring-up calibration: each camera's registers of the case, disabled, and the default tone curve.",
        "registers": [{"address": f"0x{address:03x}", "value": value} for address, value in registers],
        "tables": [{"camera": camera, "name": "TONE", "first": 0, "entries": "default"}
                   for camera in range(regmap.CAMERAS)],
    }
    return calib.generate(f"--case {case_name}", description=description)


def build_bringup(case_name, out):
    bringup = BRINGUP_CASES[case_name]
    build_case(case_name, out, bringup)
    case = json.loads((out / "case.json").read_text())

    # Camera registers come from the flash, the global ones over SPI
    camera_writes = [[a, v] for a, v, _ in case["register_writes"] if a >= regmap.camera_address(0, 0)]
    case["register_writes"] = [w for w in case["register_writes"] if w[0] < regmap.camera_address(0, 0)]
    words, header = bringup_image(case_name, camera_writes)
    image = out / "calibration.hex"
    image.write_text(calib.hex_text(words, header))

    # Statistics go to the script, which reads them at each STATS_DONE, not to the harness's reader
    stats = case["files"].pop("stats")
    (out / "case.json").write_text(compact_json(case) + "\n")

    resets = reset_values()
    lines = [f"# {bringup['text']}", f"script {BRINGUP}", "video yes", "configure spi",
             f"flash {image} 2 2", "load complete"]
    lines += [f"i2c {camera} {device:02x}" for camera, device in enumerate(I2C_DEVICES)]
    lines += [f"sensor {command} {register:04x} {count} {value:04x}" for command, register, count, value in SENSOR_SETUP]
    loaded = calib.calibration(words, dict(resets))[0]
    lines += [f"expect {name_of(a)} {a:03x} {loaded[a] & 0xFFFFFFFF:08x} {field_mask(a):08x}" for a, _ in camera_writes]
    for camera in range(regmap.CAMERAS):
        for frame, name in enumerate(stats[camera]):
            if camera == BRINGUP_CAMERA and frame in BRINGUP_GRAY_FRAMES:
                lines.append(f"stats_gray {camera} {frame}")
            else:
                lines.append(f"stats_expect {camera} {frame} {out / name}")
    lines += [f"cable {e['camera']} {e['frame']} {e['row']} {e['phase']} {'connect' if e['connected'] else 'drop'}"
              for e in bringup["events"]]
    lines += field_lines()
    for camera in range(regmap.CAMERAS):
        for reg in regmap.CAMERA:
            if reg.name in BRINGUP_CAMERA_REGISTERS and reg.name not in SCRIPT_CAMERA:
                address = regmap.camera_address(camera, reg.offset)
                lines += [f"field {reg.name}.{f.name} {camera} {address:03x} {f.lsb} {f.width}" for f in reg.fields]
    (out / "control.txt").write_text("\n".join(lines) + "\n")
    print(f"control_cases: {case_name}: {case['frames']} frames, {len(words)}-word image, wrote {out}")


# A frame other than 1080p set from the interface guide's rules alone: 1,278 pixels, the width of its
# 1,280 x 720 example, cropped to 30 rows in a frame of 75 lines of 2,200 cycles. The timing registers are
# derived here and replace the case writer's own. The case is checked without the retry rule, because its 30
# rows are too few for a relock after a training retry to end within two frames, and it runs no relock.
GEOMETRY = "geometry"
GEOMETRY_FRAME = {"H_ACTIVE": 1278, "V_ACTIVE": 30, "H_TOTAL": 2200, "V_TOTAL": 75}
GEOMETRY_CASE = {
    "text": "A 1,278 x 30 frame in 75 lines of 2,200 cycles with FSYNC_LINE, FSYNC_CYCLE, FSYNC_WIDTH and TX_CYCLE "
            "derived from the interface guide's rules for another geometry: every row bit-exact, the frame-sync "
            "pulse where the guide places it after the timing restart, and every camera live at the first frame "
            "start after its training.",
    "generator": f"python3 -m model.control_cases --case {GEOMETRY} --out DIR",
    "active": (GEOMETRY_FRAME["H_ACTIVE"], GEOMETRY_FRAME["V_ACTIVE"]), "frame": (1920, 1080),
    "v_total": GEOMETRY_FRAME["V_TOTAL"], "h_total": GEOMETRY_FRAME["H_TOTAL"], "frames": 2,
    "cameras": EVENT_CAMERAS,
}
TX_CYCLE_MOST = 1024
FSYNC_WIDTH_CYCLES = 1000

# Relock limits G6 and G7 in lines: the training of 10.1 lines and the read's lead of 1.6 lines, the retry of
# 64 lines, and the restart sequence of 2.4 us, which is 240 / H_TOTAL lines
TRAINING_GAP = 364
RELOCK_LINES = Fraction("11.7")
RETRY_LINES = 64
RESTART_CYCLES = 240


def guide_timing(h_active, v_active, h_total, v_total, retry=True):
    """Return the eight timing registers and the figures of the guide's rules, or raise CaseError."""
    sensor_rows = 4 * (9 + h_active // 3)
    output_row = -(-8 * (11 + h_active // 3) // 3)
    tx_least = 300 + -(-h_active // 9)
    tx_cycle = min(TX_CYCLE_MOST, h_total - output_row - 16)
    drift = 0.00013 * (v_active + 3) * h_total
    fsync_most = min(h_total - 1, math.floor(2 * h_total - sensor_rows - drift - 36))
    fsync_least = max(0, math.ceil(h_active - h_total + drift + 6))
    registers = dict(GEOMETRY_FRAME, H_ACTIVE=h_active, V_ACTIVE=v_active, H_TOTAL=h_total, V_TOTAL=v_total,
                     FSYNC_LINE=v_total - 3, FSYNC_CYCLE=round(0.4 * h_total),
                     FSYNC_WIDTH=min(FSYNC_WIDTH_CYCLES, h_total - 1),
                     TX_CYCLE=tx_cycle)

    # Check every allowed range and the relock limits
    retry_rows = RETRY_LINES + RELOCK_LINES
    rules = [
        (h_active % 6 == 0 and 12 <= h_active <= 1920, "H_ACTIVE a multiple of 6 from 12 to 1,920"),
        (4 <= v_active <= v_total - 4, "V_ACTIVE from 4 to V_TOTAL - 4"),
        (h_total % 2 == 0 and h_total <= 4094, "H_TOTAL even and at most 4,094"),
        (h_total >= max(h_active + 200, sensor_rows + 16, tx_cycle + output_row + 16),
         "H_TOTAL at least H_ACTIVE + 200, S + 16 and TX_CYCLE + R + 16"),
        (v_total <= 2047, "V_TOTAL at most 2,047"),
        (h_total >= sensor_rows + TRAINING_GAP, f"H_TOTAL at least S + {TRAINING_GAP}"),
        ((v_total - RELOCK_LINES) * h_total >= RESTART_CYCLES,
         f"V_TOTAL at least {float(RELOCK_LINES)} + {RESTART_CYCLES} / H_TOTAL"),
        (not retry or (v_active - retry_rows) * h_total >= RESTART_CYCLES,
         f"V_ACTIVE at least {float(retry_rows)} + {RESTART_CYCLES} / H_TOTAL"),
        (fsync_least <= registers["FSYNC_CYCLE"] <= fsync_most, f"FSYNC_CYCLE from {fsync_least} to {fsync_most}"),
        (100 <= registers["FSYNC_WIDTH"] <= h_total - 1, "FSYNC_WIDTH from 100 to H_TOTAL - 1"),
        (tx_least <= tx_cycle, f"TX_CYCLE from {tx_least} to {TX_CYCLE_MOST}"),
    ]
    broken = [text for ok, text in rules if not ok]
    if broken:
        raise CaseError("the geometry breaks the guide's rules: " + "; ".join(broken))
    figures = {"S": sensor_rows, "R": output_row, "delta": round(drift, 1), "fsync_cycle_range": [fsync_least,
               fsync_most], "tx_cycle_range": [tx_least, min(TX_CYCLE_MOST, h_total - output_row - 16)]}
    return registers, figures


# The guide's 1080p30 column and worked examples, which keep every rule, and frames that break one rule each.
# Only the line breaks the TX_CYCLE rule, so its frame also breaks G3 and G6.
GUIDE_EXAMPLES = [
    ((1920, 1080, 2960, 1125), (1122, 1184, 1000, 1024), [0, 2871]),
    ((1278, 720, 4000, 833), (830, 1600, 1000, 1024), [0, 3999]),
    ((1920, 1080, 4000, 1667), (1664, 1600, 1000, 1024), [0, 3999]),
]
GUIDE_BREAKS = [
    ((1280, 80, 2200, 125), True, "H_ACTIVE a multiple of 6"),
    ((1278, 75, 2200, 125), True, "V_ACTIVE at least 75.7"),
    ((1278, 80, 2100, 125), True, "H_TOTAL at least S + 364"),
    ((1278, 80, 2201, 125), True, "H_TOTAL even"),
    ((1278, 4, 2200, 11), False, "V_TOTAL at least 11.7"),
    ((1278, 80, 1620, 125), True, "TX_CYCLE from 442"),
]


def check_rules():
    """Compare the derived registers with the guide's tables and require every broken frame refused."""
    misses = 0
    for frame, expected, fsync_range in GUIDE_EXAMPLES:
        registers, figures = guide_timing(*frame)
        got = tuple(registers[name] for name in ("FSYNC_LINE", "FSYNC_CYCLE", "FSYNC_WIDTH", "TX_CYCLE"))
        ok = got == expected and figures["fsync_cycle_range"] == fsync_range
        misses += not ok
        print(f"control_cases: {'PASS' if ok else 'FAIL'} {frame} gives FSYNC_LINE, FSYNC_CYCLE, FSYNC_WIDTH and "
              f"TX_CYCLE {got} and FSYNC_CYCLE {figures['fsync_cycle_range']}, the guide {expected} and {fsync_range}")
    for frame, retry, rule in GUIDE_BREAKS:
        try:
            guide_timing(*frame, retry=retry)
            refusal = ""
        except CaseError as error:
            refusal = str(error)
        ok = rule in refusal
        misses += not ok
        print(f"control_cases: {'PASS' if ok else 'FAIL'} {frame} refused for {rule}: {refusal or 'accepted'}")
    if misses:
        raise CaseError(f"{misses} of {len(GUIDE_EXAMPLES) + len(GUIDE_BREAKS)} guide rule checks missed")
    print(f"control_cases: PASS the geometry rules give the guide's {len(GUIDE_EXAMPLES)} examples and refuse "
          f"{len(GUIDE_BREAKS)} broken frames")


def build_geometry(out):
    frame = GEOMETRY_FRAME
    registers, figures = guide_timing(frame["H_ACTIVE"], frame["V_ACTIVE"], frame["H_TOTAL"], frame["V_TOTAL"],
                                      retry=False)
    print("control_cases: geometry registers from the guide's rules: " +
          ", ".join(f"{name} {value}" for name, value in registers.items()), flush=True)
    print(f"control_cases: S {figures['S']}, R {figures['R']}, delta {figures['delta']}, FSYNC_CYCLE range "
          f"{figures['fsync_cycle_range']}, TX_CYCLE range {figures['tx_cycle_range']}", flush=True)
    build_case(GEOMETRY, out, dict(GEOMETRY_CASE, tx_cycle=registers["TX_CYCLE"]))

    # Replace the case writer's timing registers by the guide's and check the ring window with them
    case = json.loads((out / "case.json").read_text())
    case["register_writes"] = [[address, registers.get(name, value), name]
                               for address, value, name in case["register_writes"]]
    case["geometry"] = {name.lower(): value for name, value in registers.items()}
    cameras = [{"camera": i, "ppm": ppm, "fsync_latency_lines": latency} for i, (ppm, latency) in
               enumerate(zip(case["clock_ppm"]["sensors"], case["fsync_latency_lines"]))]
    case["timing"] = check_geometry(registers, cameras)
    case["timing"]["guide"] = figures
    (out / "case.json").write_text(compact_json(case) + "\n")
    print(f"control_cases: {GEOMETRY}: {case['frames']} frames, wrote {out}")


# Underruns around a transmitter reset: 1,920 x 4 in 8 lines of 2,612 cycles at the least TX_CYCLE for 1,920
# pixels, 514. Each round runs at TX_CYCLE 320 for two frames and its extra lines, goes back to 514 with a
# timing restart and clears the events, then resets every transmitter. The cameras stay disabled, so every
# output sends gray rows, which underrun as live ones do, and a timing restart is taken. The extra lines move
# the second restart onto row 0 of the third frame, which changes the number of underrun rows from even to odd.
TX_UNDERRUN = "tx_underrun_reset"
TX_UNDERRUN_CASE = {
    "text": "TX_CYCLE 320, below the least for 1,920 pixels, for two frames and 0 to 3 lines so that rows underrun, "
            "then TX_CYCLE 514 with a timing restart and the events cleared, then RESET.TX of every camera: "
            "TX_UNDERRUN stays clear after the restart and after the reset, whatever the number of underrun rows.",
    "generator": f"python3 -m model.control_cases --case {TX_UNDERRUN} --out DIR",
    "active": (1920, 4), "frame": (1920, 1080), "v_total": 8, "h_total": 2612, "tx_cycle": 514, "frames": 1,
    "cameras": EVENT_CAMERAS,
}
TX_CYCLE_SHORT = 320
UNDERRUN_EXTRA_LINES = (0, 1, 2, 3)


def build_underrun(out):
    build_case(TX_UNDERRUN, out, TX_UNDERRUN_CASE)
    case = json.loads((out / "case.json").read_text())
    case["enable_writes"] = []
    (out / "case.json").write_text(compact_json(case) + "\n")

    tx_cycle = REGISTERS["TX_CYCLE"]
    lines = [f"# {TX_UNDERRUN_CASE['text']}", "script tx_underrun", "video no", "configure spi",
             f"tx_cycle {TX_CYCLE_SHORT} {case['geometry']['tx_cycle']}",
             "rounds " + " ".join(str(extra) for extra in UNDERRUN_EXTRA_LINES)]
    lines += field_lines()
    lines += [f"field TX_CYCLE.{f.name} -1 {tx_cycle.offset:03x} {f.lsb} {f.width}" for f in tx_cycle.fields]
    (out / "control.txt").write_text("\n".join(lines) + "\n")
    print(f"control_cases: {TX_UNDERRUN}: {len(UNDERRUN_EXTRA_LINES)} rounds, wrote {out}")


VIDEO_LESS = ("loader_spi_write",)


def name_of(address, bare=False):
    reg, camera = calib.address_index()[address]
    return reg.name if bare or camera < 0 else f"CAM{camera}_{reg.name}"


def expect_lines(name, case, good, resets, after_regs):
    """Return the registers to read once the load has ended, with their values."""
    if good is None:
        return []
    addresses = [a for kind, a, _ in (r[:3] for r in calib.parse(good)) if kind == "register"]
    if case["flash"] == "corrupt":
        values = {a: resets[a] for a in addresses}
    elif case.get("event"):
        values = {a: after_regs[a] for a in addresses}
    else:
        values = dict(calib.calibration(good, dict(resets))[0])
        values = {a: values[a] for a in addresses}
    if name == "loader_spi_write":
        for reg, camera in (("IRQ_ENABLE", -1), ("I2C_TARGET", 1)):
            address = REGISTERS[reg].offset if camera < 0 else regmap.camera_address(camera, REGISTERS[reg].offset)
            values[address] = resets[address]
    return [f"expect {name_of(a)} {a:03x} {v & 0xFFFFFFFF:08x} {field_mask(a):08x}" for a, v in values.items()]


def main():
    parser = argparse.ArgumentParser(description="Write a control-plane case folder, or the calibration images")
    parser.add_argument("--case", choices=sorted(CASES) + sorted(BRINGUP_CASES) + sorted(PLAIN_CASES) + [GEOMETRY,
                                                                                                  TX_UNDERRUN])
    parser.add_argument("--out", type=pathlib.Path, help="case folder to write")
    parser.add_argument("--images", action="store_true", help="write the committed calibration images")
    parser.add_argument("--check-images", action="store_true", help="compare the committed images with a fresh "
                        "generation")
    parser.add_argument("--check-rules", action="store_true", help="check the geometry rules against the interface "
                        "guide's examples and broken frames")
    args = parser.parse_args()
    try:
        if args.images or args.check_images:
            stale = []
            for path, text in image_files().items():
                if args.images:
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(text)
                    print(f"control_cases: wrote {path.relative_to(ROOT)}")
                elif not path.exists() or path.read_text() != text:
                    stale.append(str(path.relative_to(ROOT)))
            if stale:
                raise CaseError(f"{', '.join(stale)} differ from a fresh generation (make calib-images)")
            if args.check_images:
                print("control_cases: PASS the calibration images equal a fresh generation")
            return 0
        if args.check_rules:
            check_rules()
            return 0
        if not args.case or not args.out:
            parser.error("give --case and --out, or --images")
        if args.case == GEOMETRY:
            build_geometry(args.out)
        elif args.case == TX_UNDERRUN:
            build_underrun(args.out)
        elif args.case in BRINGUP_CASES:
            build_bringup(args.case, args.out)
        elif args.case in PLAIN_CASES:
            build_case(args.case, args.out, PLAIN_CASES[args.case])
        else:
            build(args.case, args.out)
    except (CaseError, calib.ImageError, ValueError) as error:
        print(f"control_cases: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
