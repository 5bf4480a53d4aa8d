#!/usr/bin/env python3
"""Write the video_timing test settings and check the logged output changes.

The reference follows the specification (sections Rates and line timing, and
Frame synchronization, ring and latency): each output cycle has a position
(line, cycle); the first cycle after reset is cycle 0 of line V_TOTAL - 1; a
line ends at cycle H_TOTAL - 1 or past it, and a frame after line V_TOTAL - 1
or past it, or after the apply line whatever V_TOTAL it brings in. Every output is a function of the position and the settings of
that cycle, and new settings take effect in the cycle after an apply pulse.
A restart pulse moves the position to the apply point like a one-cycle reset,
except that a frame-sync pulse already running keeps its width and none starts
in that cycle.
"""

import argparse
import pathlib
import sys

FIELDS = ["h_total", "v_total", "v_active", "fsync_line", "fsync_cycle", "fsync_width", "tx_cycle"]
DEFAULTS = dict(h_total=2960, v_total=1125, v_active=1080, fsync_line=1122, fsync_cycle=1184,
                fsync_width=1000, tx_cycle=1024)


def plan():
    """Return (settings list, reset list, restart list, cycle count).

    Each settings entry is (apply number that brings it in, values), the first at 0.
    """
    short = dict(h_total=40, v_total=14, v_active=8, fsync_line=12, fsync_cycle=30, fsync_width=25,
                 tx_cycle=15)
    shrink = dict(h_total=33, v_total=9, v_active=5, fsync_line=0, fsync_cycle=0, fsync_width=1,
                  tx_cycle=0)
    grow = dict(h_total=64, v_total=20, v_active=16, fsync_line=19, fsync_cycle=60, fsync_width=100,
                tx_cycle=63)
    never = dict(h_total=30, v_total=10, v_active=7, fsync_line=3, fsync_cycle=30, fsync_width=0,
                 tx_cycle=40)
    edge = dict(h_total=24, v_total=6, v_active=3, fsync_line=5, fsync_cycle=23, fsync_width=200,
                tx_cycle=23)
    settings = [(0, short), (3, shrink), (6, grow), (9, never), (11, edge), (15, DEFAULTS)]
    # Power-on reset, one in mid-frame of the grown frame and one in mid-line of the edge case
    resets = [(0, 20), (3200, 5), (5200, 1)]
    # Restarts mid-line, inside a frame-sync pulse, at its start and three cycles later, at a
    # transmit strobe, a line start and the apply point, during a reset and in the 1080p frame
    restarts = [270, 836, 870, 873, 1001, 1130, 2411, 3202, 1500000]
    cycles = 12000 + int(2.2 * DEFAULTS["h_total"] * DEFAULTS["v_total"])
    return settings, resets, restarts, cycles


def write(folder):
    settings, resets, restarts, cycles = plan()
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "settings.txt", "w") as out:
        for number, values in settings:
            out.write(" ".join(str(v) for v in [number] + [values[f] for f in FIELDS]) + "\n")
    with open(folder / "resets.txt", "w") as out:
        for start, length in resets:
            out.write(f"{start} {length}\n")
    (folder / "restarts.txt").write_text("".join(f"{n}\n" for n in restarts))
    (folder / "cycles.txt").write_text(f"{cycles}\n")
    print(f"timing: {len(settings)} settings sets, {len(resets)} resets, {len(restarts)} restarts, "
          f"{cycles} cycles in {folder}")


def pack(line_start, line_index, read_start, read_row, frame_start, apply, fsync, toggle):
    return ((line_start << 27) | (line_index << 16) | (read_start << 15) | (read_row << 4)
            | (frame_start << 3) | (apply << 2) | (fsync << 1) | toggle)


