#!/usr/bin/env python3
"""Write the lvds_tx test scenario, and decode and check the captured link.

The decoder follows the output link format of the specification (section
Output link): 16-bit words per lane sent most significant bit first, pixel x on
lane x mod 3, start and end of row syncs, header, status and CRC-16/CCITT-FALSE
over the pixel words in pixel order, and 0xAAAA between rows.
"""

import argparse
import json
import pathlib
import sys

import numpy as np

CAMERA = 2
GRAY_WORD = 0x8080
START = [0xFFFF, 0x0000, 0x0000, 0x8000]
END = [0xFFFF, 0x0000, 0x0000, 0x9000]
LANES = 3
# Transmit cycles from the first cycle that shows a new line_toggle level to
# the first cycle of the start sync (two synchronizer flops and two edge registers)
STROBE_DELAY = (3, 4)


def crc16(words):
    crc = 0xFFFF
    for word in words:
        for bit in range(15, -1, -1):
            feedback = ((crc >> 15) ^ (word >> bit)) & 1
            crc = ((crc << 1) & 0xFFFF) ^ (0x1021 if feedback else 0)
    return crc


# ---------------------------------------------------------------------------
# Scenario
# ---------------------------------------------------------------------------

class Scenario:
    """Core-side cycles, one tuple per cycle, and the rows expected on the link."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.rows = []
        self.toggle = 0
        self.row_count = 0
        self.h_active = 48
        self.core_reset = 0
        self.tx_reset = 0

    def idle(self, count):
        for _ in range(count):
            word = int(self.rng.integers(0, 1 << 16))
            self.cycles.append([self.core_reset, self.tx_reset, 0, 0, 0, 0, 0, 0, word, 0,
                                self.toggle, self.h_active])

    def line(self, total, tx_cycle, row=None, core_reset=None, tx_reset=None):
        """Add one master line, optionally writing one row.

        row: dict with start, width, sof, gray, valid and expect: 'exact', 'prefix' (pixels
        then gray words from an underrun), 'any' (may be cut or missing), 'cut' (may be cut
        or missing by a core reset, with no underrun pulse) or 'dropped'.
        core_reset, tx_reset: (cycle, length) within the line.
        """
        base = len(self.cycles)
        self.idle(total)
        self.cycles[base + tx_cycle][10] = self.toggle ^ 1
        for cycle in range(base + tx_cycle + 1, base + total):
            self.cycles[cycle][10] = self.toggle ^ 1
        self.toggle ^= 1

        for index, event in ((0, core_reset), (1, tx_reset)):
            if event is not None:
                for cycle in range(base + event[0], base + event[0] + event[1]):
                    self.cycles[cycle][index] = 1

        if row is None:
            if core_reset is not None:
                self.row_count = 0
            return
        width = row["width"]
        if row["gray"]:
            words = [GRAY_WORD] * width
        else:
            words = [(int(y) << 8) | int(c) for y, c in self.rng.integers(1, 255, (width, 2))]
        start = base + row["start"]
        # The row counter restarts at a core reset, as the writer's does
        if core_reset is not None and core_reset[0] < row["start"]:
            self.row_count = 0
        number = 0 if row["sof"] else self.row_count + 1
        self.row_count = number
        if core_reset is not None and core_reset[0] >= row["start"]:
            self.row_count = 0
        for x in range(width):
            entry = self.cycles[start + x]
            entry[2:10] = [1, int(x == 0), int(x == width - 1), int(row["sof"] and x == 0), 0,
                           int(row["gray"]), words[x], int(row["valid"])]
        for cycle in range(base, base + total):
            self.cycles[cycle][11] = width
        self.rows.append({"line": len(self.rows), "cycle": start, "width": width,
                          "sof": int(row["sof"]), "gray": int(row["gray"]), "valid": int(row["valid"]),
                          "row": number, "words": words, "expect": row["expect"]})

    def write(self, folder):
        with open(folder / "scenario.txt", "w") as out:
            for entry in self.cycles:
                out.write(" ".join(f"{int(v):x}" for v in entry) + "\n")
        with open(folder / "rows.json", "w") as out:
            json.dump(self.rows, out)
        print(f"link: wrote {len(self.cycles)} core cycles and {len(self.rows)} rows to {folder}")


def generate(folder, seed):
    rng = np.random.default_rng(seed)
    scene = Scenario(rng)
    folder.mkdir(parents=True, exist_ok=True)

    def row(width, start, sof=False, gray=False, valid=True, expect="exact"):
        return {"width": width, "start": start, "sof": sof, "gray": gray, "valid": valid, "expect": expect}

    # Both resets held, then released, and time for the FIFO flush
    scene.core_reset = scene.tx_reset = 1
    scene.idle(40)
    scene.core_reset = scene.tx_reset = 0
    scene.idle(60)

    # Full-size lines at the default timing, then vertical blanking
    scene.line(2960, 1024, row(1920, 150, sof=True))
    scene.line(2960, 1024, row(1920, 150))
    scene.line(2960, 1024, row(1920, 150, gray=True, valid=False))
    scene.line(2960, 1024)

    # Short frames of 48-pixel rows with blanking lines between frames
    for frame in range(3):
        for number in range(8):
            scene.line(260, 72, row(48, 12, sof=number == 0, gray=number == 5, valid=frame != 1))
        scene.line(260, 72)

    # Row lengths that are not a multiple of three, and the shortest rows
    for width in (50, 49, 2, 3, 1, 6):
        scene.h_active = width
        scene.line(260, 72, row(width, 12))
    scene.h_active = 48

    # Strobe 30 cycles after the row start, so the link overtakes the writer
    scene.line(1600, 50, row(960, 20, expect="prefix"))
    scene.line(260, 72, row(48, 12))

    # Strobe 1,300 cycles after the row start, so the FIFO fills and the writer drops the tail
    scene.line(3200, 1320, row(1920, 20, expect="prefix"))
    scene.line(260, 72, row(48, 12))

    # Transmit reset between rows, then in mid-row on the link
    scene.line(260, 72, row(48, 12), tx_reset=(200, 6))
    scene.line(260, 72, row(48, 12))
    scene.line(260, 72, row(48, 12, expect="any"), tx_reset=(110, 4))
    scene.line(260, 72, row(48, 12, sof=True))
    scene.line(260, 72, row(48, 12))

    # Transmit reset while the writer is in mid-row
    scene.line(260, 72, row(48, 12, expect="any"), tx_reset=(30, 3))
    scene.line(260, 72, row(48, 12))

    # Core reset at the apply point of a blanking line, then in mid-row. A row that the
    # reset cuts is not an underrun.
    scene.line(260, 72, None, core_reset=(0, 16))
    scene.line(260, 72, row(48, 12))
    scene.line(260, 72, row(48, 12, expect="cut"), core_reset=(30, 16))
    scene.line(260, 72, row(48, 12))

    # Core reset after a whole row is written and before its strobe, while the link holds
    # its header and first words, then while the link sends a full-size row
    scene.line(260, 72, row(48, 12, expect="cut"), core_reset=(64, 16))
    scene.line(260, 72, row(48, 12))
    scene.line(2960, 1024, row(1920, 150, expect="cut"), core_reset=(1400, 16))
    scene.line(260, 72, row(48, 12))

    # Core reset while the link reads close behind the writer, so that the last word written ahead of
    # the reset is read before the flush shows. The link overtakes the writer at pixel 326 of this row.
    for cut in range(320, 350):
        scene.line(1600, 50, row(960, 20, expect="cut"), core_reset=(cut, 16))
    scene.line(260, 72, row(48, 12))

    # A row that starts in the first cycle after a core reset ends is refused,
    # because the FIFO flush that the reset started is still running. A row
    # that starts 24 cycles after the reset ends is sent.
    scene.line(260, 72, row(48, 16, expect="dropped"), core_reset=(0, 16))
    scene.line(260, 72, row(48, 40, sof=True), core_reset=(0, 16))
    scene.line(260, 72, row(48, 12, sof=True))
    scene.line(2960, 1024, row(1920, 150))
    scene.line(260, 72)
    scene.write(folder)


# ---------------------------------------------------------------------------
# Decoder and checker
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print(f"link: FAIL {text}")
        return condition


def read_capture(path):
    nibbles, underrun, reset, toggle = [], [], [], []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"unparsed capture line: {line!r}")
            nibbles.append(int(fields[0], 16))
            underrun.append(int(fields[1]))
            reset.append(int(fields[2]))
            toggle.append(int(fields[3]))
    return np.array(nibbles), np.array(underrun), np.array(reset), np.array(toggle)


def lane_bits(nibbles, lane):
    values = (nibbles >> (4 * lane)) & 15
    return np.stack([(values >> b) & 1 for b in (3, 2, 1, 0)], axis=1).reshape(-1)


def word_at(bits, position):
    if position + 16 > len(bits):
        return None
    value = 0
    for bit in bits[position:position + 16]:
        value = (value << 1) | int(bit)
    return value


def find_pattern(bits, words, start):
    """Return the bit positions of every occurrence of a word sequence."""
    pattern = np.array([(w >> b) & 1 for w in words for b in range(15, -1, -1)], dtype=np.int64)
    length = len(pattern)
    if len(bits) < length:
        return []
    windows = np.lib.stride_tricks.sliding_window_view(bits[start:], length)
    return [start + int(i) for i in np.nonzero(np.all(windows == pattern, axis=1))[0]]


def decode(bits_by_lane, result):
    """Return the decoded rows of the link."""
    lane0 = bits_by_lane[0]
    starts = find_pattern(lane0, START, 0)
    rows = []
    for index, start in enumerate(starts):
        limit = starts[index + 1] if index + 1 < len(starts) else len(lane0)
        row = {"bit": start, "complete": False}
        position = start + 64
        for lane in range(1, LANES):
            result.check(all(word_at(bits_by_lane[lane], start + 16 * k) == START[k] for k in range(4)),
                         f"row at bit {start}: start sync missing on lane {lane}")
        row["header"] = [word_at(bits_by_lane[lane], position) for lane in range(LANES)]
        position += 16
        columns = []
        while position + 64 <= limit:
            if [word_at(lane0, position + 16 * k) for k in range(4)] == END:
                break
            columns.append([word_at(bits_by_lane[lane], position) for lane in range(LANES)])
            position += 16
        else:
            row["columns"] = columns
            row["end_bit"] = position
            rows.append(row)
            continue
        for lane in range(1, LANES):
            result.check([word_at(bits_by_lane[lane], position + 16 * k) for k in range(4)] == END,
                         f"row at bit {start}: end sync missing on lane {lane}")
        position += 64
        row["status"] = [word_at(bits_by_lane[lane], position) for lane in range(LANES)]
        row["crc"] = [word_at(bits_by_lane[lane], position + 16) for lane in range(LANES)]
        row["columns"] = columns
        row["end_bit"] = position + 32
        row["complete"] = None not in row["status"] + row["crc"]
        rows.append(row)
    return rows


def check_idle(bits_by_lane, rows, reset, result):
    """Every bit outside a row continues the 1010 pattern of 0xAAAA."""
    spans = [(r["bit"], r["end_bit"]) for r in rows]
    gaps = []
    previous = 0
    for begin, end in spans:
        gaps.append((previous, begin))
        previous = end
    gaps.append((previous, len(bits_by_lane[0])))
    bad = 0
    for lane in range(LANES):
        bits = bits_by_lane[lane]
        for begin, end in gaps:
            # A truncated row ends somewhere in its last word, so skip to the next nibble of 0xA
            segment = bits[begin:end]
            pattern = np.tile([1, 0], len(segment) // 2 + 1)
            offset = 0
            while offset < min(len(segment), 64) and not np.array_equal(segment[offset:offset + 16],
                                                                        pattern[:len(segment[offset:offset + 16])]):
                offset += 4
            if not np.array_equal(segment[offset:], pattern[:len(segment) - offset]):
                bad += 1
    result.check(bad == 0, f"{bad} gaps between rows are not the idle pattern")


def read_flush_margin(path):
    """Return the testbench's flush margin counts as a dict."""
    fields = path.read_text().split()
    if len(fields) != 14 or fields[0::2] != ["flushes", "cuts", "measured", "unread", "least", "misses", "need"]:
        raise ValueError(f"unparsed flush margin line: {' '.join(fields)!r}")
    return {key: int(value) for key, value in zip(fields[0::2], fields[1::2])}


