#!/usr/bin/env python3
"""Write camera_stats stimulus and its expected windows, and check a capture.

generate FOLDER writes stimulus.txt, one line per core cycle in hexadecimal tokens:

  reset x_start x_end y_start y_end plane_flags plane luma_flags luma

  plane_flags {lpd_alone, spd_alone, gray, eof, sof, sol, valid}
  luma_flags  {gray, eof, sof, sol, valid}

and expected.json, the published frames in order with their 256 entries. The
expected entries are computed here from the statistics definition, not from
the RTL.

check FOLDER reads the testbench's capture.txt:

  R time            a reset reached the unit (ps)
  D time cycle      the unit swapped its buffers
  W time address data   a word read, time of the edge that took the address
"""

import argparse
import json
import pathlib
import sys

import numpy as np

ENTRIES = 256
RESET_CYCLES = 16

# Core cycles from the last luma pixel at the inputs to the swap
SWAP_DELAY = 82

# Cycles from the last luma pixel to the first plane pixel of the next frame
TIGHTEST_FOLLOW = 15

# A read that takes its address within this time after a swap or reset may see
# either buffer; one that takes it later must see the new one (ps)
EARLY_READ = 20_000
LATE_READ = 60_000


def entries(frame):
    """Return the 256 statistics entries of one frame."""
    plane = frame["plane"]
    luma = frame["luma"]
    height, width = plane.shape
    x_start, x_end, y_start, y_end = frame["window"]
    out = np.zeros(ENTRIES, dtype=np.int64)
    out[0] = frame["number"]

    rows = np.arange(height)
    columns = np.arange(width)
    row_in = (rows >= y_start) & (rows <= y_end)
    column_in = (columns >= x_start) & (columns <= x_end)
    sent_gray = frame["luma_gray"]
    shown = (row_in & ~sent_gray)[:, None] & column_in[None, :]
    counted = (row_in & ~frame["gray"])[:, None] & column_in[None, :]

    out[1:65] = np.bincount((luma >> 2)[shown], minlength=64)
    out[65] = int((frame["spd_alone"] & counted).sum())
    out[66] = int((frame["lpd_alone"] & counted).sum())
    odd_row = (rows % 2 == 1)[:, None]
    odd_column = (columns % 2 == 1)[None, :]
    sites = {"red": ~odd_row & ~odd_column, "clear": odd_row ^ odd_column, "blue": odd_row & odd_column}
    for index, name in enumerate(("red", "clear", "blue")):
        total = int(plane[counted & sites[name]].sum())
        out[67 + 2 * index] = total & 0xFFFFFFFF
        out[68 + 2 * index] = total >> 32
    out[73] = int((row_in & sent_gray).sum())
    return out


def luma_row(rng, width):
    """Return one row of Y with runs and repeats that stress the bin update."""
    kind = rng.integers(0, 6)
    if kind == 0:
        return rng.integers(0, 256, width)
    if kind == 1:
        return np.repeat(rng.integers(0, 256, width), rng.integers(1, 6, width))[:width]
    if kind == 2:
        period = int(rng.integers(2, 6))
        values = rng.integers(0, 256, period)
        return values[np.arange(width) % period]
    if kind == 3:
        # same bin, different Y
        return (rng.integers(0, 64) << 2) | rng.integers(0, 4, width)
    if kind == 4:
        return np.full(width, rng.choice([0, 3, 128, 252, 255]))
    return np.arange(width) * 255 // max(width - 1, 1)


def make_frame(rng, width, height, window, gray_share=0.15, bright=False, reach=0):
    """Return one frame. The tone output is gray within reach rows of a row gray at the merge."""
    plane = rng.integers(0, 1 << 24, (height, width))
    if bright:
        plane[:] = (1 << 24) - 1
    select = rng.integers(0, 4, (height, width))
    gray = rng.random(height) < gray_share
    luma_gray = gray.copy()
    for shift in range(1, reach + 1):
        luma_gray[shift:] |= gray[:-shift]
        luma_gray[:-shift] |= gray[shift:]
    luma = np.array([luma_row(rng, width) for _ in range(height)])
    return {"plane": plane, "spd_alone": select == 1, "lpd_alone": select == 2, "gray": gray,
            "luma_gray": luma_gray, "luma": luma, "window": window, "width": width, "height": height}


def windows(rng, width, height):
    """Return windows that cover the usual and the corner cases of one geometry."""
    def span(size):
        start = int(rng.integers(0, size))
        return start, int(rng.integers(start, size))
    return [
        (0, 1919, 0, 1079),
        (0, width - 1, 0, height - 1),
        span(width) + span(height),
        span(width) + span(height),
        (1, width - 2, 1, height - 2),
        (width - 1, width - 1, height - 1, height - 1),
        (3, 2, 0, height - 1),
        (0, width - 1, 2, 1),
        (width, 2047, 0, 2047),
        (5, 5, 0, 2047),
        (0, 0, 0, 0),
    ]


