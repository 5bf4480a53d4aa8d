# Register map

from dataclasses import dataclass, field

CAMERAS = 4
CAMERA_STRIDE = 0x100
CAMERA_BASE = 0x100


@dataclass
class Field:
    name: str
    lsb: int
    width: int
    reset: int = 0
    signed: bool = False


@dataclass
class Register:
    name: str
    offset: int
    access: str
    applied: str
    fields: list = field(default_factory=list)
    text: str = ""


def _reg(name, offset, access, applied, fields, text):
    return Register(name, offset, access, applied,
                    [Field(*f) if isinstance(f, tuple) else f for f in fields], text)


# Global registers
GLOBAL = [
    _reg("ID", 0x000, "RO", "-", [("ID", 0, 32, 0x50495350)], "Image identifier, ASCII PISP"),
    _reg("VERSION", 0x001, "RO", "-", [("MINOR", 0, 16, 1), ("MAJOR", 16, 16, 2)], "Register map version"),
    _reg("STATUS", 0x002, "RO", "-",
         [("LOADER_BUSY", 0, 1), ("CRC_ERROR", 1, 1), ("PLL_LOCKED", 2, 1), ("TABLES_DIRTY", 3, 1),
          ("RX_LOCKED", 4, 4), ("CAMERA_LOST", 8, 4), ("CAMERA_LIVE", 12, 4), ("LOADED", 16, 1)],
         "Image status, sampled in the control domain. LOADED: the last calibration load completed both passes"),
    _reg("RESET", 0x003, "WO", "immediate",
         [("RX", 0, 4), ("PIPELINE", 4, 4), ("TX", 8, 4), ("CONTROL", 16, 1)],
         "Write 1 to pulse the reset of one domain of one camera"),
    _reg("IRQ_STATUS", 0x004, "W1C", "immediate",
         [("WRITE_REFUSED", 0, 1), ("CRC_ERROR", 1, 1), ("LOAD_DONE", 2, 1), ("LOST", 4, 4), ("RELOCKED", 8, 4),
          ("ROW_DROPPED", 12, 4), ("TX_UNDERRUN", 16, 4), ("I2C_DONE", 20, 4), ("STATS_DONE", 24, 4)],
         "Sticky events, write 1 to clear"),
    _reg("IRQ_ENABLE", 0x005, "RW", "immediate", [("ENABLE", 0, 28, 0)], "irq_n is asserted while IRQ_STATUS & IRQ_ENABLE is nonzero"),
    _reg("SETTINGS_HOLD", 0x006, "RW", "immediate", [("HOLD", 0, 1, 0)],
         "While set, frame starts keep the applied settings, so that a group of writes takes effect together"),
    _reg("COMMAND", 0x007, "WO", "immediate", [("RELOAD", 0, 1), ("RESTART_TIMING", 1, 1)],
         "RELOAD starts a calibration load. RESTART_TIMING restarts the master timing at its apply point, "
         "refused while any camera's applied ENABLE is set"),
    _reg("H_ACTIVE", 0x010, "RW", "frame", [("VALUE", 0, 11, 1920)], "Active pixels per row"),
    _reg("V_ACTIVE", 0x011, "RW", "frame", [("VALUE", 0, 11, 1080)], "Active rows per frame"),
    _reg("H_TOTAL", 0x012, "RW", "frame", [("VALUE", 0, 12, 2960)], "Core cycles per master line"),
    _reg("V_TOTAL", 0x013, "RW", "frame", [("VALUE", 0, 11, 1125)], "Lines per master frame"),
    _reg("FSYNC_LINE", 0x014, "RW", "frame", [("VALUE", 0, 11, 1122)], "Master line of the frame-sync leading edge"),
    _reg("FSYNC_CYCLE", 0x015, "RW", "frame", [("VALUE", 0, 12, 1184)], "Cycle of the frame-sync leading edge"),
    _reg("FSYNC_WIDTH", 0x016, "RW", "frame", [("VALUE", 0, 12, 1000)], "Frame-sync pulse width in core cycles"),
    _reg("TX_CYCLE", 0x017, "RW", "frame", [("VALUE", 0, 12, 1024)], "Cycle of the transmit line strobe"),
    _reg("WATCHDOG", 0x018, "RW", "frame", [("ROWS", 0, 4, 2)], "Missing rows in the active window that declare a camera lost (0 turns the row watchdog off)"),
]

