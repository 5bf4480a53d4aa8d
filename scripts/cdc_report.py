#!/usr/bin/env python3
"""Clock-domain crossings of a routed run, one by one, against their bounds."""

import argparse
import collections
import contextlib
import pathlib
import re
import sys
import time

import path_report as timing
from path_report import ASYNC, need, ns, table

# One receive start step, in core cycles
SEQUENCE_STEP_CORE_CYCLES = 16
CORE = "$glbnet$clk_core"

# The H_ACTIVE bound is the window of the top-level check, read from the testbench, so that the check
# always proves the value static for at least the bound
H_ACTIVE_WINDOW = re.compile(r"^\s*localparam integer H_ACTIVE_STATIC_NS = (\d+);", re.M)
H_ACTIVE_STATIC_NS = None


def log(message):
    """Progress on the console, and in the report when it goes to a file."""
    line = f"cdc_report: {message}"
    print(line, file=sys.__stdout__, flush=True)
    if sys.stdout is not sys.__stdout__:
        print(line)


class Crossing:
    """One kind of crossing: where it starts and ends, its row and its bound."""

    def __init__(self, name, row, start, end, bound, evidence="", launch=None, required=True, spread=False,
                 capture=None):
        self.name = name
        # Check the spread of one source's arrivals in one clock domain, not each delay
        self.spread = spread
        self.row = row
        self.start = re.compile(start)
        self.end = re.compile(end)
        self.launch = re.compile(launch) if launch else None
        self.capture = re.compile(capture) if capture else None
        self.bound = bound
        self.evidence = evidence
        self.required = required

    def matches(self, start, end, launch, capture):
        if self.launch and not self.launch.search(launch):
            return False
        if self.capture and not self.capture.search(capture):
            return False
        return bool(self.start.search(start) and self.end.search(end))


CAMERA = r"gen_camera\[\d\]\.channel\."

# Bound rules, each in ps from the launch and capture periods (None for a pin)
RULES = {
    "faster clock": lambda launch, capture: min(p for p in (launch, capture) if p),
    "capture clock": lambda launch, capture: capture,
    "two core periods": lambda launch, capture: 2 * PERIODS[CORE],
    "two capture periods": lambda launch, capture: 2 * capture,
    "H_ACTIVE check window": lambda launch, capture: H_ACTIVE_STATIC_NS * 1000,
    "sequence step": lambda launch, capture: SEQUENCE_STEP_CORE_CYCLES * PERIODS[CORE],
    "edge clock period": lambda launch, capture: launch // 2,
}
PERIODS = {}