class Stimulus:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.published = []
        self.shapes = set()
        self.number = 0
        self.window = (0, 1919, 0, 1079)

    def idle(self, cycles, reset=False):
        for _ in range(cycles):
            self.cycle(reset=reset)

    def cycle(self, reset=False, plane=None, luma=None):
        x_start, x_end, y_start, y_end = self.window
        plane_flags, plane_value = plane if plane else (0, 0)
        luma_flags, luma_value = luma if luma else (0, 0)
        self.lines.append(f"{int(reset):x} {x_start:x} {x_end:x} {y_start:x} {y_end:x} "
                          f"{plane_flags:x} {plane_value:x} {luma_flags:x} {luma_value:x}")

    def reset(self, cycles=RESET_CYCLES):
        self.idle(cycles, reset=True)
        self.number = 0

    def frame(self, frame, line_cycles, luma_offset, blank_lines=1, reset_at=None, tail=None):
        """Send one frame; reset_at (a cycle of the frame) cuts it with a reset, and tail
        ends it that many cycles after its last luma pixel."""
        width, height = frame["width"], frame["height"]
        self.window = frame["window"]
        self.shapes.add((width, height, frame["window"]))
        start = len(self.lines)
        eof_cycle = None
        total = (height + 2 + blank_lines) * line_cycles
        if tail is not None:
            total = (height + 1) * line_cycles + luma_offset + width - 1 + tail
        for offset in range(total):
            if reset_at is not None and offset == reset_at:
                self.reset()
                self.idle(total - offset - RESET_CYCLES if total - offset > RESET_CYCLES else 0)
                return
            line, position = divmod(offset, line_cycles)
            plane = luma = None
            if line < height + 2 and position < width:
                row, x = line, position
                if row < height:
                    flags = (1 | int(x == 0) << 1 | int(row == 0 and x == 0) << 2
                             | int(row == height - 1 and x == width - 1) << 3 | int(frame["gray"][row]) << 4
                             | int(frame["spd_alone"][row, x]) << 5 | int(frame["lpd_alone"][row, x]) << 6)
                    plane = (flags, int(frame["plane"][row, x]))
                else:
                    # flush rows after eof, which must not count
                    plane = (1 | int(x == 0) << 1 | int(self.rng.integers(0, 4)) << 5,
                             int(self.rng.integers(0, 1 << 24)))
            luma_position = position - luma_offset
            if 2 <= line < height + 2 and 0 <= luma_position < width:
                row, x = line - 2, luma_position
                last = row == height - 1 and x == width - 1
                flags = (1 | int(x == 0) << 1 | int(row == 0 and x == 0) << 2 | int(last) << 3
                         | int(frame["luma_gray"][row]) << 4)
                luma = (flags, int(frame["luma"][row, x]))
                if last:
                    eof_cycle = start + offset + 1
            self.cycle(plane=plane, luma=luma)
        self.number += 1
        frame["number"] = self.number
        self.published.append({"eof_cycle": eof_cycle, "entries": [int(v) for v in entries(frame)]})


def generate(folder):
    stimulus = Stimulus(20261220)
    rng = stimulus.rng
    stimulus.reset()
    stimulus.idle(200)
    frames = 0

    # every window on a few geometries
    for width, height in ((12, 4), (24, 9), (36, 13), (60, 7)):
        for window in windows(rng, width, height):
            frame = make_frame(rng, width, height, window)
            stimulus.frame(frame, line_cycles=width + int(rng.integers(12, 40)),
                           luma_offset=int(rng.integers(0, 10)))
            frames += 1

    # gray frames, a bright frame that carries into the high words, a wide frame
    stimulus.frame(make_frame(rng, 24, 8, (0, 23, 0, 7), gray_share=1.0), 50, 3)
    stimulus.frame(make_frame(rng, 24, 8, (0, 23, 2, 5), gray_share=1.0), 50, 3)
    stimulus.frame(make_frame(rng, 60, 16, (0, 59, 0, 15), gray_share=0.0, bright=True), 90, 5)
    stimulus.frame(make_frame(rng, 240, 6, (7, 200, 1, 4)), 260, 17)
    frames += 4

    # a pipeline reset at the apply point, between frames
    stimulus.reset()
    stimulus.idle(40)
    for _ in range(3):
        stimulus.frame(make_frame(rng, 30, 6, (2, 27, 1, 4)), 60, 4)
    frames += 3

    # a reset in mid-frame, with half-counted bins left behind
    stimulus.frame(make_frame(rng, 30, 6, (0, 29, 0, 5)), 60, 4, reset_at=250)
    stimulus.frame(make_frame(rng, 30, 6, (0, 29, 0, 5)), 60, 4)
    frames += 2

    # a reset during the swap, which must cancel it
    frame = make_frame(rng, 24, 5, (0, 23, 0, 4))
    eof_offset = (5 + 1) * 44 + 2 + 23
    stimulus.frame(frame, 44, 2, blank_lines=2, reset_at=eof_offset + 30)
    stimulus.frame(make_frame(rng, 24, 5, (0, 23, 0, 4)), 44, 2)
    frames += 2

    # the next frame's first plane pixel as soon as the figures allow
    stimulus.frame(make_frame(rng, 24, 5, (0, 23, 0, 4)), 40, 3, tail=TIGHTEST_FOLLOW)
    stimulus.frame(make_frame(rng, 24, 5, (0, 23, 0, 4)), 40, 3, tail=TIGHTEST_FOLLOW)
    stimulus.frame(make_frame(rng, 24, 5, (0, 23, 0, 4)), 40, 3)
    frames += 3

    # back-to-back frames with one blank line and random windows
    for _ in range(6):
        width = 6 * int(rng.integers(2, 9))
        height = int(rng.integers(4, 12))
        window = windows(rng, width, height)[int(rng.integers(0, 11))]
        stimulus.frame(make_frame(rng, width, height, window), width + 10, 0)
        frames += 1

    # rows sent gray next to a missing row, which the plane figures still count
    for _ in range(4):
        stimulus.frame(make_frame(rng, 20, 14, (1, 18, 2, 11), gray_share=0.1, reach=2), 40, 3)
        frames += 1
    stimulus.idle(400)

    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stimulus.txt").write_text("\n".join(stimulus.lines) + "\n")
    (folder / "expected.json").write_text(json.dumps({"published": stimulus.published}))
    geometries = len({shape[:2] for shape in stimulus.shapes})
    print(f"vectors: {frames} frames on {geometries} geometries and {len(stimulus.shapes)} geometry and window pairs, "
          f"{len(stimulus.published)} published, {len(stimulus.lines)} cycles")


