# Frame pipeline of one camera

from dataclasses import dataclass

import numpy as np

from . import arith, flicker, link, regmap
from .align import AlignSettings, align

REGISTERS = {reg.name: reg for reg in regmap.GLOBAL + regmap.CAMERA}


def field_value(registers, register, name):
    """Return one field of a register, sign-extended where the field is signed."""
    reg = REGISTERS[register]
    spec = next(f for f in reg.fields if f.name == name)
    value = (registers[register] >> spec.lsb) & ((1 << spec.width) - 1)
    if spec.signed and value >> (spec.width - 1):
        value -= 1 << spec.width
    return value


def with_fields(registers, register, **fields):
    """Return a copy of registers with fields of one register replaced."""
    reg = REGISTERS[register]
    value = registers[register]
    for name, field_data in fields.items():
        spec = next(f for f in reg.fields if f.name == name)
        mask = ((1 << spec.width) - 1) << spec.lsb
        value = (value & ~mask) | ((int(field_data) << spec.lsb) & mask)
    out = dict(registers)
    out[register] = value
    return out


def camera_registers(**values):
    """Return the defaults of the global and camera registers with values replaced."""
    out = regmap.defaults()
    for name, value in values.items():
        if name not in out:
            raise KeyError(f"no register {name}")
        out[name] = value
    return out


def per_channel(registers, stem):
    return [field_value(registers, f"{stem}_{c}", "VALUE") for c in "RCB"]


def align_settings(registers):
    return AlignSettings(
        static_defect=bool(field_value(registers, "CAM_CTRL", "STATIC_DEFECT")),
        dynamic_defect=bool(field_value(registers, "CAM_CTRL", "DYNAMIC_DEFECT")),
        spd_offset=field_value(registers, "CAM_CTRL", "SPD_OFFSET"),
        black_lpd=tuple(per_channel(registers, "BLACK_LPD")),
        black_spd=tuple(per_channel(registers, "BLACK_SPD")),
        threshold_lpd=field_value(registers, "DEFECT_THRESHOLD", "LPD"),
        threshold_spd=field_value(registers, "DEFECT_THRESHOLD", "SPD"),
    )


def merge_config(registers):
    return {
        "ratio": per_channel(registers, "RATIO"),
        "lpd_saturation": per_channel(registers, "LPD_SAT"),
        "spd_floor": per_channel(registers, "SPD_FLOOR"),
        "prefer_spd": field_value(registers, "CAM_CTRL", "PREFER_SPD"),
    }


def recon_config(registers):
    return {
        "green": [field_value(registers, f"GREEN_{c}", "VALUE") for c in "CRB"],
        "matrix": [field_value(registers, f"MATRIX_{r}{c}", "VALUE") for r in range(3) for c in range(3)],
    }


# H_TOTAL bounds of a clear at the apply point: the next frame counts from the upper one and adds
# nothing below the lower one
CLEAR_COUNTED_H_TOTAL = 1200
CLEAR_DROPPED_H_TOTAL = 900


@dataclass(frozen=True)
class FlickerSettings:
    enable: bool
    margin: int
    count: int


def flicker_settings(registers):
    return FlickerSettings(bool(field_value(registers, "FLICKER_CTRL", "ENABLE")),
                           field_value(registers, "FLICKER_CTRL", "MARGIN"),
                           field_value(registers, "FLICKER_CTRL", "COUNT"))


def apply_clear(registers):
    """Return the outcome of a clear requested at the apply point before a frame: counted or dropped."""
    h_total = field_value(registers, "H_TOTAL", "VALUE")
    if h_total >= CLEAR_COUNTED_H_TOTAL:
        return "counted"
    if h_total < CLEAR_DROPPED_H_TOTAL:
        return "dropped"
    raise ValueError(f"H_TOTAL {h_total} leaves the frame after a clear at the apply point unspecified "
                     f"({CLEAR_DROPPED_H_TOTAL} to {CLEAR_COUNTED_H_TOTAL - 1})")


