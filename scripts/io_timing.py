#!/usr/bin/env python3
"""Routed delays at the pins of a whole-design run, for the interface budgets."""

import argparse
import collections
import contextlib
import pathlib
import sys
import time

import path_report as timing
from path_report import need, ns, table

CAMERAS = 4
TX_LANES = ("tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_clk")
RX_LANES = ("rx_data[0]", "rx_data[1]", "rx_data[2]")
MATCH_TOLERANCE = 1

# Allowances of the budgets in doc/specification.rst (Sensor link, Output link,
# Frame synchronization) and doc/interface.rst (MISO timing budget, Bus timing,
# Flash read), in ps. A routed figure above its allowance fails the report.
LINK_SKEW_ALLOWANCE = 100
CORE_PERIOD = 10000
CONTROL_PERIOD = 20000
SPI_INPUT_ALLOWANCE = 3000
MISO_ALLOWANCE = 5000
FLASH_OUTPUT_ALLOWANCE = 4000
FLASH_INPUT_ALLOWANCE = 4500

# Control pins: the pin's cell and port, what drives or samples it, and its allowance
CONTROL_OUTPUTS = [
    ("spi_miso", "spi_miso$tr_io", "I", "MISO", MISO_ALLOWANCE),
    ("irq_n", "irq_n$tr_io", "I", "interrupt", CONTROL_PERIOD),
    ("qspi_clk", "flash_clock", "PADDO", "flash clock to USRMCLK", FLASH_OUTPUT_ALLOWANCE),
    ("qspi_clk", "flash_clock", "PADDT", "flash clock enable to USRMCLK", CONTROL_PERIOD),
    ("qspi_cs_n", "qspi_cs_n$tr_io", "I", "flash select", FLASH_OUTPUT_ALLOWANCE),
] + [(f"qspi_io[{bit}]", f"qspi_io[{bit}]$tr_io", port, what, allowance)
     for bit in range(4)
     for port, what, allowance in (("I", "flash data out", FLASH_OUTPUT_ALLOWANCE),
                                   ("T", "flash data enable", CONTROL_PERIOD))]
CONTROL_INPUTS = [
    ("spi_sclk", SPI_INPUT_ALLOWANCE), ("spi_cs_n", SPI_INPUT_ALLOWANCE), ("spi_mosi", SPI_INPUT_ALLOWANCE),
] + [(f"qspi_io[{bit}]", FLASH_INPUT_ALLOWANCE) for bit in range(4)]


def log(message):
    print(f"io_timing: {message}", file=sys.__stdout__, flush=True)


class Design:
    """Cells, nets and routing of the routed netlist, by cell and port."""

    def __init__(self, top, grade):
        self.cells = top["cells"]
        self.names = {}
        self.routings = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)
                    routing = net.get("attributes", {}).get("ROUTING", "")
                    if routing.strip():
                        self.routings[bit] = routing
        self.router = timing.Router(grade)
        self.trees = {}

    def cell(self, name, kind):
        need(name in self.cells, f"cell {name} is missing from the routed netlist")
        cell = self.cells[name]
        need(cell["type"] == kind, f"cell {name} is a {cell['type']}, not a {kind}")
        need(cell.get("attributes", {}).get("NEXTPNR_BEL"), f"cell {name} is not placed")
        return cell

    def bit(self, name, port):
        bits = [bit for bit in self.cells[name].get("connections", {}).get(port, []) if isinstance(bit, int)]
        need(len(bits) == 1, f"{name}.{port} is not connected")
        return bits[0]

    def route(self, source, source_port, sink, sink_port):
        """Routed delay in ps of the net from source.source_port to sink.sink_port."""
        bit = self.bit(source, source_port)
        net = self.names[bit]
        need(self.bit(sink, sink_port) == bit, f"{source}.{source_port} does not drive {sink}.{sink_port}")
        need(bit in self.routings, f"net {net} has no routing")
        if bit not in self.trees:
            self.trees[bit] = self.router.tree(net, self.routings[bit])
        uphill, fanout = self.trees[bit]
        cell = self.cells[sink]
        if cell["type"] == "USRMCLK":
            # The configuration clock pad's input wires are named after the pin
            tile = cell["attributes"]["NEXTPNR_BEL"].rsplit("/", 1)[0]
            candidates = [f"{tile}/J{sink_port}_CCLK"]
        else:
            candidates = timing.sink_wires(cell, sink_port)
        found = [wire for wire in candidates if wire in uphill]
        need(found, f"net {net} is not routed to {sink}.{sink_port} ({candidates[0]})")
        return timing.Router.delay_to(net, uphill, fanout, found[0])

    def site(self, name):
        return self.cells[name]["attributes"]["NEXTPNR_BEL"]

    def pin(self, name):
        return self.cells[name]["attributes"].get("LOC", "-")