def check(folder):
    folder = pathlib.Path(folder)
    published = json.loads((folder / "expected.json").read_text())["published"]
    resets, swaps, words, collisions = [], [], [], []
    for number, line in enumerate((folder / "capture.txt").read_text().splitlines(), 1):
        token = line.split()
        if token and token[0] == "R" and len(token) == 2:
            resets.append(int(token[1]))
        elif token and token[0] == "D" and len(token) == 3:
            swaps.append((int(token[1]), int(token[2])))
        elif token and token[0] == "W" and len(token) == 4:
            words.append((int(token[1]), int(token[2], 16), int(token[3], 16)))
        elif token and token[0] == "C" and len(token) == 4:
            collisions.append([int(value) for value in token[1:]])
        elif token == ["C", "netlist"]:
            collisions.append(None)
        else:
            print(f"check: capture line {number} not understood: {line!r}")
            return 1

    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            if failed <= 20:
                print(f"check: FAIL {text}")

    # buffer quarters: none read within one control period of a write to it
    if collisions == [None]:
        print("check: buffer collisions not checked, the netlist has no buffer signals to probe")
    else:
        writes, reads, misses = collisions[0] if len(collisions) == 1 else (0, 0, -1)
        result(writes > 0 and reads > 0 and misses == 0,
               f"no buffer quarter read while written: {writes} writes, {reads} reads, {misses} collisions")
        print(f"check: {writes} buffer writes and {reads} reads, {misses} of them within 20 ns of each other "
              f"in one quarter")


    result(len(swaps) == len(published), f"{len(swaps)} swaps for {len(published)} published frames")
    for index, ((_, cycle), frame) in enumerate(zip(swaps, published)):
        result(cycle - frame["eof_cycle"] == SWAP_DELAY,
               f"swap {index} {cycle - frame['eof_cycle']} cycles after the last pixel, want {SWAP_DELAY}")

    # state of the window after each event
    zero = [0] * ENTRIES
    events = sorted([(time, zero) for time in resets]
                    + [(time, frame["entries"]) for (time, _), frame in zip(swaps, published)])
    if not words:
        result(False, "no word was read")
    previous = zero
    current = zero
    position = 0
    early = late = 0
    for time, address, data in words:
        while position < len(events) and events[position][0] < time:
            previous, current = current, events[position][1]
            position += 1
        since = time - events[position - 1][0] if position else None
        if since is not None and since < LATE_READ:
            allowed = {previous[address], current[address]} if since > EARLY_READ else {previous[address]}
            early += 1
        else:
            allowed = {current[address]}
            late += 1
        result(data in allowed, f"entry {address} read at {time / 1000:.2f} ns gave {data:x}, "
                                f"want {' or '.join(f'{v:x}' for v in sorted(allowed))}")

    print(f"check: {len(swaps)} swaps, {len(resets)} resets, {len(words)} words read, "
          f"{early} of them within {LATE_READ // 1000} ns of a swap or reset")
    nonzero = sum(1 for frame in published for value in frame["entries"][1:74] if value)
    print(f"check: {nonzero} nonzero entries expected over {len(published)} frames")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("generate", "check"))
    parser.add_argument("folder")
    args = parser.parse_args()
    if args.action == "generate":
        generate(args.folder)
        return 0
    return check(args.folder)


if __name__ == "__main__":
    sys.exit(main())