def reference(settings, resets, restarts, cycles):
    """Return the list of (cycle, packed outputs) at every change of the outputs,
    and the position and state that each restart met."""
    restart_cycles = set(restarts)
    landings = []
    reset_cycles = set()
    for start, length in resets:
        reset_cycles.update(range(start, start + length))
    events = []
    last = None
    values = settings[0][1]
    upcoming = 1
    applies = 0
    switch = False
    line = cycle = 0
    toggle = 0
    fsync_left = 0
    last_line = False
    for n in range(cycles):
        if switch:
            values = settings[upcoming][1]
            upcoming += 1
            switch = False
        h_total, v_total = values["h_total"], values["v_total"]
        if n in reset_cycles:
            outputs = pack(0, 0, 0, 0, 0, 0, 0, toggle)
            line, cycle = v_total - 1, 0
            fsync_left = 0
            last_line = False
        elif n in restart_cycles:
            landings.append(dict(cycle=n, line=line, position=cycle, fsync=fsync_left > 0,
                                 fsync_go=line == values["fsync_line"] and cycle == values["fsync_cycle"],
                                 tx=cycle == values["tx_cycle"], apply=cycle == 0 and line == v_total - 1,
                                 active=line < values["v_active"], h_total=h_total))
            outputs = pack(0, 0, 0, 0, 0, 0, int(fsync_left > 0), toggle)
            fsync_left = max(fsync_left - 1, 0)
            line, cycle = v_total - 1, 0
            last_line = False
        else:
            zero = int(cycle == 0)
            apply = int(zero and line == v_total - 1)
            if line == values["fsync_line"] and cycle == values["fsync_cycle"]:
                fsync_left = values["fsync_width"]
            if cycle == values["tx_cycle"]:
                toggle ^= 1
            outputs = pack(zero, line, int(zero and line <= values["v_active"] + 1), line,
                           int(zero and line == 0), apply, int(fsync_left > 0), toggle)
            fsync_left = max(fsync_left - 1, 0)
            last_line = last_line or (zero and line >= v_total - 1)
            if cycle >= h_total - 1:
                line, cycle = (0 if last_line or line >= v_total - 1 else line + 1), 0
                last_line = False
            else:
                cycle += 1
            if apply:
                applies += 1
                switch = upcoming < len(settings) and settings[upcoming][0] == applies
        if outputs != last:
            events.append((n, outputs))
            last = outputs
    return events, landings


# Situations that the restarts must meet, named by the landing flags that show each
SITUATIONS = {
    "mid-line in an active row": lambda x: x["active"] and x["position"] != 0,
    "at a line start": lambda x: x["position"] == 0 and not x["apply"],
    "at the apply point": lambda x: x["apply"],
    "during a frame-sync pulse": lambda x: x["fsync"],
    "at the frame-sync start": lambda x: x["fsync_go"],
    "at the transmit strobe cycle": lambda x: x["tx"],
    "in the 1080p frame": lambda x: x["h_total"] == DEFAULTS["h_total"],
}


def check(folder, cycles=None):
    settings, resets, restarts, planned = plan()
    cycles = cycles or planned
    want, landings = reference(settings, resets, restarts, cycles)
    got = []
    with open(folder / "events.txt") as source:
        for line in source:
            fields = line.split()
            if len(fields) != 2:
                print(f"timing: FAIL unparsed event line {line!r}")
                return 1
            got.append((int(fields[0]), int(fields[1], 16)))
    print(f"timing: {len(got)} output changes logged, {len(want)} in the reference")

    passed = failed = 0
    names = ["line_start", "line_index", "read_start", "read_row", "frame_start", "apply", "fsync",
             "line_toggle"]
    widths = [1, 11, 1, 11, 1, 1, 1, 1]
    for index in range(max(len(got), len(want))):
        mine = got[index] if index < len(got) else None
        theirs = want[index] if index < len(want) else None
        if mine == theirs:
            passed += 1
            continue
        failed += 1
        if failed <= 10:
            def fields(entry):
                if entry is None:
                    return "none"
                value, shift, parts = entry[1], sum(widths), []
                for name, width in zip(names, widths):
                    shift -= width
                    parts.append(f"{name}={(value >> shift) & ((1 << width) - 1)}")
                return f"cycle {entry[0]} " + " ".join(parts)
            print(f"timing: FAIL change {index}: got {fields(mine)}, want {fields(theirs)}")

    # Count the pulses of the reference for the record
    pulses = {"apply": 0, "frame_start": 0, "read_start": 0}
    for _, value in want:
        pulses["apply"] += (value >> 2) & 1
        pulses["frame_start"] += (value >> 3) & 1
        pulses["read_start"] += (value >> 15) & 1
    print(f"timing: reference has {pulses['apply']} apply, {pulses['frame_start']} frame start and "
          f"{pulses['read_start']} read start pulses")

    # Check that the restarts met every situation, one after another too
    for name, test in SITUATIONS.items():
        met = [x["cycle"] for x in landings if test(x)]
        if met:
            passed += 1
            print(f"timing: restart {name} at cycle {met[0]}")
        else:
            failed += 1
            print(f"timing: FAIL no restart {name}")
    gaps = [b - a for a, b in zip(restarts, restarts[1:])]
    if gaps and min(gaps) <= 3:
        passed += 1
        print(f"timing: restarts {min(gaps)} cycles apart")
    else:
        failed += 1
        print("timing: FAIL no two restarts within three cycles")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--cycles", type=int, help="check only this many cycles of the plan")
    args = parser.parse_args()
    if args.command == "generate":
        write(args.folder)
        return 0
    return check(args.folder, args.cycles)


if __name__ == "__main__":
    sys.exit(main())