CROSSINGS = [
    # Dual-clock FIFOs
    Crossing("Gray pointer bit", "rx *i* to core",
             CAMERA + r"receiver\.fifo\.(write|read)_gray", r"receiver\.fifo\.(read|write)_side_sync\.capture",
             "faster clock"),
    Crossing("FIFO flush handshake", "rx *i* to core",
             CAMERA + r"receiver\.fifo\.(write_request|write_ack|read_state)",
             r"receiver\.fifo\.(read|write)_side_sync\.capture", "faster clock"),
    Crossing("Gray pointer bit", "core to tx *i*",
             CAMERA + r"transmitter\.fifo\.(write|read)_gray", r"transmitter\.fifo\.(read|write)_side_sync\.capture",
             "faster clock"),
    Crossing("FIFO flush handshake", "core to tx *i*",
             CAMERA + r"transmitter\.fifo\.(write_request|write_ack|read_state)",
             r"transmitter\.fifo\.(read|write)_side_sync\.capture", "faster clock"),

    # Toggles and levels between the camera domains and the core
    Crossing("line strobe toggle", "core line strobe to tx *i*",
             CAMERA + r"line_toggle", r"transmitter\.line_sync\.capture", "faster clock"),
    Crossing("clock-present toggle", "rx clock present to core",
             CAMERA + r"receiver\.clock_toggle", r"monitor\.toggle_sync_inst\.capture", "faster clock"),
    Crossing("rx status level", "rx status to core",
             CAMERA + r"receiver\.(locked|state|reset_to_core\.data_in)",
             r"receiver\.(status_to_core|reset_to_core)\.capture", "faster clock"),
    Crossing("relock request toggle", "core relock request to rx *i*",
             CAMERA + r"receiver\.relock_sync\.toggle", r"receiver\.relock_sync\.stages", "faster clock"),

    # Control block
    Crossing("settings handshake", "control to core settings handshake",
             r"^settings_crossing\.(request|acknowledge|ready_level)",
             r"^settings_crossing\.(request_sync|acknowledge_sync|ready_sync)", "faster clock"),
    Crossing("settings holding register", "control to core settings",
             r"^settings_crossing\.holding", r".", "two core periods",
             evidence="`tb_ctrl` check 'holding register steady at every capture' (`make unit-ctrl`)",
             launch=r"^clk_ctrl$", capture=r"^clk_core$"),
    Crossing("reset request toggle", "control to core reset requests",
             r"^gen_camera\[\d\]\.(rx_restart_sync|pipeline_request_sync)\.toggle",
             r"^gen_camera\[\d\]\.(rx_restart_sync|pipeline_request_sync)\.stages", "faster clock"),
    Crossing("timing restart toggle", "timing restart, control to core",
             r"^restart_sync\.toggle", r"^restart_sync\.stages", "faster clock"),
    Crossing("status level or event toggle", "core to control status",
             r".", r"^control\.(level_meta|toggle_meta)", "faster clock", launch=r"^clk_core$"),
    Crossing("active-tile count", "core LED-flicker status to control",
             r".", r"^control\.flicker_tiles", "two capture periods",
             evidence="`tb_ctrl` check 'each count steady for two control cycles at its sample' (`make unit-ctrl`, "
                      "fails on the `flicker-sample-early` copy of `make unit-ctrl-mutants`)",
             launch=r"^clk_core$", capture=r"^clk_ctrl$"),
    Crossing("underrun event toggle", "tx *i* to control status",
             CAMERA + r"tx_underrun_toggle", r"^control\.toggle_meta", "faster clock"),
    Crossing("statistics shown-buffer code", "core statistics to control",
             CAMERA + r"stats\.shown(?!_meta|_sync)", CAMERA + r"stats\.shown_meta", "faster clock"),

    # Data static when read. The block RAM crossings have no routed path, so their rows carry only
    # the evidence.
    Crossing("statistics double buffer", "core statistics to control", r"(?!)", r"(?!)", "faster clock",
             evidence="unit test check 'no buffer quarter read while written', none within 20 ns "
                      "(`make unit-stats`, fails on `make unit-stats-broken-shown`)", required=False),
    Crossing("table RAM write port", "control to table RAMs", r"(?!)", r"(?!)", "faster clock",
             evidence="top-level check 'table writes, none while live or within three line strobes before a "
                      "pixel that is not gray reaches the transmitter' in every top-level "
                      "case of the RTL (fails on `make tb-table-broken`)", required=False),
    Crossing("H_ACTIVE", "``H_ACTIVE`` to tx *i*",
             CAMERA + r"h_active", CAMERA + r"transmitter\.", "H_ACTIVE check window",
             evidence="top-level check 'H_ACTIVE held {window} ns before and one tx SCLK after each row start' "
                      "in every top-level case of the RTL (fails on `make tb-hactive-broken` and "
                      "`make tb-hactive-broken-hold`)"),

    # Resets
    Crossing("reset request", "reset requests",
             r"^(rst_n(\$|$)|control\.bank\.reset_tx|" + CAMERA + r"(monitor\.rx_hold|rx_sequencer\.gearbox_reset))",
             r"(reset_sync\.stages|_reset_sync\.stages|request_sync\.stages|tx_sequencer\.|"
             r"reset_to_core\.data_in|^control\.bank\.reset|^core_reset)[^ ]*\.LSR$",
             "capture clock", spread=True),

    # Gearbox start sequences
    Crossing("receive gearbox sequence", "receive gearbox start",
             CAMERA + r"rx_sequencer\.(eclk_stop|gearbox_reset)",
             r"(rx_gearbox\.edge_sync\.STOP|rx_gearbox\.divider\.RST|^cam\d_rx_data\[\d\].*\.LSR)$",
             "sequence step"),
    Crossing("transmit STOP release", "transmit gearbox start",
             CAMERA + r"tx_sequencer\.eclk_stop", r"clocks\.gen_tx_edge\[\d\]\.edge_sync\.STOP$",
             "edge clock period"),

    # Pins sampled by the control clock
    Crossing("SPI pin synchronizer", "SPI pins to control",
             r"^spi_(sclk|cs_n|mosi)(\$|$)", r"^control\.spi\.(sclk|cs|mosi)_sync", "capture clock"),
    Crossing("I2C pin synchronizer", "I2C pins to control",
             r"^cam\d_(scl|sda)(\$|$)", r"^control\.sensor\[\d\]\.i2c\.(scl|sda)_sync", "capture clock"),
    Crossing("flash data input", "flash data to control",
             r"^qspi_io(\[\d\])?(\$|$)", r"^control\.loader\.word", "capture clock",
             evidence="`make unit-loader` drives unknown data outside the flash's valid window and passes, "
                      "and fails with the data valid after the sampling edge (`make unit-loader-late`)"),
]