# Per-camera registers, offsets from CAMERA_BASE + CAMERA_STRIDE * camera
CAMERA = [
    _reg("CAM_CTRL", 0x00, "RW", "frame",
         [("ENABLE", 0, 1, 0), ("PREFER_SPD", 1, 1, 0), ("STATIC_DEFECT", 2, 1, 1), ("DYNAMIC_DEFECT", 3, 1, 1),
          Field("SPD_OFFSET", 4, 4, 0, True), ("SENSOR_RESET", 8, 1, 0)],
         "Camera enable and pipeline options"),
    _reg("CAM_STATUS", 0x01, "RO", "-",
         [("RX_LOCKED", 0, 1), ("LOST", 1, 1), ("LIVE", 2, 1), ("CLOCK_PRESENT", 3, 1), ("RX_STATE", 4, 4),
          ("ENABLED", 8, 1)],
         "Camera status, ENABLED is the applied ENABLE that guards the table window"),
    _reg("DROPPED_ROWS", 0x02, "RC", "-", [("COUNT", 0, 32)], "Active rows missing at their read point since the last read"),
    _reg("FRAMES", 0x03, "RO", "-", [("COUNT", 0, 32)], "Output frames sent"),
    _reg("BLACK_LPD_R", 0x04, "RW", "frame", [("VALUE", 0, 12, 64)], "LPD black level, red sites"),
    _reg("BLACK_LPD_C", 0x05, "RW", "frame", [("VALUE", 0, 12, 64)], "LPD black level, clear sites"),
    _reg("BLACK_LPD_B", 0x06, "RW", "frame", [("VALUE", 0, 12, 64)], "LPD black level, blue sites"),
    _reg("BLACK_SPD_R", 0x07, "RW", "frame", [("VALUE", 0, 12, 64)], "SPD black level, red sites"),
    _reg("BLACK_SPD_C", 0x08, "RW", "frame", [("VALUE", 0, 12, 64)], "SPD black level, clear sites"),
    _reg("BLACK_SPD_B", 0x09, "RW", "frame", [("VALUE", 0, 12, 64)], "SPD black level, blue sites"),
    _reg("RATIO_R", 0x0A, "RW", "frame", [("VALUE", 0, 16, 64 * 256)], "SPD sensitivity ratio, red, UQ8.8"),
    _reg("RATIO_C", 0x0B, "RW", "frame", [("VALUE", 0, 16, 64 * 256)], "SPD sensitivity ratio, clear, UQ8.8"),
    _reg("RATIO_B", 0x0C, "RW", "frame", [("VALUE", 0, 16, 64 * 256)], "SPD sensitivity ratio, blue, UQ8.8"),
    _reg("LPD_SAT_R", 0x0D, "RW", "frame", [("VALUE", 0, 12, 4000)], "LPD saturation code, red"),
    _reg("LPD_SAT_C", 0x0E, "RW", "frame", [("VALUE", 0, 12, 4000)], "LPD saturation code, clear"),
    _reg("LPD_SAT_B", 0x0F, "RW", "frame", [("VALUE", 0, 12, 4000)], "LPD saturation code, blue"),
    _reg("SPD_FLOOR_R", 0x10, "RW", "frame", [("VALUE", 0, 12, 72)], "SPD noise-floor code, red"),
    _reg("SPD_FLOOR_C", 0x11, "RW", "frame", [("VALUE", 0, 12, 72)], "SPD noise-floor code, clear"),
    _reg("SPD_FLOOR_B", 0x12, "RW", "frame", [("VALUE", 0, 12, 72)], "SPD noise-floor code, blue"),
    _reg("DEFECT_THRESHOLD", 0x13, "RW", "frame", [("LPD", 0, 12, 400), ("SPD", 16, 12, 400)], "Dynamic defect thresholds"),
    _reg("GREEN_C", 0x14, "RW", "frame", [Field("VALUE", 0, 18, 16384, True)], "Green from clear, S3.14"),
    _reg("GREEN_R", 0x15, "RW", "frame", [Field("VALUE", 0, 18, (1 << 18) - 16384, True)], "Green from red, S3.14"),
    _reg("GREEN_B", 0x16, "RW", "frame", [Field("VALUE", 0, 18, (1 << 18) - 16384, True)], "Green from blue, S3.14"),
] + [
    _reg(f"MATRIX_{r}{c}", 0x17 + 3 * r + c, "RW", "frame",
         [Field("VALUE", 0, 18, 16384 if r == c else 0, True)], f"Colour matrix row {r} column {c}, S3.14")
    for r in range(3) for c in range(3)
] + [
    _reg("TABLE_ADDR", 0x20, "RW", "immediate", [("INDEX", 0, 12, 0), ("TABLE", 16, 4, 0)], "Table window address"),
    _reg("TABLE_DATA", 0x21, "WO", "immediate", [("DATA", 0, 32, 0)],
         "Write one table entry at TABLE_ADDR and advance INDEX; refused while the camera is live"),
    _reg("TABLE_DATA_HIGH", 0x22, "RW", "immediate", [("DATA", 0, 4, 0)], "Bits 35:32 of the next table entry"),
    _reg("I2C_TARGET", 0x24, "RW", "immediate",
         [("REGISTER", 0, 16, 0), ("DEVICE", 16, 7, 0), ("WIDE", 24, 1, 0)],
         "Sensor register address, 7-bit device address and data width (WIDE: two bytes) of the next command"),
    _reg("I2C_COMMAND", 0x25, "WO", "immediate", [("DATA", 0, 16, 0), ("READ", 31, 1, 0)],
         "Start one sensor register access; refused while I2C_STATUS.BUSY is set"),
    _reg("I2C_STATUS", 0x26, "RO", "-", [("BUSY", 0, 1), ("NACK", 1, 1), ("TIMEOUT", 2, 1), ("READ_DATA", 16, 16)],
         "Sensor access state and the data of the last read. TIMEOUT: SCL was held low for more than 1 ms"),
    _reg("STATS_INDEX", 0x28, "RW", "immediate", [("INDEX", 0, 8, 0)], "Statistics window index"),
    _reg("STATS_DATA", 0x29, "RO", "-", [("DATA", 0, 32)],
         "Statistics entry at STATS_INDEX; a complete read advances STATS_INDEX"),
    _reg("STATS_WINDOW_X", 0x2A, "RW", "frame", [("START", 0, 11, 0), ("END", 16, 11, 1919)],
         "Statistics window, columns START to END inclusive"),
    _reg("STATS_WINDOW_Y", 0x2B, "RW", "frame", [("START", 0, 11, 0), ("END", 16, 11, 1079)],
         "Statistics window, rows START to END inclusive"),
    _reg("FLICKER_CTRL", 0x2C, "RW", "frame", [("ENABLE", 0, 1, 0), ("MARGIN", 8, 8, 16), ("COUNT", 16, 9, 8)],
         "LED-flicker mode. MARGIN: least whole motion index of a dark or flicker site. COUNT: dark sites "
         "that set a tile's frame bit"),
    _reg("FLICKER_STATUS", 0x2D, "RO", "-", [("ACTIVE_TILES", 0, 11)],
         "Tiles active after the walks of the last complete frame"),
]

# Tables reached through TABLE_ADDR and TABLE_DATA
TABLES = [
    # id, name, entries, width
    (0, "DEFECT", 512, 36),
    (1, "LPD_WEIGHT", 4096, 9),
    (2, "SPD_WEIGHT", 4096, 9),
    (3, "NOISE", 256, 36),
    (4, "MOTION", 257, 9),
    (5, "TONE", 353, 12),
]


def camera_address(camera, offset):
    return CAMERA_BASE + CAMERA_STRIDE * camera + offset


def defaults():
    """Return {register name: reset value} for the global and camera-0 registers."""
    out = {}
    for reg in GLOBAL + CAMERA:
        value = 0
        for f in reg.fields:
            value |= (f.reset & ((1 << f.width) - 1)) << f.lsb
        out[reg.name] = value
    return out