def read_clocks(path):
    """Edge clock arrivals at every gearbox, as the skew report wrote them."""
    need(path.is_file(), f"clock delays {path} are missing (make skew-report writes them)")
    clocks = timing.read_json(path, "clock delays")
    need(clocks.get("gearboxes"), f"{path} lists no gearbox")
    need(not clocks.get("errors"), f"{path} has unmeasured clocks: {clocks.get('errors')}")
    return {gearbox["iologic"]: gearbox for gearbox in clocks["gearboxes"]}


def index_report(report):
    """Arrivals at every pin endpoint and from every pad in the report's net timings."""
    arrivals = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", ()):
            arrivals[(endpoint["cell"], endpoint["port"])].append({
                "net": net["net"], "driver": net["driver"], "driver_port": net["port"],
                "launch": net["event"], "capture": endpoint["event"],
                "delay": [round(value * 1000) for value in endpoint["delay"]]})
    return arrivals


def output_link(design, clocks):
    rows, summary = [], []
    for camera in range(CAMERAS):
        at_pin = {}
        skews = []
        for lane in TX_LANES:
            port = f"cam{camera}_{lane}"
            gearbox, pad = port + "$tr_io$IOL", port + "$tr_io"
            cell = design.cell(gearbox, "IOLOGIC")
            design.cell(pad, "TRELLIS_IO")
            need(cell["parameters"].get("MODE") == "ODDRXN", f"{gearbox} is not an ODDRX2F")
            need(gearbox in clocks, f"the clock delays have no ECLK arrival at {gearbox}")
            eclk = clocks[gearbox]["eclk_ps"][0]
            skews.append(eclk - clocks[gearbox]["sclk_ps"][0])
            route = design.route(gearbox, "IOLDO", pad, "IOLDO")
            delay_line = "0 taps" if cell["parameters"].get("DELAY.OUTDEL") == "ENABLED" else "none"
            at_pin[lane] = eclk + route
            rows.append((camera, f"`{port}`", design.pin(pad), design.site(gearbox), delay_line,
                         ns(eclk), ns(route), ns(eclk + route)))
        data = [at_pin[lane] for lane in TX_LANES[:3]]
        lane_skew = max(data) - min(data)
        clock_to_data = [at_pin["tx_clk"] - value for value in data]
        summary.append((camera, lane_skew, min(clock_to_data), max(clock_to_data), min(skews), max(skews)))
    return rows, summary


