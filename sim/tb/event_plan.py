"""Harness event file from the timed events of a case."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import regmap  # noqa: E402

KINDS = ("spi_write", "spi_read", "cable", "retry", "relock", "control_reset", "device_reset", "first_cycle",
         "row_loss")
PAIRS = {"lane0": 1, "lane1": 2, "lane2": 4, "clock": 8}
SPI_FRAME_BITS = 48


class EventError(Exception):
    pass


def pair_mask(names):
    mask = 0
    for name in names:
        if name not in PAIRS:
            raise EventError(f"unknown pair '{name}'")
        mask |= PAIRS[name]
    return mask


def event_lines(case, spi_khz):
    geometry = case["geometry"]
    line_ns = geometry["h_total"] * 10.0
    lines = []
    for event in case.get("events", []):
        kind = event.get("type")
        if kind not in KINDS:
            continue
        camera, frame, row = int(event["camera"]), int(event["frame"]), int(event["row"])
        phase = float(event.get("phase", 0.0))
        if not 0 <= camera < regmap.CAMERAS or frame >= case["frames"] or frame < 0:
            raise EventError(f"event outside the case: {event}")
        text = event.get("text", kind)
        if kind == "spi_write":
            # Start the frame early by its own length, so that the write lands at the given phase
            phase -= SPI_FRAME_BITS * 1e6 / spi_khz / line_ns
            gray = sum(1 << int(c) for c in event.get("gray", []))
            pause = sum(1 << int(c) for c in event.get("pause", []))
            lines.append(f"at {camera} {frame} {row} {phase:.4f} spi_write {int(event['address']):03x} "
                         f"{int(event['data']):08x} {gray:x} {pause:x} {int(event.get('relock_lines', 0))} {text}")
        elif kind == "spi_read":
            lines.append(f"at {camera} {frame} {row} {phase:.4f} spi_read {int(event['address']):03x} "
                         f"{int(event['expect']):08x} {int(event['mask']):08x} {text}")
        elif kind in ("retry", "relock"):
            lines.append(f"at {camera} {frame} {row} {phase:.4f} {kind} {text}")
        elif kind == "first_cycle":
            lines.append(f"at {camera} {frame} {row} {phase:.4f} first_cycle {event['port']} {text}")
        elif kind == "control_reset":
            # Time the write as above, and let the harness set up the image again afterwards
            phase -= SPI_FRAME_BITS * 1e6 / spi_khz / line_ns
            lines.append(f"at {camera} {frame} {row} {phase:.4f} control_reset {int(event['address']):03x} "
                         f"{int(event['data']):08x} {int(event.get('relock_lines', 0))} {text}")
        elif kind == "row_loss":
            lines.append(f"at {camera} {frame} {row} {phase:.4f} row_loss {int(event['loss_row'])} "
                         f"{int(event.get('relock_lines', 0))} {text}")
        elif kind == "device_reset":
            lines.append(f"at {camera} {frame} {row} {phase:.4f} device_reset {int(event['length_ns'])} "
                         f"{int(event.get('relock_lines', 0))} {text}")
        else:
            connected = pair_mask(event["connected"])
            lines.append(f"at {camera} {frame} {row} {phase:.4f} cable {connected:x} "
                         f"{int(event.get('relock_lines', 0))} {text}")
    return lines


def write_events(case, path, spi_khz):
    lines = event_lines(case, spi_khz)
    if not lines:
        raise EventError("the case has no timed event")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)
