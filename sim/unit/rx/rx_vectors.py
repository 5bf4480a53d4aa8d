#!/usr/bin/env python3
"""Sensor lane streams and expected rx FIFO entries for the lvds_rx testbench."""

import argparse
import json
import os
import random

IDLE = 0xAAA
SOR = [0xFFF, 0x000, 0x000, 0x800]
EOR = [0xFFF, 0x000, 0x000, 0x900]
LINE_WORDS = 1480          # 29.6 us at 600 Mb/s, 12-bit words
CYCLES_PER_WORD = 3        # rx SCLK cycles per lane word
LANE_FAULTS = ("bad_sync", "sync_gap", "sor", "header", "eor", "lane_short", "lane_long")


def lane_words(header, pixels, lane, fault):
    """Words of one row on one lane: SOR, header, the lane's pixels, EOR."""
    sor = list(SOR)
    eor = list(EOR)
    head = header
    data = pixels[lane::3]
    if fault == ("bad_sync", lane):
        sor[0] = 0xFFE
    if fault == ("sync_gap", lane):
        sor[1] = 0x100
    if fault == ("sor", lane):
        sor[3] = 0x801
    if fault == ("header", lane):
        head = header ^ 0x004
    if fault == ("eor", lane):
        eor[3] = 0x901
    if fault == ("lane_short", lane):
        data = data[:-1]
    if fault == ("lane_long", lane):
        data = data + [0x5A5]
    return sor + [head] + data + eor


def entries(header, pixels, lane_error):
    out = [(1 << 34) | header]
    for index in range(0, len(pixels), 2):
        pair = pixels[index:index + 2] + [0]
        out.append((pair[0] << 12) | pair[1])
    out.append((2 << 34) | (lane_error << 12) | (len(pixels) & 0xFFF))
    return out


CASES = {
    # Lane skew in whole words and in ps, a quiet start, errors in rows
    "basic": dict(width=1920, lines=14, lead=6000, skew_words=[0, 2, 3], skew_ps=[0, 700, 1300],
                  faults={3: "bad_sync", 7: "short", 11: "header", 15: "eor", 20: "short"},
                  realign_rows=[], blank_after=None, events=[]),
    # Rows whose width is not a multiple of three, so lanes end apart
    "narrow": dict(width=64, lines=40, lead=6000, skew_words=[1, 0, 2], skew_ps=[200, 900, 1500],
                   widths=[64, 65, 64, 62], faults={9: "eor", 30: "header"}, realign_rows=[], blank_after=None, events=[],
                   line_words=400),
    # Training has to wait for the vertical blanking because rows are flowing
    "traffic": dict(width=1920, lines=24, lead=0, skew_words=[2, 0, 1], skew_ps=[1100, 300, 0],
                    faults={}, blank_after=10, blank_lines=14, events=[], early_optional=True),
    # Short rows from the start, as in the short test frames, so training runs between rows
    "dense": dict(width=66, lines=60, lead=0, skew_words=[1, 2, 0], skew_ps=[900, 100, 400],
                  faults={}, blank_after=None, events=[], early_optional=True, optional_lines=16,
                  line_words=210),
    # Lanes with the same delay share their bad taps
    "matched": dict(width=1920, lines=20, lead=0, skew_words=[0, 0, 0], skew_ps=[300, 300, 300],
                    faults={}, blank_after=None, events=[], early_optional=True, optional_lines=12),
    # Single bad rows of each kind between good rows, then two bad rows in a row,
    # which alone must send the receiver back to word alignment
    "bad_rows": dict(width=1920, lines=26, lead=6000, skew_words=[0, 2, 1], skew_ps=[500, 0, 1200],
                     faults={4: ("sor", 1), 8: "bad_sync", 12: "sync_gap", 16: "header", 20: "eor",
                             24: ("lane_short", 0), 28: ("lane_short", 2), 32: ("lane_long", 1),
                             36: ("lane_long", 0), 40: ("sor", 1), 41: "eor"},
                     realign_rows=[41], blank_after=None, events=[]),
    # Two rows in a row with a lane a word short, then long, that end as a narrower
    # and a wider row would
    "length_pair": dict(width=1920, lines=26, lead=6000, skew_words=[0, 2, 1], skew_ps=[500, 0, 1200],
                        faults={40: ("lane_short", 2), 41: ("lane_long", 0)},
                        realign_rows=[41], blank_after=None, events=[]),
    # Relock, a bit slip, a core reset, a FIFO overflow and an rx reset in mid-traffic
    "events": dict(width=1920, lines=44, lead=6000, skew_words=[0, 1, 0], skew_ps=[400, 0, 1000],
                   faults={}, blank_after=30, blank_lines=14,
                   events=[("relock", 4.5), ("slip", 9.3, 2), ("core_reset", 15.6), ("stall", 18.3),
                           ("rx_reset", 22.2)]),
}