# Paths to output pins are interface timing, not crossings, and are listed apart
PIN_SUFFIX = re.compile(r"\$tr_io.*$|\$TRELLIS_IO.*$")
OUTPUT_PIN = re.compile(r"^(cam\d_(fsync|reset_n|scl|sda)|irq_n|spi_miso|i2c_\w+|qspi_\w+(\[\d\])?)(\$\w+)?\.(I|T)$")


def read_h_active_window(path):
    """The window of the top-level H_ACTIVE check in ns."""
    need(path.is_file(), f"testbench {path} is missing")
    found = H_ACTIVE_WINDOW.findall(path.read_text())
    need(len(found) == 1, f"{path} has {len(found)} H_ACTIVE_STATIC_NS definitions, not 1")
    return int(found[0])


def read_crossing_table(path):
    """Rows of the list-table 'Clock crossings': crossing -> (mechanism, bound)."""
    need(path.is_file(), f"specification {path} is missing")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. list-table:: Clock crossings"]
    need(len(starts) == 1, f"{path} has {len(starts)} 'Clock crossings' list-tables")
    rows, cells = [], None
    for line in lines[starts[0] + 1:]:
        if line and not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith("* - "):
            cells = [text[4:]]
            rows.append(cells)
        elif text.startswith("- ") and cells is not None:
            cells.append(text[2:])
        elif text and cells is not None and not text.startswith(":"):
            cells[-1] += " " + text
    need(rows and rows[0][0] == "Crossing", f"{path}: the crossing table has no 'Crossing' header row")
    table_rows = {}
    for cells in rows[1:]:
        need(len(cells) == 3, f"{path}: crossing row '{cells[0]}' has {len(cells)} cells, not 3")
        table_rows[cells[0]] = (cells[1], cells[2])
    return table_rows


def stated_bound(text):
    """The figure in parentheses of a bound cell, in ps, or None."""
    match = re.search(r"\(([\d.,]+) (ns|µs)\)", text)
    if not match:
        return None
    value = float(match.group(1).replace(",", ""))
    return round(value * (1000 if match.group(2) == "ns" else 1000000))


def crossing_pairs(graph, models, clocks, order, arrival, ends):
    """Every (start, end) pair whose launch clock differs from its capture clock."""
    fanin = [[] for _ in graph.pins]
    for source, edges in enumerate(graph.fanout):
        for sink, delay, _ in edges:
            fanin[sink].append((source, delay))
    position = {node: index for index, node in enumerate(order)}

    # Launch of every start pin and its clock-to-out
    launches = {}
    for name, model in models.items():
        for port, (_, _, figure) in model.register_outputs.items():
            launches[graph.index[(name, port)]] = (clocks[(name, port)], figure.value)
        for port in model.starts:
            launches[graph.index[(name, port)]] = (ASYNC, 0)

    pairs = []
    for node, capture, setup in ends:
        foreign = [launch for launch in (arrival[node] or {})
                   if launch == ASYNC or capture == ASYNC or launch[0] != capture[0]]
        foreign = [launch for launch in foreign if launch != capture]
        if not foreign:
            continue

        # Collect the fan-in cone back to its start pins
        cone, stack = {node}, [node]
        while stack:
            current = stack.pop()
            if current in launches and current != node:
                continue
            for source, _ in fanin[current]:
                if source not in cone:
                    cone.add(source)
                    stack.append(source)
        ordered = sorted(cone, key=position.__getitem__)

        # Longest path from each foreign start to the endpoint
        for start in [pin for pin in ordered if pin in launches and launches[pin][0] in foreign]:
            distance = {start: launches[start][1]}
            for current in ordered:
                if current not in distance or (current in launches and current != start):
                    continue
                for sink, delay, _ in graph.fanout[current]:
                    if sink in cone and distance[current] + delay > distance.get(sink, -1):
                        distance[sink] = distance[current] + delay
            if node in distance:
                pairs.append((start, node, launches[start][0], capture, distance[node] + setup))
    return pairs


