#!/usr/bin/env python3
# Resource use per unit
"""Count the cells of a synthesized netlist per unit and set them beside the
requirements' estimates.

Cells are assigned by their hierarchical name. A cell that matches no unit
fails the report, so a renamed instance cannot drop out of the table unseen.
"""

import argparse
import collections
import json
import re
import sys

# Requirements' unit table: LUTs, block RAMs and multipliers per instance
ESTIMATES = {
    "receiver": ("LVDS receiver, lane align, sync decode", 4, 1200, 1, 0),
    "align": ("Exposure alignment, black level, defects", 4, 2500, 6, 2),
    "merge": ("HDR merge with motion weight and divide", 4, 4000, 10, 8),
    "recon": ("RCCB reconstruction and color matrix", 4, 3500, 12, 14),
    "tone": ("Tone curve, YUV, statistics", 4, 1200, 6, 4),
    "transmitter": ("LVDS transmitter, video timing", 4, 500, 1, 0),
    "control": ("Register bank, SPI host port, I2C, QSPI loader", 1, 2500, 2, 0),
    "glue": ("Camera channel glue (settings copies, live flags)", 4, None, None, None),
    "clocks": ("Clocks and reset synchronizers", 1, None, None, None),
}

# Instance name below gen_camera[c].channel, to unit
CAMERA_UNITS = {
    "receiver": "receiver", "rx_sequencer": "receiver", "rx_reset_sync": "receiver",
    "rx_gearbox": "receiver", "monitor": "receiver",
    "align": "align",
    "merge": "merge",
    "recon": "recon",
    "tone_stage": "tone", "stats": "tone",
    "transmitter": "transmitter", "tx_sequencer": "transmitter", "tx_gearbox": "transmitter",
    "tx_reset_sync": "transmitter",
}

# Top-level instance name, to unit
TOP_UNITS = {
    "control": "control", "settings_crossing": "control", "ctrl_reset_sync": "control",
    "timing": "transmitter", "restart_sync": "transmitter",
    "clocks": "clocks", "core_reset_sync": "clocks",
}

TYPES = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
IGNORED = {"$scopeinfo", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DELAYF", "IDDRX2F", "ODDRX2F",
           "USRMCLK", "TRELLIS_IO", "DCCA", "$_TBUF_"}


def classify(name):
    """Return the unit of a cell name, or None."""
    match = re.match(r"gen_camera\[\d\]\.channel\.([A-Za-z_0-9]+)\.", name)
    if match:
        return CAMERA_UNITS.get(match.group(1))
    if re.match(r"gen_camera\[\d\]\.channel\.", name):
        return "glue"
    if re.match(r"gen_camera\[\d\]\.", name):
        return "glue"
    head = name.split(".")[0] if "." in name else None
    if head is None:
        return "clocks"
    return TOP_UNITS.get(head)


def lut_equivalents(counts):
    # A carry cell holds two LUT4s and a 16 x 4 distributed RAM takes the LUTs of three
    # slices' halves (two for data, one for the write port), six in all
    return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized JSON netlist")
    parser.add_argument("--top", default="panay_isp_top")
    parser.add_argument("--out", help="write the table here as Markdown")
    parser.add_argument("--merge-limit", metavar="LUTS,FFS,RAMS,MULTS",
                        help="fail when any merge instance exceeds these counts")
    args = parser.parse_args()

    print(f"unit-resources: reading {args.netlist}")
    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        sys.exit(f"unit-resources: FAIL top module {args.top} not in the netlist")
    cells = design["modules"][args.top]["cells"]

    counts = collections.defaultdict(collections.Counter)
    merges = collections.defaultdict(collections.Counter)
    unknown = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        if kind not in TYPES:
            unknown.append(f"{kind} {name}")
            continue
        unit = classify(name)
        if unit is None:
            unknown.append(f"{kind} {name}")
            continue
        counts[unit][kind] += 1
        if unit == "merge":
            merges[name[len("gen_camera["):].split("]")[0]][kind] += 1

    if unknown:
        for line in unknown[:20]:
            print(f"unit-resources: unassigned cell {line}")
        sys.exit(f"unit-resources: FAIL {len(unknown)} cells match no unit")

    lines = [
        "| Unit | Instances | LUTs each | Estimate | RAMs each | Estimate | Multipliers each | Estimate | FFs each |",
        "|---|---|---|---|---|---|---|---|---|",
    ]
    totals = collections.Counter()
    for unit, (title, instances, lut_estimate, ram_estimate, mult_estimate) in ESTIMATES.items():
        unit_counts = counts.get(unit, collections.Counter())
        luts = lut_equivalents(unit_counts)
        totals["LUT"] += luts
        totals["RAM"] += unit_counts["DP16KD"]
        totals["MULT"] += unit_counts["MULT18X18D"]
        totals["FF"] += unit_counts["TRELLIS_FF"]

        def each(value):
            return f"{value / instances:,.0f}"

        def estimate(value):
            return "-" if value is None else f"{value:,}"

        lines.append(f"| {title} | {instances} | {each(luts)} | {estimate(lut_estimate)} | "
                     f"{each(unit_counts['DP16KD'])} | {estimate(ram_estimate)} | "
                     f"{each(unit_counts['MULT18X18D'])} | {estimate(mult_estimate)} | "
                     f"{each(unit_counts['TRELLIS_FF'])} |")
    lines.append(f"| Whole design | | {totals['LUT']:,} | 54,100 | {totals['RAM']} | 146 | "
                 f"{totals['MULT']} | 112 | {totals['FF']:,} |")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("unit-resources: every cell assigned to a unit")

    # Hold every merge instance to its growth limit
    if args.merge_limit:
        limit = [int(value) for value in args.merge_limit.split(",")]
        if len(limit) != 4 or len(merges) != ESTIMATES["merge"][1]:
            sys.exit(f"unit-resources: FAIL merge limit {args.merge_limit!r} or {len(merges)} merge instances")
        failed = False
        for camera, merge in sorted(merges.items()):
            used = [lut_equivalents(merge), merge["TRELLIS_FF"], merge["DP16KD"], merge["MULT18X18D"]]
            over = [f"{name} {value} > {most}" for name, value, most in zip(("LUTs", "FFs", "RAMs", "multipliers"),
                                                                          used, limit) if value > most]
            print(f"unit-resources: merge {camera}: {used[0]} LUTs, {used[1]} FFs, {used[2]} RAMs, "
                  f"{used[3]} multipliers" + (f", FAIL {', '.join(over)}" if over else ""))
            failed |= bool(over)
        if failed:
            sys.exit("unit-resources: FAIL a merge instance exceeds its growth limit")
        print(f"unit-resources: every merge instance within {args.merge_limit}")


if __name__ == "__main__":
    main()