def build(name, seed, out):
    case = CASES[name]
    rng = random.Random(seed)
    line_words = case.get("line_words", LINE_WORDS)
    lanes = [[IDLE] * (case["lead"] + case["skew_words"][lane]) for lane in range(3)]
    rows = []
    position = case["lead"]
    row_number = 0
    frame_row = 0
    line = 0
    while line < case["lines"]:
        if case.get("blank_after") is not None and line == case["blank_after"]:
            for lane in range(3):
                lanes[lane] += [IDLE] * (line_words * case["blank_lines"])
            position += line_words * case["blank_lines"]
            frame_row = 0
        line_start = position
        for exposure in (0, 1):
            width = case.get("widths", [case["width"]])[line % len(case.get("widths", [1]))]
            fault = case["faults"].get(row_number)
            fixed_lane = None
            if isinstance(fault, tuple):
                fault, fixed_lane = fault
            if fault == "short":
                width -= 5
            pixels = [rng.randint(1, 0xFFE) for _ in range(width)]
            header = (exposure << 11) | (frame_row & 0x7FF)
            faulted_lane = rng.randrange(3)
            if fixed_lane is not None:
                faulted_lane = fixed_lane
            row_faults = (fault, faulted_lane) if fault in LANE_FAULTS else None
            streams = [lane_words(header, pixels, lane, row_faults) for lane in range(3)]
            length = max(len(s) for s in streams)
            for lane in range(3):
                padded = streams[lane] + [IDLE] * (length - len(streams[lane]))
                lanes[lane] += padded
            start_cycle = (position + max(case["skew_words"])) * CYCLES_PER_WORD
            position += length
            gap = 12 + rng.randrange(40)
            for lane in range(3):
                lanes[lane] += [IDLE] * gap
            position += gap
            status = "required"
            if fault in ("bad_sync", "sync_gap", "sor", "header"):
                status = "forbidden"
            elif fault in ("lane_short", "lane_long"):
                status = "flagged"
            rows.append(dict(index=row_number, header=header, status=status, fault=fault,
                             lane=faulted_lane if row_faults else None,
                             start=start_cycle, end=(position + max(case["skew_words"])) * CYCLES_PER_WORD,
                             entries=entries(header, pixels, 1 if fault == "eor" else 0)))
            row_number += 1
        used = position - line_start
        if used < line_words:
            for lane in range(3):
                lanes[lane] += [IDLE] * (line_words - used)
            position += line_words - used
        frame_row += 1
        line += 1

    # Trailing idle and equal lengths
    total = max(len(s) for s in lanes) + 200
    for lane in range(3):
        lanes[lane] += [IDLE] * (total - len(lanes[lane]))

    # Rows near an event, and rows before the blanking when training must wait, may be lost
    line_cycles = line_words * CYCLES_PER_WORD
    windows = []
    plusargs = [f"+words={total}"]
    for lane in range(3):
        plusargs.append(f"+skew{lane}={case['skew_ps'][lane]}")
    for event in case["events"]:
        cycle = int((case["lead"] + event[1] * line_words) * CYCLES_PER_WORD)
        if event[0] == "relock":
            plusargs.append(f"+relock_at={cycle}")
            windows.append((cycle, cycle + line_cycles))
        elif event[0] == "slip":
            plusargs += [f"+slip_at={cycle}", f"+slip_lane={event[2]}"]
            windows.append((cycle, cycle + 3 * line_cycles))
        elif event[0] == "stall":
            plusargs.append(f"+stall_at={cycle}")
            windows.append((cycle, cycle + 6000 + line_cycles))
        elif event[0] == "core_reset":
            plusargs.append(f"+core_reset_at={cycle}")
            windows.append((cycle, cycle + line_cycles))
        elif event[0] == "rx_reset":
            plusargs.append(f"+rx_reset_at={cycle}")
            blank_start = (case["lead"] + case["blank_after"] * line_words) * CYCLES_PER_WORD
            windows.append((cycle, blank_start + case["blank_lines"] * line_cycles))
    if case.get("early_optional"):
        early_lines = case["blank_after"] if case.get("blank_after") is not None else case["optional_lines"]
        windows.append((0, early_lines * line_words * CYCLES_PER_WORD))
    for row in rows:
        if row["status"] == "required" and any(row["start"] < b and row["end"] > a for a, b in windows):
            row["status"] = "optional"

    # Realign within a line of the pair's second row, lock again by the end of the row after next
    realign = []
    for index in case.get("realign_rows", []):
        realign.append(dict(row=index, start=rows[index]["start"], end=rows[index]["end"] + line_cycles,
                            relock_by=rows[index + 2]["end"]))
        if rows[index + 1]["status"] == "required":
            rows[index + 1]["status"] = "optional"

    os.makedirs(out, exist_ok=True)
    for lane in range(3):
        with open(os.path.join(out, f"lane{lane}.hex"), "w") as handle:
            handle.write("\n".join(f"{word:03x}" for word in lanes[lane]) + "\n")
    with open(os.path.join(out, "expected.json"), "w") as handle:
        json.dump(dict(case=name, seed=seed, rows=rows, width=case["width"],
                       states=dict(realign=realign) if "realign_rows" in case else None), handle)
    with open(os.path.join(out, "plusargs"), "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    required = sum(r["status"] == "required" for r in rows)
    print(f"rx_vectors: case {name}, {len(rows)} rows ({required} required), {total} words per lane, "
          f"{total * CYCLES_PER_WORD} rx cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build(args.case, args.seed, args.out)


if __name__ == "__main__":
    main()