def input_link(design, clocks):
    rows, summary = [], []
    for camera in range(CAMERAS):
        clock_pad = f"cam{camera}_rx_clk$tr_io"
        design.cell(clock_pad, "TRELLIS_IO")
        data_paths, offsets = [], []
        for lane in RX_LANES:
            port = f"cam{camera}_{lane}"
            gearbox, pad = port + "$tr_io$IOL", port + "$tr_io"
            cell = design.cell(gearbox, "IOLOGIC")
            design.cell(pad, "TRELLIS_IO")
            need(cell["parameters"].get("MODE") == "IDDRXN", f"{gearbox} is not an IDDRX2F")
            need(gearbox in clocks, f"the clock delays have no ECLK arrival at {gearbox}")
            source = clocks[gearbox]["eclk_source"]
            need(source == clock_pad + ".O", f"the ECLK of {gearbox} comes from {source}, not from {clock_pad}")

            # Pad to DELAYF, then DELAYF to IDDRX2F, both inside the IOLOGIC tile
            into_delay = design.route(pad, "O", gearbox, "PADDI")
            into_gearbox = design.route(gearbox, "INDD", gearbox, "DI")
            data = into_delay + into_gearbox
            eclk = clocks[gearbox]["eclk_ps"][0]
            data_paths.append(data)
            offsets.append(eclk - data)
            rows.append((camera, f"`{port}`", design.pin(pad), design.site(gearbox), design.site(clock_pad),
                         ns(into_delay), ns(into_gearbox), ns(data), ns(eclk), ns(eclk - data)))
        summary.append((camera, design.pin(clock_pad), max(data_paths) - min(data_paths), min(offsets), max(offsets)))
    return rows, summary


def pin_output(design, arrivals, grade, cell, port):
    """The report's arrival at an output pin, checked against the routing."""
    found = [entry for entry in arrivals.get((cell, port), ()) if entry["capture"] == "<async>"]
    need(len(found) == 1, f"the report gives {len(found)} arrivals at {cell}.{port}")
    entry = found[0]
    driver = entry["driver"]
    need(driver in design.cells, f"{driver}, which drives {cell}.{port} in the report, is not in the routed netlist")
    route = design.route(driver, entry["driver_port"], cell, port)
    if design.cells[driver]["type"] == "TRELLIS_FF":
        expected = grade.path("SLOGICB", "CLK", "Q0") + route
        need(abs(expected - entry["delay"][1]) <= MATCH_TOLERANCE,
             f"{cell}.{port}: the report gives {ns(entry['delay'][1])} ns, the routing {ns(expected)} ns")
        kind = "flip-flop"
    else:
        kind = design.cells[driver]["type"].replace("TRELLIS_COMB", "LUT")
    return entry, route, kind


def pin_inputs(design, arrivals, grade, pad):
    """The report's arrival at every load of an input pad, checked against the routing."""
    bit = design.bit(pad, "O")
    loads = []
    for (cell, port), entries in arrivals.items():
        for entry in entries:
            if entry["driver"] == pad and entry["driver_port"] == "O":
                loads.append((cell, port, entry))
    need(loads, f"the report has no load of {pad}")
    rows = []
    for cell, port, entry in sorted(loads, key=lambda load: load[:2]):
        need(cell in design.cells and design.bit(cell, port) == bit,
             f"{cell}.{port} is a load of {pad} in the report only")
        route = design.route(pad, "O", cell, port)
        need(abs(route - entry["delay"][1]) <= MATCH_TOLERANCE,
             f"{pad} to {cell}.{port}: the report gives {ns(entry['delay'][1])} ns, the routing {ns(route)} ns")
        kind = design.cells[cell]["type"]
        setup = grade.setup("SLOGICB", "CLK", port + "0") if kind == "TRELLIS_FF" and port in ("M", "DI") else None
        rows.append((cell, port, entry, route, setup))
    return rows


