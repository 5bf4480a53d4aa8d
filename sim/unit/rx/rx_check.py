#!/usr/bin/env python3
"""Compare the entries that the lvds_rx testbench read with the expected rows."""

import argparse
import json
import os
import re
import sys


def received_rows(path):
    """Group FIFO entries into rows. A row without its end entry is kept as truncated."""
    rows, stray, current = [], 0, None
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            kind = value >> 34
            if kind == 1:
                if current is not None:
                    rows.append(dict(current, truncated=True))
                current = dict(header=value & 0xFFF, entries=[value])
            elif current is None:
                stray += 1
            else:
                current["entries"].append(value)
                if kind == 2:
                    rows.append(dict(current, truncated=False))
                    current = None
    if current is not None:
        rows.append(dict(current, truncated=True))
    return rows, stray


def looks_clean(row, sent):
    """A complete row without a lane error and with the pixel count that was sent."""
    end = row["entries"][-1]
    return not row["truncated"] and not (end >> 12) & 1 and (end & 0xFFF) == (sent["entries"][-1] & 0xFFF)


def level_changes(path, name):
    """Cycles and values of one status output from the testbench's change lines."""
    changes = []
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"rx_tb: cycle (\d+), {name} (\d+)", line)
            if match:
                changes.append((int(match.group(1)), int(match.group(2))))
    return changes


def check_level(changes, name, home, away, realign, rows, verdict):
    """Once at home, leave it only for away inside a realignment window, and come back in time."""
    first = next((index for index, (_, value) in enumerate(changes) if value == home), None)
    verdict(first is not None, f"{name} never reached {home}")
    if first is None:
        return
    print(f"rx_check: {name} {home} from cycle {changes[first][0]}")
    for cycle, value in changes[first + 1:]:
        if value == home:
            continue
        window = next((w for w in realign if w["start"] <= cycle < w["end"]), None)
        during = next((r for r in rows if r["start"] <= cycle < r["end"]), None)
        where = f"row {during['index']} ({during['fault'] or 'clean'})" if during else "between rows"
        verdict(window is not None and value == away,
                f"{name} {value} at cycle {cycle} during {where}, outside any realignment window")
    for window in realign:
        left = [cycle for cycle, value in changes[first + 1:] if value == away
                and window["start"] <= cycle < window["end"]]
        verdict(bool(left), f"{name} stayed {home} through the bad row pair ending at row {window['row']}")
        if left:
            back = [cycle for cycle, value in changes if value == home and left[0] < cycle <= window["relock_by"]]
            verdict(bool(back), f"{name} not {home} again by cycle {window['relock_by']}")
            if back:
                print(f"rx_check: {name} {away} at cycle {left[0]}, {home} again at cycle {back[0]} "
                      f"after the pair ending at row {window['row']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("log")
    args = parser.parse_args()

    case = json.load(open(os.path.join(args.folder, "expected.json")))
    expected = case["rows"]
    rows, stray = received_rows(os.path.join(args.folder, "received.hex"))
    print(f"rx_check: {len(rows)} rows received, {len(expected)} rows sent")

    passed = failed = 0
    notes = []

    def verdict(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            notes.append(text)

    # Bench checks from the simulation log
    bench = 0
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"CHECK (PASS|FAIL) (.*)", line.strip())
            if match:
                bench += 1
                verdict(match.group(1) == "PASS", match.group(2))
            elif "MISS" in line:
                verdict(False, line.strip())
    verdict(bench > 0, "no bench checks found in the log")
    verdict(stray == 0, f"{stray} entries outside any row")

    # Walk the sent rows in order; a received row matches the next one with its header
    pointer = 0
    seen = set()
    for row in rows:
        # Prefer the first sent row with the same entries, then the first with the same header
        candidates = [index for index in range(pointer, len(expected))
                      if expected[index]["status"] != "forbidden" and expected[index]["header"] == row["header"]]
        exact_matches = [index for index in candidates if expected[index]["entries"] == row["entries"]]
        match = exact_matches[0] if exact_matches else (candidates[0] if candidates else None)
        if match is None:
            verdict(False, f"row with header {row['header']:03x} was never sent or was dropped on purpose")
            continue
        for skipped in expected[pointer:match]:
            if skipped["status"] == "required":
                verdict(False, f"row {skipped['index']} ({skipped['fault'] or 'clean'}) is missing")
        pointer = match + 1
        sent = expected[match]
        seen.add(match)
        exact = row["entries"] == sent["entries"]
        if sent["status"] == "required":
            verdict(exact, f"row {sent['index']} ({sent['fault'] or 'clean'}) differs")
        elif sent["status"] == "flagged":
            verdict(not looks_clean(row, sent), f"row {sent['index']} ({sent['fault']}) arrived without a lane error "
                    f"and with {row['entries'][-1] & 0xFFF} pixels")
        else:
            # A lost row must never arrive looking complete and clean
            verdict(exact or not looks_clean(row, sent), f"optional row {sent['index']} arrived clean but corrupt")
        if (sent["index"] + 1) % 10 == 0:
            print(f"rx_check: checked up to row {sent['index']}")
    for index in range(pointer, len(expected)):
        if expected[index]["status"] == "required":
            verdict(False, f"row {expected[index]['index']} is missing at the end")

    for index, sent in enumerate(expected):
        if sent["status"] == "forbidden":
            verdict(index not in seen, f"row {sent['index']} ({sent['fault']}) should have been dropped")

    # Lock held through single bad rows, realignment after a pair
    if case.get("states") is not None:
        realign = case["states"]["realign"]
        check_level(level_changes(args.log, "rx_state"), "rx_state", 4, 3, realign, expected, verdict)
        check_level(level_changes(args.log, "rx_locked"), "rx_locked", 1, 0, realign, expected, verdict)

    for text in notes[:20]:
        print(f"rx_check: FAIL {text}")
    print(f"rx_check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
