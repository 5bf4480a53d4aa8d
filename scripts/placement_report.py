#!/usr/bin/env python3
"""Placement of each camera against the floorplan regions."""

import argparse
import ast
import collections
import json
import os
import pathlib
import re
import sys

FLOORPLAN = "flow/floorplan.py"
FLOORPLAN_NAMES = ("REGIONS", "STOP_REGIONS", "HARD_BLOCKS", "CAMERA_CELL", "TX_EDGE", "receiver",
                   "MULTIPLIER_BANDS", "MULTIPLIER_ROWS", "MULTIPLIER_OPERAND", "MULTIPLIER_PRODUCT")
SITE_TYPES = ("DP16KD", "MULT18X18D", "TRELLIS_COMB", "TRELLIS_FF")
CLASSES = {"TRELLIS_COMB": "LUT", "TRELLIS_RAMW": "LUT", "TRELLIS_FF": "FF",
           "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}
CLASS_ORDER = ("LUT", "FF", "DP16KD", "MULT18X18D", "other")
BEL_LOCATION = re.compile(r"X(\d+)/Y(\d+)/")
# nextpnr's packer splits carry chains with feed-through cells of its own name,
# which carry no hierarchy, so each takes the owner of its chain.
FEED_THROUGH = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")
CARRY_PORTS = ("FCI", "FCO")
CONSOLE_FAILURES = 20


class CheckFailed(Exception):
    pass


def need(condition, message):
    if not condition:
        raise CheckFailed(message)


def log(message):
    print(f"placement_report: {message}", flush=True)


def dump_sites(ctx, out_path):
    """Write the count of each site type per tile of the device."""
    counts = collections.Counter()
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in SITE_TYPES:
            location = ctx.getBelLocation(bel)
            counts[(kind, location.x, location.y)] += 1
    sites = {kind: [] for kind in SITE_TYPES}
    for (kind, x, y), count in sorted(counts.items()):
        sites[kind].append([x, y, count])
    with open(out_path, "w") as handle:
        json.dump({"source": "nextpnr-ecp5 BEL list", "sites": sites}, handle)
    print(f"placement_report: {sum(counts.values())} sites of {', '.join(SITE_TYPES)} written to {out_path}")


class Floorplan:
    """Regions and cell patterns as flow/floorplan.py defines them."""

    def __init__(self, path):
        need(path.is_file(), f"floorplan script {path} not found")
        try:
            tree = ast.parse(path.read_text(), str(path))
        except SyntaxError as error:
            raise CheckFailed(f"floorplan script {path} does not parse: {error}")
        values, compiled, markers = {}, {}, {}
        for node in ast.walk(tree):
            if not isinstance(node, ast.Assign) or len(node.targets) != 1:
                continue
            target = node.targets[0]
            if not isinstance(target, ast.Name) or target.id not in FLOORPLAN_NAMES:
                continue
            try:
                self.read_value(target.id, node.value, values, compiled, markers)
            except ValueError as error:
                raise CheckFailed(f"{path}: {target.id} is not a literal: {error}")
        for name in ("REGIONS", "STOP_REGIONS", "HARD_BLOCKS", "MULTIPLIER_BANDS", "MULTIPLIER_ROWS"):
            need(name in values, f"{path} defines no literal {name}")
        for name in ("CAMERA_CELL", "TX_EDGE", "MULTIPLIER_OPERAND", "MULTIPLIER_PRODUCT"):
            need(name in compiled, f"{path} compiles no pattern {name}")
        need("receiver" in markers, f"{path} has no receiver name test")
        self.regions = values["REGIONS"]
        self.stop_regions = values["STOP_REGIONS"]
        self.hard_blocks = values["HARD_BLOCKS"]
        self.camera_cell = re.compile(compiled["CAMERA_CELL"])
        self.tx_edge = re.compile(compiled["TX_EDGE"])
        self.receiver = markers["receiver"]
        self.bands = values["MULTIPLIER_BANDS"]
        self.multiplier_rows = values["MULTIPLIER_ROWS"]
        self.operand = re.compile(compiled["MULTIPLIER_OPERAND"])
        self.product = re.compile(compiled["MULTIPLIER_PRODUCT"])
        self.banded = {}
        need(self.regions and all(len(box) == 4 for box in self.regions.values()),
             f"{path}: REGIONS is not a map of camera to (x0, y0, x1, y1)")

    @staticmethod
    def read_value(name, value, values, compiled, markers):
        if isinstance(value, ast.Call) and getattr(value.func, "attr", "") == "compile" and value.args:
            compiled[name] = ast.literal_eval(value.args[0])
        elif isinstance(value, ast.Compare) and isinstance(value.left, ast.Constant):
            markers[name] = value.left.value
        elif isinstance(value, (ast.Dict, ast.Set)):
            values[name] = ast.literal_eval(value)

    def assign_bands(self, cells):
        """Give each multiplier and each flip-flop on its operands or product the band of its unit."""
        drivers, users = {}, collections.defaultdict(list)
        for name, cell in cells.items():
            for port, bits in cell.get("connections", {}).items():
                output = cell.get("port_directions", {}).get(port) == "output"
                for bit in bits:
                    if isinstance(bit, int):
                        if output:
                            drivers[bit] = name
                        else:
                            users[bit].append(name)
        bands = collections.defaultdict(set)
        for name, cell in cells.items():
            match = self.camera_cell.search(name)
            if not match or cell["type"] != "MULT18X18D":
                continue
            # Leave a camera without a region to the camera check of the report
            rows = self.multiplier_rows.get(int(match.group(1)))
            if rows is None:
                continue
            unit = name[match.end():].split(".")[0]
            band = rows.get(unit)
            need(band in self.bands, f"multiplier {name} is in unit {unit}, which has no DSP row")
            self.banded[name] = band
            for port, bits in cell.get("connections", {}).items():
                if self.operand.match(port):
                    neighbours = [drivers[bit] for bit in bits if bit in drivers]
                elif self.product.match(port):
                    neighbours = [user for bit in bits for user in users.get(bit, [])]
                else:
                    continue
                for neighbour in neighbours:
                    if cells[neighbour]["type"] == "TRELLIS_FF":
                        bands[neighbour].add(band)
        for name, found in bands.items():
            if len(found) == 1:
                self.banded[name] = found.pop()
        log(f"{sum(cells[name]['type'] == 'MULT18X18D' for name in self.banded)} multipliers and "
            f"{sum(cells[name]['type'] == 'TRELLIS_FF' for name in self.banded)} of their flip-flops "
            f"held in {len(self.bands)} DSP row bands")

    def held_region(self, record):
        """(name, box) of the region that holds the cell, or None for a free cell."""
        if record.name in self.banded:
            band = self.banded[record.name]
            return band, self.bands[band]
        if record.kind in self.hard_blocks or self.receiver in record.name:
            return f"camera{record.camera}", self.regions[record.camera]
        return None

    def sides(self):
        """Each half once, left first."""
        halves = {self.side(camera) for camera in self.regions}
        return sorted(halves, key=lambda side: (side[0] is not None, side[0] or 0))

    def side(self, camera):
        """Columns of the camera's half, open towards the device edge."""
        x0, _, x1, _ = self.regions[camera]
        low = min(box[0] for box in self.regions.values())
        high = max(box[2] for box in self.regions.values())
        return (None if x0 == low else x0), (None if x1 == high else x1)


def inside(box, x, y):
    # Region bounds are inclusive, as in nextpnr's createRectangularRegion
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def parse_json(path):
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckFailed(f"{path} is not valid JSON: {error}")


def read_sites(path):
    need(path.is_file(), f"site list {path} not found, make it with nextpnr-ecp5 --run {sys.argv[0]}")
    data = parse_json(path)
    sites = data.get("sites", {})
    for kind in SITE_TYPES:
        need(sites.get(kind), f"site list {path} holds no {kind} site")
    sites["source"] = data.get("source", str(path))
    return sites


def sites_in(sites, kind, box):
    return sum(count for x, y, count in sites[kind] if inside(box, x, y))


def read_design(path):
    need(path.is_file(), f"placed design {path} not found")
    log(f"loading {path}")
    design = parse_json(path)
    tops = [module for module in design.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    need(len(tops) == 1, f"{path} holds {len(tops)} top modules, expected 1")
    cells = tops[0].get("cells", {})
    need(cells, f"{path} holds no cell")
    return cells


def owner_of(name, floorplan):
    """(group, unit) of a named cell, or None for a carry feed-through cell."""
    if FEED_THROUGH.match(name):
        return None
    match = floorplan.camera_cell.search(name)
    if match:
        rest = name[match.end():]
        unit = rest.split(".")[0] if "." in rest else "channel registers"
        return int(match.group(1)), unit
    if "." not in name:
        return "top level", "ports, clock buffers and port registers"
    instance = re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
    return "top level", instance


def carry_owners(cells, owners):
    """Give every feed-through cell the owner of the carry chain it sits in."""
    parent = {}

    def find(item):
        while parent.get(item, item) != item:
            item = parent[item]
        return item

    by_bit = collections.defaultdict(list)
    for name, cell in cells.items():
        for port in CARRY_PORTS:
            for bit in cell.get("connections", {}).get(port, []):
                if isinstance(bit, int):
                    by_bit[bit].append(name)
    for names in by_bit.values():
        root = find(names[0])
        for other in names[1:]:
            other_root = find(other)
            if other_root != root:
                parent[other_root] = root

    chain_owners = collections.defaultdict(collections.Counter)
    for name in {name for names in by_bit.values() for name in names}:
        if owners[name] is not None:
            chain_owners[find(name)][owners[name]] += 1
    orphans = []
    for name, owner in owners.items():
        if owner is None:
            found = chain_owners.get(find(name))
            if found:
                owners[name] = found.most_common(1)[0][0]
            else:
                orphans.append(name)
    need(not orphans, f"{len(orphans)} carry feed-through cells share no chain with a named cell, "
                      f"first {orphans[0] if orphans else '-'}")
    mixed = sum(1 for counter in chain_owners.values() if len(counter) > 1)
    log(f"{len(chain_owners)} carry chains, {mixed} of them shared by more than one unit "
        f"(their feed-through cells go to the unit with most cells in the chain)")


Placed = collections.namedtuple("Placed", "name kind resource camera unit x y")


def place(cells, floorplan):
    """One record per cell with its resource, owner and tile."""
    owners = {name: owner_of(name, floorplan) for name in cells}
    carry_owners(cells, owners)
    unplaced, records = [], []
    for name, cell in cells.items():
        match = BEL_LOCATION.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            unplaced.append(name)
            continue
        kind = cell["type"]
        camera, unit = owners[name]
        records.append(Placed(name, kind, CLASSES.get(kind, "other"), camera, unit,
                              int(match.group(1)), int(match.group(2))))
    need(not unplaced, f"{len(unplaced)} cells have no placement, first {unplaced[0] if unplaced else '-'}")
    return records


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def table(lines, header, rows):
    lines.append("")
    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + "---|" * len(header))
    for row in rows:
        lines.append("| " + " | ".join(str(item) for item in row) + " |")
    lines.append("")


def span(low, high):
    return f"{low} to {high}"


def on_side(side, x):
    return (side[0] is None or x >= side[0]) and (side[1] is None or x <= side[1])


def side_name(side):
    if side[0] is None:
        return f"X ≤ {side[1]}"
    if side[1] is None:
        return f"X ≥ {side[0]}"
    return f"X{side[0]} to X{side[1]}"


def is_held(record, floorplan):
    return floorplan.held_region(record) is not None


def in_region(record, floorplan):
    return inside(floorplan.regions[record.camera], record.x, record.y)


def on_own_side(record, floorplan):
    return on_side(floorplan.side(record.camera), record.x)


def site_tables(lines, floorplan, sites, by_camera):
    cameras = sorted(by_camera)
    held = {camera: collections.Counter(record.resource for record in by_camera[camera]) for camera in cameras}
    lines.append("## Block RAM and multiplier sites")
    lines.append("")
    lines.append(f"Sites from the {sites['source']}. Region bounds are inclusive.")
    rows = []
    for camera in cameras:
        box = floorplan.regions[camera]
        rows.append([f"camera{camera}", span(box[0], box[2]), span(box[1], box[3]),
                     sites_in(sites, "DP16KD", box), held[camera]["DP16KD"],
                     sites_in(sites, "MULT18X18D", box), held[camera]["MULT18X18D"],
                     sites_in(sites, "TRELLIS_COMB", box)])
    table(lines, ["Region", "Columns", "Rows", "DP16KD sites", "DP16KD of its camera",
                  "MULT18X18D sites", "MULT18X18D of its camera", "LUT sites"], rows)

    # Count both regions of a side together, because they overlap
    rows = []
    for side in floorplan.sides():
        members = [camera for camera in cameras if floorplan.side(camera) == side]
        boxes = [floorplan.regions[camera] for camera in members]
        row = [side_name(side), ", ".join(str(camera) for camera in members)]
        for kind in ("DP16KD", "MULT18X18D"):
            available = sum(count for x, y, count in sites[kind] if any(inside(box, x, y) for box in boxes))
            shared = 0
            if len(boxes) > 1:
                shared = sum(count for x, y, count in sites[kind] if all(inside(box, x, y) for box in boxes))
            used = sum(held[camera][kind] for camera in members)
            row += [available, shared, used, percent(used, available)]
        rows.append(row)
    table(lines, ["Columns", "Cameras", "DP16KD sites", "In both regions", "Held", "Fill",
                  "MULT18X18D sites", "In both regions", "Held", "Fill"], rows)


def camera_table(lines, floorplan, by_camera):
    lines.append("## Cells of each camera on its own side and in its region")
    rows, summary = [], []
    for camera, records in sorted(by_camera.items()):
        shares = []
        for resource in CLASS_ORDER:
            chosen = [record for record in records if record.resource == resource]
            if not chosen:
                continue
            own = sum(on_own_side(record, floorplan) for record in chosen)
            region = sum(in_region(record, floorplan) for record in chosen)
            rows.append([camera, resource, len(chosen), own, percent(own, len(chosen)), region,
                         percent(region, len(chosen))])
            if resource != "other":
                shares.append(f"{resource} {percent(own, len(chosen))}")
        summary.append(f"camera {camera} on its own side: {', '.join(shares)}")
    table(lines, ["Camera", "Cells", "Count", "On own side", "Share", "In region", "Share"], rows)
    return summary


def unit_table(lines, floorplan, by_camera):
    lines.append("## Units of the cameras")
    lines.append("")
    lines.append("LUT cells are TRELLIS_COMB and TRELLIS_RAMW, FF cells TRELLIS_FF, and logic cells both. "
                 "Held cells are those that the floorplan places in a region by name, type or connection to a multiplier.")
    units = collections.defaultdict(list)
    for records in by_camera.values():
        for record in records:
            units[record.unit].append(record)
    rows = []
    for unit in sorted(units, key=lambda name: -len(units[name])):
        logic = [record for record in units[unit] if record.resource in ("LUT", "FF")]
        hard = sum(record.resource in ("DP16KD", "MULT18X18D") for record in units[unit])
        held = sum(is_held(record, floorplan) for record in units[unit])
        own = sum(on_own_side(record, floorplan) for record in logic)
        region = sum(in_region(record, floorplan) for record in logic)

        # Find the camera whose copy of the unit strays most
        least = None
        for camera in sorted(by_camera):
            mine = [record for record in logic if record.camera == camera]
            if mine:
                share = sum(on_own_side(record, floorplan) for record in mine) / len(mine)
                if least is None or share < least[0]:
                    least = (share, camera)
        rows.append([unit, len(logic), hard, held, percent(own, len(logic)), percent(region, len(logic)),
                     "-" if least is None else f"{100.0 * least[0]:.1f}% (camera {least[1]})"])
    table(lines, ["Unit", "Logic cells", "Block RAMs and multipliers", "Held cells", "Logic on own side",
                  "Logic in region", "Least on own side, one camera"], rows)


def top_level_table(lines, floorplan, records):
    lines.append("## Top-level units")
    groups = collections.defaultdict(list)
    for record in records:
        if record.camera == "top level":
            groups[record.unit].append(record)
    sides = floorplan.sides()
    rows = []
    for group in sorted(groups, key=lambda name: -len(groups[name])):
        chosen = groups[group]
        resources = collections.Counter(record.resource for record in chosen)
        xs = [record.x for record in chosen]
        ys = [record.y for record in chosen]
        row = [group, resources["LUT"], resources["FF"], resources["DP16KD"] + resources["MULT18X18D"],
               resources["other"]]
        row += [percent(sum(on_side(side, x) for x in xs), len(xs)) for side in sides]
        row += [f"{sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f}", span(min(xs), max(xs)), span(min(ys), max(ys))]
        rows.append(row)
    table(lines, ["Instance", "LUT", "FF", "Block RAMs and multipliers", "Other"]
          + [f"In {side_name(side)}" for side in sides] + ["Mean column, row", "Columns", "Rows"], rows)


def report(records, cells, floorplan, sites):
    lines, failures = [], []
    cameras = sorted(floorplan.regions)

    # Check every camera against its region
    found = {record.camera for record in records if record.camera != "top level"}
    for camera in sorted(found - set(cameras)):
        failures.append(f"camera {camera} has cells but no region in the floorplan")
    by_camera = {camera: [record for record in records if record.camera == camera] for camera in cameras}
    for camera in cameras:
        if not by_camera[camera]:
            failures.append(f"camera {camera} has no cells")
    if failures:
        return lines, failures

    site_tables(lines, floorplan, sites, by_camera)
    summary = camera_table(lines, floorplan, by_camera)
    unit_table(lines, floorplan, by_camera)
    top_level_table(lines, floorplan, records)

    # Check the cells that the floorplan holds
    for camera in cameras:
        outside = []
        for record in by_camera[camera]:
            held = floorplan.held_region(record)
            if held and not inside(held[1], record.x, record.y):
                outside.append((record, held[0]))
        for record, region in outside:
            failures.append(f"camera {camera} {record.kind} {record.name} at X{record.x}/Y{record.y} "
                            f"is outside its region {region}")
    stop_rows, stop_failures = stop_flip_flops(records, cells, floorplan, len(cameras))
    failures += stop_failures
    lines.append("## Transmit STOP flip-flops")
    table(lines, ["Edge", "STOP flip-flop", "Tile", "STOP region", "Inside"], stop_rows)
    return lines + [""] + [f"- {line}" for line in summary], failures


def stop_flip_flops(records, cells, floorplan, expected):
    """Find the flip-flop driving each transmit ECLKSYNCB's STOP and check its region."""
    location = {record.name: (record.x, record.y) for record in records}
    edges = {}
    for name, cell in cells.items():
        if cell["type"] == "ECLKSYNCB" and floorplan.tx_edge.search(name):
            edges[name] = cell.get("connections", {}).get("STOP", [])
    drivers = {}
    wanted = {bit for bits in edges.values() for bit in bits}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if bit in wanted:
                        drivers[bit] = name
    rows, failures = [], []
    if len(edges) != expected:
        failures.append(f"found {len(edges)} transmit ECLKSYNCB cells, expected {expected}")
    for edge in sorted(edges):
        bits = edges[edge]
        if len(bits) != 1 or bits[0] not in drivers:
            failures.append(f"{edge}: STOP has no driving cell")
            continue
        driver = drivers[bits[0]]

        # Take the STOP region nearest to the edge clock's column
        edge_x = location[edge][0]
        side, box = min(floorplan.stop_regions.items(),
                        key=lambda item: min(abs(edge_x - item[1][0]), abs(edge_x - item[1][2])))
        x, y = location[driver]
        ok = inside(box, x, y)
        rows.append([edge, driver, f"X{x}/Y{y}", f"{side} {span(box[0], box[2])}, {span(box[1], box[3])}",
                     "yes" if ok else "NO"])
        if not ok:
            failures.append(f"STOP flip-flop {driver} at X{x}/Y{y} is outside the {side} STOP region")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed nextpnr-ecp5 JSON of the whole design")
    parser.add_argument("--sites", required=True, help="site list written by this script inside nextpnr")
    parser.add_argument("--floorplan", default=FLOORPLAN, help="pre-place script with the regions")
    parser.add_argument("--output", help="write the report here as well as the summary to the console")
    args = parser.parse_args()
    try:
        floorplan = Floorplan(pathlib.Path(args.floorplan))
        log(f"{len(floorplan.regions)} camera regions and {len(floorplan.stop_regions)} STOP regions "
            f"from {args.floorplan}")
        sites = read_sites(pathlib.Path(args.sites))
        cells = read_design(pathlib.Path(args.design))
        log(f"{len(cells)} cells")
        floorplan.assign_bands(cells)
        records = place(cells, floorplan)
        lines, failures = report(records, cells, floorplan, sites)
    except CheckFailed as error:
        log(f"FAIL {error}")
        return 1
    header = [f"# Placement against the floorplan", "", f"Design `{args.design}`, regions from `{args.floorplan}`.", ""]
    verdict = [f"- FAIL {line}" for line in failures] + ["", "FAIL" if failures else "PASS"]
    text = "\n".join(header + lines + [""] + verdict) + "\n"
    if args.output:
        pathlib.Path(args.output).write_text(text)
        log(f"report written to {args.output}")
    else:
        print(text)
    for line in lines:
        if line.startswith("- camera"):
            log(line[2:])
    for line in failures[:CONSOLE_FAILURES]:
        log(f"FAIL {line}")
    if len(failures) > CONSOLE_FAILURES:
        log(f"FAIL {len(failures) - CONSOLE_FAILURES} more failures, listed in {args.output or 'the report'}")
    log("FAIL" if failures else "PASS")
    return 1 if failures else 0


if "ctx" in globals():
    dump_sites(ctx, os.environ.get("PLACEMENT_SITES", "sites.json"))  # noqa: F821
elif __name__ == "__main__":
    sys.exit(main())