def clock_name(event):
    return event.replace("$glbnet$", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="routed run folder with routed.json, report.json, pnr.log and clocks.json")
    parser.add_argument("--output", help="write the report here instead of the console")
    args = parser.parse_args()
    started = time.time()
    folder = pathlib.Path(args.folder)

    # Read the run and the clock arrivals of the skew report
    clocks = read_clocks(folder / "clocks.json")
    report, _, top, speed = timing.read_run(folder)
    grade = timing.SpeedGrade(timing.find_database(), speed)
    design = Design(top, grade)
    del top
    arrivals = index_report(report)
    log(f"{len(design.cells)} cells, {len(design.routings)} routed nets, {len(clocks)} gearboxes")

    failures = []

    def over(what, value, allowance):
        if value > allowance:
            failures.append(f"{what}: {ns(value)} ns, over the allowance of {ns(allowance)} ns")
            return f"**{ns(value)}** over {ns(allowance)}"
        return ns(value)

    # Measure the links
    log("measuring the output links")
    tx_rows, tx_summary = output_link(design, clocks)
    log("measuring the input links")
    rx_rows, rx_summary = input_link(design, clocks)

    # Measure the frame-sync, reset and I2C pins of each camera
    log("reading the sensor control and control block pins")
    sensor_rows = []
    spread = collections.defaultdict(list)
    for camera in range(CAMERAS):
        for pin, port, what, allowance in (("fsync", "I", "frame sync", CORE_PERIOD),
                                           ("reset_n", "I", "sensor reset", CORE_PERIOD),
                                           ("scl", "T", "I2C clock, pull low", CONTROL_PERIOD),
                                           ("sda", "T", "I2C data, pull low", CONTROL_PERIOD)):
            pad = f"cam{camera}_{pin}$tr_io"
            design.cell(pad, "TRELLIS_IO")
            entry, route, kind = pin_output(design, arrivals, grade, pad, port)
            spread[pin].append(entry["delay"][1])
            sensor_rows.append((camera, f"`cam{camera}_{pin}`", design.pin(pad), what, f"`{entry['driver']}`",
                                kind, clock_name(entry["launch"]), ns(route), ns(entry["delay"][0]),
                                over(f"cam{camera}_{pin}", entry["delay"][1], allowance)))
    input_rows = []
    for camera in range(CAMERAS):
        for pin in ("scl", "sda"):
            pad = f"cam{camera}_{pin}$tr_io"
            for cell, port, entry, route, setup in pin_inputs(design, arrivals, grade, pad):
                total = entry["delay"][1] + (setup or 0)
                input_rows.append((f"`cam{camera}_{pin}`", design.pin(pad), f"`{cell}.{port}`",
                                   clock_name(entry["capture"]), ns(route), ns(setup) if setup is not None else "-",
                                   over(f"cam{camera}_{pin} to {cell}", total, CONTROL_PERIOD)))

    # Measure the control block pins
    control_rows = []
    for pin, cell, port, what, allowance in CONTROL_OUTPUTS:
        design.cell(cell, "USRMCLK" if cell == "flash_clock" else "TRELLIS_IO")
        entry, route, kind = pin_output(design, arrivals, grade, cell, port)
        control_rows.append((f"`{pin}`", design.pin(cell) if cell != "flash_clock" else "CCLK", what,
                             f"`{entry['driver']}`", kind, clock_name(entry["launch"]), ns(route),
                             ns(entry["delay"][0]), over(f"{pin} {what}", entry["delay"][1], allowance)))
    for pin, allowance in CONTROL_INPUTS:
        pad = f"{pin}$tr_io"
        design.cell(pad, "TRELLIS_IO")
        for cell, port, entry, route, setup in pin_inputs(design, arrivals, grade, pad):
            total = entry["delay"][1] + (setup or 0)
            input_rows.append((f"`{pin}`", design.pin(pad), f"`{cell}.{port}`", clock_name(entry["capture"]),
                               ns(route), ns(setup) if setup is not None else "-",
                               over(f"{pin} to {cell}", total, allowance)))

    # Check the link skews
    for camera, lane_skew, low, high, _, _ in tx_summary:
        over(f"camera {camera} output lane-to-lane skew", lane_skew, LINK_SKEW_ALLOWANCE)
        over(f"camera {camera} output clock-to-data skew", max(abs(low), abs(high)), LINK_SKEW_ALLOWANCE)
    for camera, _, lane_spread, _, _ in rx_summary:
        over(f"camera {camera} input data path spread", lane_spread, LINK_SKEW_ALLOWANCE)

    # Write the report
    with open(args.output, "w") if args.output else contextlib.nullcontext(sys.stdout) as out:
        with contextlib.redirect_stdout(out):
            print(f"# Routed delays at the pins, {folder}\n")
            print("Every figure is nextpnr-ecp5's delay model of the routed design: pip delays of the Trellis "
                  "speed-grade database summed along each routed net, the report's arrivals for paths that start "
                  "or end at a flip-flop, and the skew report's edge clock arrivals (`clocks.json`). The model has "
                  "no delay through the I/O buffers, DELAYF, ECLKSYNCB, CLKDIVF, DCCA or the PLL, and a global "
                  "clock arrives at every flip-flop at 0 ns, so each figure starts at the clock source or at the "
                  "pad's input wire.\n")

            print("## Output links\n")
            table(["Camera", "Pin", "Site", "ODDRX2F", "Output DELAYF", "ECLK at ODDRX2F (ns)",
                   "ODDRX2F to pad (ns)", "At the pad (ns)"], tx_rows)
            table(["Camera", "Lane-to-lane skew (ns)", "Clock less data, least (ns)", "Clock less data, most (ns)",
                   "ECLK less SCLK at the ODDRX2F (ns)"],
                  [(camera, ns(skew), ns(low), ns(high),
                    ns(low_skew) if low_skew == high_skew else f"{ns(low_skew)} to {ns(high_skew)}")
                   for camera, skew, low, high, low_skew, high_skew in tx_summary])

            print("## Input links\n")
            table(["Camera", "Pin", "Site", "IDDRX2F and DELAYF", "Clock pad", "Pad to DELAYF (ns)",
                   "DELAYF to IDDRX2F (ns)", "Data path at tap 0 (ns)", "Clock pad to ECLK (ns)",
                   "ECLK less data (ns)"], rx_rows)
            table(["Camera", "Clock pin", "Data path spread (ns)", "ECLK less data, least (ns)",
                   "ECLK less data, most (ns)"],
                  [(camera, pin, ns(lane_spread), ns(low), ns(high))
                   for camera, pin, lane_spread, low, high in rx_summary])

            print("## Sensor control outputs\n")
            table(["Camera", "Pin", "Site", "Function", "Launched by", "Cell", "Clock", "Last net (ns)",
                   "Clock to pad, least (ns)", "Clock to pad, most (ns)"], sensor_rows)
            table(["Pins", "Clock to pad, least of the four (ns)", "Most of the four (ns)", "Spread (ns)"],
                  [(f"`cam*_{pin}`", ns(min(values)), ns(max(values)), ns(max(values) - min(values)))
                   for pin, values in spread.items()])

            print("## Control block outputs\n")
            table(["Pin", "Site", "Function", "Launched by", "Cell", "Clock", "Last net (ns)",
                   "Clock to pad, least (ns)", "Clock to pad, most (ns)"], control_rows)

            print("## Inputs, pad to first flip-flop\n")
            table(["Pin", "Site", "First load", "Clock", "Pad to load (ns)", "Setup (ns)", "Pad to load with setup (ns)"],
                  input_rows)

            if failures:
                print("## Over an allowance\n")
                for line in failures:
                    print(f"- {line}")
                print()
    for line in failures:
        log(f"FAIL {line}")
    log(f"{len(tx_rows)} output link pins, {len(rx_rows)} input link pins, "
        f"{len(sensor_rows) + len(control_rows)} control outputs and {len(input_rows)} input loads in "
        f"{time.time() - started:.0f} s, {len(failures)} over an allowance")
    need(not failures, f"{len(failures)} routed figures over their allowance")
    return 0


if __name__ == "__main__":
    timing.run(main, log)