def check_flush_margin(folder, result):
    """Every flush shows within the tx SCLK cycles that the last word before the reset needs."""
    margin = read_flush_margin(folder / "flush_margin.txt")
    print(f"link: {margin['flushes']} flushes, {margin['cuts']} core resets cut the writer, the last word written "
          f"ahead of the reset read before {margin['measured']} of them and flushed unread in {margin['unread']}")
    result.check(margin["measured"] > 0, "no flush came after the last word written ahead of its reset was read")
    if margin["measured"]:
        print(f"link: least flush margin {margin['least']} of {margin['need']} tx SCLK cycles")
    result.check(margin["misses"] == 0, f"{margin['misses']} flushes showed more than {margin['need']} tx SCLK "
                 f"cycles after the last word written ahead of the reset was read")


def check(folder):
    result = Checker()
    expected = json.load(open(folder / "rows.json"))
    nibbles, underrun, reset, toggle = read_capture(folder / "capture.txt")
    print(f"link: {len(nibbles)} transmit cycles captured, {len(expected)} rows written")
    bits_by_lane = [lane_bits(nibbles, lane) for lane in range(LANES)]
    rows = decode(bits_by_lane, result)
    print(f"link: {len(rows)} rows decoded, {sum(r['complete'] for r in rows)} complete")
    check_idle(bits_by_lane, rows, reset, result)

    # Line strobes and transmit resets, in transmit cycles
    toggles = [i for i in range(1, len(toggle)) if toggle[i] != toggle[i - 1]]
    pulses = list(np.nonzero(underrun)[0])
    resets = list(np.nonzero(reset)[0])

    frame_count = 0
    decoded = iter(rows)
    current = next(decoded, None)
    last_cycle = -1
    for want in expected:
        name = f"row {want['line']} ({want['width']} px, {want['expect']})"
        header = (1 << 15) | (want["sof"] << 14) | (CAMERA << 12) | want["row"]
        if current is None or current["header"][0] != header:
            result.check(want["expect"] in ("any", "dropped"), f"{name}: not sent")
            continue
        if not result.check(want["expect"] != "dropped", f"{name}: sent, but must be dropped"):
            current = next(decoded, None)
            continue
        row, current = current, next(decoded, None)
        cycle = row["bit"] // 4
        print(f"link: {name} sent at transmit cycle {cycle}")

        # Frame count restarts at a transmit reset and counts frame starts sent
        if any(last_cycle < r < cycle for r in resets):
            frame_count = 0
        last_cycle = cycle
        if want["sof"]:
            frame_count += 1

        # Start timing against the line strobe
        strobe = max([t for t in toggles if t <= cycle], default=None)
        result.check(strobe is not None and STROBE_DELAY[0] <= cycle - strobe <= STROBE_DELAY[1],
                     f"{name}: starts {None if strobe is None else cycle - strobe} cycles after the strobe")
        result.check(row["header"] == [header] * LANES, f"{name}: header {row['header']}, want {header:04x}")

        if want["expect"] == "cut":
            end = row.get("end_bit", row["bit"]) // 4
            span = [p for p in pulses if cycle <= p <= end + 8]
            result.check(len(span) == 0, f"{name}: {len(span)} underrun pulses in a row cut by a core reset")
        if want["expect"] in ("any", "cut"):
            continue
        if not result.check(row["complete"], f"{name}: no end of row"):
            continue

        # Pixel words in pixel order, lane x mod 3
        width = want["width"]
        words = [row["columns"][x // 3][x % 3] for x in range(min(width, 3 * len(row["columns"])))]
        result.check(len(row["columns"]) == -(-width // 3), f"{name}: {len(row['columns'])} words per lane")
        fillers = [row["columns"][x // 3][x % 3] for x in range(width, 3 * len(row["columns"]))]
        result.check(all(f == GRAY_WORD for f in fillers), f"{name}: lanes past the row end are not gray")
        span = [p for p in pulses if row["bit"] // 4 <= p < row["end_bit"] // 4]
        if want["expect"] == "exact":
            result.check(words == want["words"], f"{name}: pixel words differ")
            result.check(len(span) == 0, f"{name}: {len(span)} underrun pulses")
        else:
            kept = next((k for k in range(len(words)) if words[k] != want["words"][k]), len(words))
            result.check(kept < width and all(w == GRAY_WORD for w in words[kept:]),
                         f"{name}: not a prefix of the row followed by gray words")
            result.check(len(span) == 1, f"{name}: {len(span)} underrun pulses, want 1")
            print(f"link: {name} kept {kept} pixels before the underrun")

        status = (1 << 15) | (want["valid"] << 14) | (want["gray"] << 13) | (frame_count % 4096)
        result.check(row["status"] == [status] * LANES, f"{name}: status {row['status']}, want {status:04x}")
        result.check(row["crc"] == [crc16(words)] * LANES,
                     f"{name}: CRC {row['crc']}, want {crc16(words):04x}")

    result.check(current is None, "rows sent beyond those written")
    late = sum(want["expect"] == "prefix" for want in expected)
    print(f"link: {len(pulses)} underrun pulses in all")
    result.check(len(pulses) == late, f"{len(pulses)} underrun pulses, want one for each of the {late} late rows")
    check_flush_margin(folder, result)
    print(f"{result.passed} passed, {result.failed} failed")
    return 0 if result.failed == 0 and result.passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    if args.command == "generate":
        generate(args.folder, args.seed)
        return 0
    return check(args.folder)


if __name__ == "__main__":
    sys.exit(main())