class FlickerDetector:
    """Tile map of one camera across frames, with the ENABLE applied to the frame before."""

    def __init__(self):
        self.tiles = flicker.TileMap()
        self.enabled = False

    def frame(self, settings, clear, registers):
        """Take one frame's settings and clear, and return whether the frame counts."""
        if clear not in (None, "counted", "dropped"):
            raise ValueError(f"clear {clear!r} is not None, 'counted' or 'dropped'")
        rising = settings.enable and not self.enabled
        self.enabled = settings.enable
        if rising and clear != "dropped":
            clear = apply_clear(registers)
        if clear:
            self.tiles.clear()
        return settings.enable and clear != "dropped"


@dataclass
class FrameResult:
    words: np.ndarray
    header: np.ndarray
    status: np.ndarray
    crc: np.ndarray
    gray: np.ndarray
    missing: np.ndarray
    plane: np.ndarray
    select: np.ndarray
    aligned: tuple
    active_tiles: int = 0

    def rows(self):
        """Return each row as its pixel words followed by header, status and CRC."""
        return np.concatenate([self.words, self.header[:, None], self.status[:, None], self.crc[:, None]], axis=1)

    def lane_words(self, row):
        return link.output_row_words(self.words[row], int(self.header[row]), int(self.status[row]),
                                     int(self.crc[row]))


def window_gray(gray, reach=2):
    """Return the rows whose reconstruction window, clipped to the frame, holds a gray row."""
    gray = np.asarray(gray, dtype=bool)
    out = gray.copy()
    for shift in range(1, reach + 1):
        out[shift:] |= gray[:-shift]
        out[:-shift] |= gray[shift:]
    return out


def run_frame(lpd, spd, registers, tables, camera=0, frame_count=0, dropped_rows=(), live=True,
              detector=None, clear=None):
    """Return the expected output of one frame from one camera's raw codes.

    A dropped row leaves the ring as a row of zeros, and every row within two
    rows of it is sent gray, because its reconstruction window reads those zeros.
    detector carries the camera's LED-flicker tile map from frame to frame. clear
    is a clear before this frame other than the one a rising ENABLE brings:
    "counted" when it ended before the frame's sof, "dropped" when the frame adds
    nothing to the tile words.
    """
    lpd = np.asarray(lpd, dtype=np.int64)
    spd = np.asarray(spd, dtype=np.int64)
    height, width = lpd.shape
    rows = np.arange(height)
    valid = bool(field_value(registers, "CAM_CTRL", "ENABLE")) and live

    # mark the rows the ring could not send
    missing = np.zeros(height, dtype=bool)
    missing[list(dropped_rows)] = True
    if not valid:
        missing[:] = True

    # align, then zero the missing rows
    aligned = align(lpd, spd, rows, align_settings(registers), tables["defect"])
    aligned = tuple(np.where(missing[:, None], 0, a) for a in aligned)

    # merge, with the tile map of earlier frames
    settings = flicker_settings(registers)
    mode, counts = None, False
    if detector is not None:
        counts = detector.frame(settings, clear, registers)
        if settings.enable:
            mode = {"active": detector.tiles.active_sites(height, width), "margin": settings.margin}
    elif settings.enable or clear:
        raise ValueError("the LED-flicker mode needs a detector that keeps the tile map across frames")
    detail = {}
    plane, select = arith.merge(*aligned, rows, merge_config(registers), tables, detail=detail, flicker=mode)

    # count and walk the tiles
    active_tiles = 0
    if counts:
        dark = flicker.dark_sites(detail, settings.margin)
        active_tiles = detector.tiles.update(dark, missing, settings.count)

    red, green, blue, exponent = arith.reconstruct(plane, recon_config(registers))

    # tone and YUV, gray over the reach of every missing row
    gray = window_gray(missing)
    curve = tables["tone"]
    tones = [arith.tone(c, exponent, curve) for c in (red, green, blue)]
    words = arith.to_yuv422(*tones, gray_rows=gray)

    header = np.array([link.output_header(r, camera, r == 0) for r in rows], dtype=np.int64)
    status = np.array([link.output_status(valid, g, frame_count) for g in gray], dtype=np.int64)
    crc = np.array([link.crc16(w) for w in words], dtype=np.int64)
    return FrameResult(words, header, status, crc, gray, missing, plane, select, aligned, active_tiles)