def clock_label(event):
    if event == ASYNC:
        return "pin"
    return event[0].replace("$glbnet$", "").replace(".channel.", ".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="run folder holding report.json, routed.json and pnr.log")
    parser.add_argument("--spec", default="doc/specification.rst", help="specification with the crossing table")
    parser.add_argument("--output", help="write the tables here instead of to standard output")
    parser.add_argument("--testbench", default="sim/tb/tb_top.v", help="top-level testbench with the H_ACTIVE check")
    # Options for showing that the report fails
    parser.add_argument("--bound-scale", type=float, default=1.0, help="multiply every bound (test only)")
    parser.add_argument("--drop-crossing", action="append", default=[], help="leave out a crossing by name (test only)")
    parser.add_argument("--open-crossing", action="append", default=[],
                        help="take away a crossing's evidence by name (test only)")
    args = parser.parse_args()
    for name in args.drop_crossing + args.open_crossing:
        need(any(kind.name == name for kind in CROSSINGS), f"no crossing named '{name}'")
    global H_ACTIVE_STATIC_NS
    H_ACTIVE_STATIC_NS = read_h_active_window(pathlib.Path(args.testbench))
    log(f"H_ACTIVE check window {H_ACTIVE_STATIC_NS} ns in {args.testbench}")
    for kind in CROSSINGS:
        kind.evidence = kind.evidence.replace("{window}", str(H_ACTIVE_STATIC_NS))
        if kind.name in args.open_crossing:
            kind.evidence = "OPEN: evidence taken away for the test"
    crossings = [kind for kind in CROSSINGS if kind.name not in args.drop_crossing]
    if args.bound_scale != 1.0 or crossings != CROSSINGS or args.open_crossing:
        log(f"test run: bounds scaled by {args.bound_scale}, left out: {', '.join(args.drop_crossing) or 'none'}, "
            f"evidence taken away: {', '.join(args.open_crossing) or 'none'}")
    started = time.time()

    spec = read_crossing_table(pathlib.Path(args.spec))
    log(f"{len(spec)} rows in the specification's crossing table")
    report, log_fmax, design, speed = timing.read_run(pathlib.Path(args.folder))
    for clock, result in report["fmax"].items():
        PERIODS[clock] = round(1000000 / result["constraint"])
    need(CORE in PERIODS, f"the report does not time {CORE}")
    grade = timing.SpeedGrade(timing.find_database(), speed)
    graph, models, clocks = timing.build_graph(design, grade)
    del design
    order = timing.topological_order(graph)
    arrival = timing.propagate(graph, models, clocks, order)
    ends = timing.endpoints(graph, models, clocks)
    output = open(args.output, "w") if args.output else contextlib.nullcontext(sys.stdout)
    with output as handle, contextlib.redirect_stdout(handle):
        timing.check_nextpnr(report, log_fmax, graph, models, arrival, ends)
        log(f"checked against nextpnr after {time.time() - started:.0f} s")
        pairs = crossing_pairs(graph, models, clocks, order, arrival, ends)
        log(f"{len(pairs)} crossing paths found after {time.time() - started:.0f} s")
        failures, rows, unmatched, outputs, open_items = match_and_print(pairs, graph, spec, crossings,
                                                                         args.bound_scale)
        # A crossing whose data is only argued to be static fails until a check shows it
        for kind in open_items:
            log(f"OPEN {kind.name}: {kind.evidence}")
            failures.append(f"{kind.name} ({kind.row}): open, {kind.evidence}")
        for line in failures:
            log(f"FAIL {line}")
        over = sum(row[7] > row[6] for row in rows)
        log(f"{len(rows)} crossing paths, {over} over their bound, {len(unmatched)} unmatched, "
            f"{len(outputs)} output pin paths, {len(open_items)} open, done in {time.time() - started:.0f} s")
        log("FAIL" if failures else "PASS")
    return 1 if failures else 0


def match_and_print(pairs, graph, spec, crossings, bound_scale):

    # Match each path to its crossing and bound
    failures = []
    rows, outputs, unmatched = [], [], []
    per_kind = collections.OrderedDict((id(kind), []) for kind in crossings)
    for start, end, launch, capture, delay in pairs:
        start_text, (end_cell, end_port) = graph.pins[start][0], graph.pins[end]
        end_text = f"{end_cell}.{end_port}"
        if capture == ASYNC and OUTPUT_PIN.search(f"{PIN_SUFFIX.sub('', end_cell)}.{end_port}"):
            outputs.append((start_text, end_text, clock_label(launch), delay))
            continue
        kinds = [kind for kind in crossings
                 if kind.matches(start_text, end_text, clock_label(launch), clock_label(capture))]
        if not kinds:
            unmatched.append((start_text, end_text, clock_label(launch), clock_label(capture), delay))
            continue
        kind = kinds[0]
        launch_period = PERIODS.get(launch[0]) if launch != ASYNC else None
        capture_period = PERIODS.get(capture[0]) if capture != ASYNC else None
        bound = round(RULES[kind.bound](launch_period, capture_period) * bound_scale)
        need(bound, f"no bound for {start_text} -> {end_text} ({kind.bound} without a clock)")
        row = [kind, start_text, end_text, clock_label(launch), clock_label(capture), delay, bound, delay]
        rows.append(row)
        per_kind[id(kind)].append(row)

    # Turn each spread crossing's delay into its lateness after the earliest of its group
    earliest = {}
    for row in rows:
        if row[0].spread:
            key = (id(row[0]), row[1], row[4])
            earliest[key] = min(earliest.get(key, row[5]), row[5])
    for row in rows:
        if row[0].spread:
            row[7] = row[5] - earliest[(id(row[0]), row[1], row[4])]

    # Check every crossing against the specification's table
    print("\n## Crossings against the specification's table\n")
    summary = []
    for kind in crossings:
        found = per_kind[id(kind)]
        mechanism, bound_text = spec.get(kind.row, (None, None))
        verdict = "ok"
        if bound_text is None:
            verdict = "FAIL, no row in the table"
        elif not bound_text.strip() or bound_text.lower().startswith("none"):
            verdict = "FAIL, the table gives no bound"
        elif not found and kind.required:
            verdict = "FAIL, no path found"
        elif found:
            stated = stated_bound(bound_text)
            if stated is not None and any(abs(stated - row[6]) > stated * 0.01 for row in found):
                verdict = f"FAIL, the table states {ns(stated)} ns"
            over = [row for row in found if row[7] > row[6]]
            if over:
                verdict = f"FAIL, {len(over)} over the bound"
        if verdict != "ok":
            failures.append(f"{kind.name} ({kind.row}): {verdict}")
        worst = max(found, key=lambda row: row[7] - row[6]) if found else None
        summary.append((kind.row, kind.name, len(found), ns(max(row[5] for row in found)) if found else "-",
                        ns(worst[7]) if worst else "-", ns(worst[6]) if worst else "-",
                        ns(worst[6] - worst[7]) if worst else "-", verdict, kind.evidence or "-"))
    table(["Table row", "Crossing", "Paths", "Longest delay (ns)", "Worst checked (ns)", "Bound (ns)",
           "Least slack (ns)", "Result", "Stable when read"], summary)
    print("The checked figure is the delay, or for a reset request its arrival after the earliest "
          "arrival of the same request in the same clock domain.\n")

    # Skew of each Gray pointer
    print("## Gray pointer skew\n")
    buses = collections.defaultdict(list)
    for kind, start_text, end_text, launch, capture, delay, bound, _ in rows:
        if kind.name == "Gray pointer bit":
            bus = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", start_text)
            buses[(bus, launch, capture, bound)].append(delay)
    skew_rows = []
    for (bus, launch, capture, bound), delays in sorted(buses.items()):
        skew = max(delays) - min(delays)
        good = skew < bound
        if not good:
            failures.append(f"Gray pointer {bus}: skew {ns(skew)} ns")
        skew_rows.append((bus, launch, capture, len(delays), ns(min(delays)), ns(max(delays)), ns(skew),
                          ns(bound), "ok" if good else "FAIL"))
    table(["Pointer", "Launch", "Capture", "Bits", "Least (ns)", "Most (ns)", "Skew (ns)", "Bound (ns)", "Result"],
          skew_rows)

    # Every crossing path
    print("## Every crossing path\n")
    listed = sorted(rows, key=lambda row: (crossings.index(row[0]), row[3], row[1], row[2]))
    table(["#", "Crossing", "Start", "End", "Launch", "Capture", "Delay (ns)", "Checked (ns)", "Bound (ns)",
           "Slack (ns)", "Result"],
          [(number, kind.name, start, end, launch, capture, ns(delay), ns(checked), ns(bound), ns(bound - checked),
            "ok" if checked <= bound else "FAIL")
           for number, (kind, start, end, launch, capture, delay, bound, checked) in enumerate(listed, 1)])

    print("## Paths to output pins (interface timing, not crossings)\n")
    table(["Start", "Pin", "Launch", "Delay (ns)"],
          [(start, end, launch, ns(delay)) for start, end, launch, delay in sorted(outputs)])

    if unmatched:
        print("## Unmatched crossing paths\n")
        table(["Start", "End", "Launch", "Capture", "Delay (ns)"],
              [(start, end, launch, capture, ns(delay)) for start, end, launch, capture, delay in unmatched])
        failures.append(f"{len(unmatched)} crossing paths match no crossing of the table, "
                        f"for example {unmatched[0][0]} -> {unmatched[0][1]}")

    open_items = [kind for kind in crossings if kind.evidence.startswith("OPEN")]
    return failures, rows, unmatched, outputs, open_items



if __name__ == "__main__":
    timing.run(main, log)
