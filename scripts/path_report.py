#!/usr/bin/env python3
"""Failing-endpoint report of a routed nextpnr-ecp5 run."""

import argparse
import collections
import json
import os
import pathlib
import re
import shutil
import sys
import time

# Where the figures come from
#
# The graph repeats nextpnr-ecp5's own timing model, so its figures are the ones
# nextpnr used in the run:
#   - Cell delays and setup times are read from the Trellis speed-grade database
#     (cells.json), which nextpnr's chip database is built from, and split into
#     LUT halves as nextpnr splits a slice. The IOLOGIC figures are constants
#     inside nextpnr and are repeated below.
#   - Routed delays are summed pip by pip along each routed net, with the pip
#     class delay and per-fanout adder of the same database (interconnect.json).
#   - Every clock-to-output, logic, routing and setup step of every path in the
#     report's critical_paths must equal these figures within STEP_TOLERANCE,
#     and every endpoint's arrival must equal detailed_net_timings within
#     ENDPOINT_TOLERANCE. The printed cell figures table shows the source of
#     each figure and how many critical path steps confirmed it.
# detailed_net_timings gives only the arrival time at each register endpoint, not
# the delay of each routed connection, so routed delays cannot be read from it.

IOLOGIC_CLOCK_TO_OUTPUT = 500
IOLOGIC_SETUP = 100
DEFAULT_PIP = (50, 0)
STEP_TOLERANCE = 1
ENDPOINT_TOLERANCE = 1
WORST_PATH_TOLERANCE = 0.05
UNIT_DEPTH = 3
ASYNC = ("<async>", "")
DATABASE = "speed-grade database"
CONSTANT = "nextpnr constant"


class CheckFailed(Exception):
    pass


def log(message):
    print(f"path_report: {message}", flush=True)


def need(condition, message):
    if not condition:
        raise CheckFailed(message)


def event_name(domain):
    return "<async>" if domain == ASYNC else f"{domain[1]} {domain[0]}"


def parse_event(text):
    if text == "<async>":
        return ASYNC
    edge, _, clock = text.partition(" ")
    need(edge in ("posedge", "negedge") and clock, f"unparsed clock event '{text}'")
    return (clock, edge)


def number(text):
    text = str(text).strip()
    if len(text) >= 32 and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


def read_json(path, what):
    need(path.is_file(), f"{what} {path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckFailed(f"{what} {path} is not valid JSON ({error})")


# Speed-grade database

def find_database():
    if os.environ.get("TRELLIS_DB"):
        root = pathlib.Path(os.environ["TRELLIS_DB"])
    else:
        tool = shutil.which("nextpnr-ecp5") or shutil.which("ecppack")
        need(tool, "neither TRELLIS_DB nor nextpnr-ecp5 on PATH locates the Trellis database")
        root = pathlib.Path(tool).resolve().parent.parent / "share" / "trellis" / "database"
    need((root / "ECP5" / "timing").is_dir(), f"no ECP5 timing data under {root}")
    return root / "ECP5" / "timing"


class SpeedGrade:
    def __init__(self, timing_root, grade):
        folder = timing_root / f"speed_{grade}"
        log(f"reading speed grade {grade} from {folder}")
        self.paths = {}
        self.setups = {}
        for cell, entries in read_json(folder / "cells.json", "cell timing").items():
            for entry in entries:
                if entry["type"] == "IOPath":
                    source = entry["from_pin"]
                    source = source[1] if isinstance(source, list) else source
                    delay = min(entry["rising"][2], entry["falling"][2])
                    self.paths.setdefault((cell, source, entry["to_pin"]), delay)
                elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                    self.setups.setdefault((cell, entry["clock"][1], entry["pin"]), entry["setup"][2])
        self.split_slice()

        # Index pip classes by the speed 6 list, as nextpnr does: a class missing
        # from it, or from this grade, takes the 50 ps default.
        listed = set(read_json(timing_root / "speed_6" / "interconnect.json", "pip timing"))
        self.pip_classes = {"zero": (0, 0)}
        for name, data in read_json(folder / "interconnect.json", "pip timing").items():
            if name in listed:
                self.pip_classes[name] = (int(data["delay"][2] * 1.1), int(data["fanout"][2]))

    def path(self, cell, source, sink):
        key = (cell, source, sink)
        need(key in self.paths, f"speed-grade data has no delay {cell} {source} -> {sink}")
        return self.paths[key]

    def setup(self, cell, clock, pin):
        key = (cell, clock, pin)
        need(key in self.setups, f"speed-grade data has no setup time {cell} {pin} to {clock}")
        return self.setups[key]

    def split_slice(self):
        # Give the second carry half no ripple delay of its own, as nextpnr does,
        # because the slice's FCI to FCO delay is already counted in the first.
        logic, carry = "SLOGICB", "SCCU2C"
        comb, carry0, carry1 = {}, {}, {}
        for pin in "ABCD":
            comb[(pin, "F")] = self.path(logic, pin + "0", "F0")
            comb[(pin, "OFX")] = self.path(logic, pin + "0", "OFX0")
            carry0[(pin, "F")] = self.path(carry, pin + "0", "F0")
            carry0[(pin, "FCO")] = self.path(carry, pin + "0", "FCO")
            carry1[(pin, "F")] = self.path(carry, pin + "1", "F1")
            carry1[(pin, "FCO")] = self.path(carry, pin + "1", "FCO")
        comb[("M", "OFX")] = self.path(logic, "M0", "OFX0")
        comb[("F1", "OFX")] = self.path(logic, "A1", "OFX0") - self.path(logic, "A1", "F1")
        comb[("FXA", "OFX")] = self.path(logic, "FXA", "OFX1")
        comb[("FXB", "OFX")] = self.path(logic, "FXB", "OFX1")
        carry0[("FCI", "F")] = self.path(carry, "FCI", "F0")
        carry0[("FCI", "FCO")] = self.path(carry, "FCI", "FCO")
        carry1[("FCI", "F")] = self.path(carry, "FCI", "F1") - self.path(carry, "FCI", "FCO")
        carry1[("FCI", "FCO")] = 0
        self.comb = {"LUT": comb, "carry half 0": carry0, "carry half 1": carry1}


# Cell timing model

class Figure:
    """One cell figure, named for the report, with its uses and confirmations."""

    table = {}

    def __new__(cls, cell, what, value, source=DATABASE):
        key = (cell, re.sub(r"\d+", "#", what), value, source)
        if key not in cls.table:
            figure = super().__new__(cls)
            figure.key, figure.value, figure.uses, figure.confirmed = key, value, 0, 0
            cls.table[key] = figure
        return cls.table[key]


class CellTiming:
    def __init__(self):
        self.arcs = []
        self.register_inputs = {}
        self.register_outputs = {}
        self.starts = set()
        self.ends = set()


SLICE_COMB_INPUTS = {"A", "B", "C", "D", "FCI", "FXA", "FXB", "F1", "M"}
SLICE_RAM_INPUTS = {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
RAMW_ARCS = {"A0": "WADO3", "A1": "WDO1", "B0": "WADO1", "B1": "WDO3",
             "C0": "WADO2", "C1": "WDO0", "D0": "WADO0", "D1": "WDO2"}
IOLOGIC_IGNORED = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
MULT_IGNORED = re.compile(r"C\d+|SRI[AB]\d+|SOURCE[AB]|SRO[AB]\d+|RO[ABC]\d+|SIGNEDP")
MULT_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK")


def edge_of(params, name, default):
    return "negedge" if params.get(name, default).strip() in ("INV", "0") else "posedge"


def mult_timing(params):
    registered = [params.get(name, "NONE").strip() != "NONE" for name in MULT_REGISTERS]
    both_inputs, output = registered[0] and registered[1], registered[2]
    if both_inputs and output:
        return "ALL"
    if both_inputs:
        return "INPUT"
    if output:
        return "OUTPUT"
    return "NONE"


def cell_timing(name, cell, ports, grade):
    """Classify the connected ports of one cell and give their figures in ps."""
    kind = cell["type"]
    params = cell.get("parameters", {})
    directions = cell.get("port_directions", {})
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    timing = CellTiming()
    connected = set(ports)
    unknown = []

    if kind == "TRELLIS_COMB":
        mode = params.get("MODE", "LOGIC").strip()
        half = "LUT"
        if mode == "CCU2":
            half = "carry half 1" if bel.endswith(".K1") else "carry half 0"
        table = grade.comb[half]
        for port in connected:
            if port in SLICE_COMB_INPUTS:
                for output in ("F", "FCO", "OFX"):
                    if output in connected and (port, output) in table:
                        figure = Figure(half, f"{port} to {output}", table[(port, output)])
                        timing.arcs.append((port, output, figure))
            elif port in SLICE_RAM_INPUTS:
                pin = "WD0" if port == "WD" else port
                figure = Figure("distributed RAM", f"setup {port}", grade.setup("SDPRAME", "WCK", pin))
                timing.register_inputs[port] = ("WCK", edge_of(params, "WCKMUX", "WCK"), figure)
            elif port not in ("F", "FCO", "OFX", "WCK", "DI0", "DI1"):
                unknown.append(port)

    elif kind == "TRELLIS_FF":
        edge = edge_of(params, "CLKMUX", "CLK")
        for port in connected:
            if port in ("DI", "M", "CE", "LSR"):
                pin = {"DI": "DI0", "M": "M0"}.get(port, port)
                figure = Figure("flip-flop", f"setup {port}", grade.setup("SLOGICB", "CLK", pin))
                timing.register_inputs[port] = ("CLK", edge, figure)
            elif port == "Q":
                figure = Figure("flip-flop", "CLK to Q", grade.path("SLOGICB", "CLK", "Q0"))
                timing.register_outputs[port] = ("CLK", edge, figure)
            elif port != "CLK":
                unknown.append(port)

    elif kind == "TRELLIS_RAMW":
        for port in connected:
            if port in RAMW_ARCS:
                if RAMW_ARCS[port] in connected:
                    figure = Figure("RAM write port", "input to output", grade.path("SRAMWB", port, RAMW_ARCS[port]))
                    timing.arcs.append((port, RAMW_ARCS[port], figure))
            elif port not in RAMW_ARCS.values():
                unknown.append(port)

    elif kind == "DP16KD":
        modes = (params.get("REGMODE_A", "NOREG").strip(), params.get("REGMODE_B", "NOREG").strip())
        timing_id = "DP16KD:REGMODE_A={},REGMODE_B={}".format(*modes)
        label = "block RAM {}/{}".format(*modes)
        pseudo_dual = number(params.get("DATA_WIDTH_A", "0")) == 36
        for port in connected:
            if port in ("CLKA", "CLKB"):
                continue
            letter = port.rstrip("0123456789")[-1:]
            if letter not in ("A", "B"):
                unknown.append(port)
                continue
            half = "CLK" + letter
            clock = half
            output = directions.get(port) == "output"
            # Time the read side on CLKB in pseudo dual-port mode, outputs included,
            # but keep the figure of the port's own half, as nextpnr does.
            if pseudo_dual:
                read_side = output or port in ("OCEB", "CEB") or (port.startswith("ADB") and int(port[3:]) >= 5)
                clock = "CLKB" if read_side else "CLKA"
            edge = edge_of(params, clock + "MUX", clock)
            if output:
                figure = Figure(label, f"{half} to {port}", grade.path(timing_id, half, port))
                timing.register_outputs[port] = (clock, edge, figure)
            else:
                figure = Figure(label, f"setup {port}", grade.setup(timing_id, half, port))
                timing.register_inputs[port] = (clock, edge, figure)

    elif kind == "MULT18X18D":
        registers = mult_timing(params)
        timing_id = f"MULT18X18D:REGS={registers}"
        label = f"multiplier, registers {registers.lower()}"
        clocked = registers != "NONE"
        outputs = [port for port in connected if re.fullmatch(r"P\d+", port)]
        for port in connected:
            operand = re.fullmatch(r"([AB])\d+", port)
            control = re.fullmatch(r"(CE|RST)\d|SIGNED[AB]", port)
            if re.fullmatch(r"CLK\d", port):
                continue
            if port in outputs:
                if clocked:
                    figure = Figure(label, "CLK0 to P", grade.path(timing_id, "CLK0", "P"))
                    timing.register_outputs[port] = ("CLK0", "posedge", figure)
            elif operand and not clocked:
                figure = Figure(label, f"{operand.group(1)} to P", grade.path(timing_id, operand.group(1), "P"))
                timing.arcs.extend((port, output, figure) for output in outputs)
            elif operand or control:
                if clocked:
                    group = operand.group(1) if operand else re.sub(r"^(CE|RST)\d$", r"\g<1>0", port)
                    figure = Figure(label, f"setup {group}", grade.setup(timing_id, "CLK0", group))
                    timing.register_inputs[port] = ("CLK0", "posedge", figure)
            elif not MULT_IGNORED.fullmatch(port):
                unknown.append(port)

    elif kind == "IOLOGIC":
        for port in connected:
            if port in ("CLK", "ECLK") or port in IOLOGIC_IGNORED:
                continue
            if directions.get(port) == "output":
                figure = Figure("IOLOGIC", "CLK to output", IOLOGIC_CLOCK_TO_OUTPUT, CONSTANT)
                timing.register_outputs[port] = ("CLK", "posedge", figure)
            else:
                figure = Figure("IOLOGIC", "setup", IOLOGIC_SETUP, CONSTANT)
                timing.register_inputs[port] = ("CLK", "posedge", figure)

    elif kind == "TRELLIS_IO":
        for port in connected:
            if port in ("I", "T"):
                timing.ends.add(port)
            elif port == "O":
                timing.starts.add(port)
            elif port not in ("B", "IOLDO", "IOLTO"):
                unknown.append(port)

    elif kind == "DCCA":
        if {"CLKI", "CLKO"} <= connected:
            timing.arcs.append(("CLKI", "CLKO", Figure("clock buffer", "CLKI to CLKO", 0, CONSTANT)))
    elif kind == "ECLKSYNCB":
        timing.ends.update(connected & {"STOP"})
    elif kind == "CLKDIVF":
        timing.ends.update(connected & {"RST", "ALIGNWD"})
    elif kind in ("EHXPLLL", "TRELLIS_ECLKBUF"):
        pass
    elif kind in ("USRMCLK", "DTR", "SEDGA", "GSR", "JTAGG"):
        for port in connected:
            (timing.starts if directions.get(port) == "output" else timing.ends).add(port)
    else:
        raise CheckFailed(f"cell {name} has type {kind}, which this report does not model")

    need(not unknown, f"cell {name} ({kind}) has ports this report does not model: {', '.join(sorted(unknown))}")
    return timing


# Routed delays

TILE = re.compile(r"X(\d+)/Y(\d+)/")
LC_INPUT = re.compile(r"(J?[ABCDM]|CLK|LSR|CE)\d")
LC_OUTPUT = re.compile(r"J?[FQ]|CLK\d")


def span_of(wire):
    if wire[:1] in ("H", "V") and wire[1:3].isdigit():
        return "span" + wire[2] + wire[0].lower() + wire[3].lower()
    return None


def offset_of(source, sink):
    text = ""
    if sink[1] < source[1]:
        text += f"n{source[1] - sink[1]}"
    elif sink[1] > source[1]:
        text += f"s{sink[1] - source[1]}"
    if sink[0] < source[0]:
        text += f"w{source[0] - sink[0]}"
    elif sink[0] > source[0]:
        text += f"e{sink[0] - source[0]}"
    return "_" + text if text else ""


def pip_class(source, source_at, sink, sink_at):
    """Name the timing class of a pip as the Trellis database names it."""
    if "FCO" in source or "FCI" in sink or "F5" in source or "FX" in source:
        return "zero"
    for wire in (source, sink):
        if wire[:3] in ("H06", "V06") and not wire.endswith("03"):
            return None
        if wire[:3] in ("H02", "V02") and not wire.endswith("01"):
            return None
    if source.endswith("_SLICE") or source.startswith("MUX") or sink.endswith("_SLICE"):
        return "slice_internal"
    if source.endswith("_EBR") or sink.endswith("_EBR"):
        return "ebr_internal"
    if "TEST" in source or "TEST" in sink:
        return None
    if any(key in source or key in sink for key in ("ALU", "MULT")) or "PRADD" in sink:
        return "dsp_internal"
    offset = offset_of(source_at, sink_at)
    if LC_INPUT.match(sink):
        if LC_OUTPUT.match(source):
            return f"{source[:-1].lower()}_to_{sink[:-1].lower()}"
        if span_of(source):
            return f"{span_of(source)}_to_{sink[:-1].lower()}{offset}"
        if "HPBX" in source:
            return "global_to_" + sink[:-1].lower()
        return None
    if span_of(sink):
        if LC_OUTPUT.match(source):
            return f"{source[:-1].lower()}_to_{span_of(sink)}{offset}"
        if span_of(source):
            return f"{span_of(source)}_to_{span_of(sink)}{offset}"
        if "HPBX" in source:
            return "global_to_" + span_of(sink)
        if "BOUNCE" in source or "KEEP" in source:
            return None
        raise CheckFailed(f"pip {source} -> {sink} has no timing class")
    if source.startswith("LSR") and sink.startswith("MUXLSR"):
        return "lsr_to_muxlsr"
    return None


class Router:
    def __init__(self, grade):
        self.grade = grade
        self.cache = {}

    def pip_delay(self, source, source_at, sink, sink_at):
        key = (source, sink, sink_at[0] - source_at[0], sink_at[1] - source_at[1])
        if key not in self.cache:
            name = pip_class(source, source_at, sink, sink_at)
            self.cache[key] = self.grade.pip_classes.get(name, DEFAULT_PIP)
        return self.cache[key]

    def tree(self, net, routing):
        """Map each wire of a routed net to its uphill wire and pip figures."""
        parts = routing.split(";")
        need(len(parts) % 3 in (0, 1), f"net {net} has an unparsed ROUTING attribute")
        uphill = {}
        roots = 0
        for index in range(0, len(parts) - 2, 3):
            wire, pip = parts[index], parts[index + 1]
            if not pip:
                uphill[wire] = None
                roots += 1
                continue
            try:
                column, row, rest = pip.split("/", 2)
                x, y = int(column[1:]), int(row[1:])
                source, sink = rest.split("->")
                source_x, source_y, source_name = source.split("_", 2)
                sink_x, sink_y, sink_name = sink.split("_", 2)
                source_at = (x + int(source_x), y + int(source_y))
                sink_at = (x + int(sink_x), y + int(sink_y))
            except ValueError:
                raise CheckFailed(f"net {net} has an unparsed pip '{pip}'")
            uphill[wire] = (f"X{source_at[0]}/Y{source_at[1]}/{source_name}",
                            self.pip_delay(source_name, source_at, sink_name, sink_at))
        need(roots == 1, f"net {net} has {roots} source wires in its routing")
        fanout = collections.Counter(step[0] for step in uphill.values() if step)
        return uphill, fanout

    @staticmethod
    def delay_to(net, uphill, fanout, wire):
        total = 0
        while uphill[wire] is not None:
            source, (base, adder) = uphill[wire]
            need(source in uphill, f"net {net} routing breaks at {source}")
            total += base + fanout[source] * adder
            wire = source
        return total


def sink_wires(cell, port):
    """Candidate bel pin wires of a cell input, or None for a carry input."""
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    need(bel, f"a {cell['type']} cell is not placed")
    column, row, site = bel.split("/", 2)
    tile = f"{column}/{row}/"
    kind = cell["type"]
    if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        letter = site[5]
        slice_index = "ABCD".index(letter)
        if kind == "TRELLIS_RAMW":
            return [f"{tile}{port[0]}{2 * slice_index + int(port[1])}_SLICE"]
        if port == "FCI":
            return None
        if port in ("CE", "LSR", "WRE"):
            return [f"{tile}{port}{slice_index}_SLICE"]
        if port.startswith("WAD"):
            return [f"{tile}{port}{letter}_SLICE"]
        if port == "WD":
            return [f"{tile}WD{site[-1]}{letter}_SLICE"]
        return [f"{tile}{port}{2 * slice_index + int(site[-1])}_SLICE"]
    if kind == "DP16KD":
        return [f"{tile}J{port}_EBR"]
    if kind == "MULT18X18D":
        return [f"{tile}J{port}_MULT18"]
    if kind == "IOLOGIC":
        return [f"{tile}J{port}{site[-1]}_IOLOGIC", f"{tile}{port}{site[-1]}_IOLOGIC"]
    if kind == "TRELLIS_IO":
        pin = {"I": "PADDO", "T": "PADDT"}.get(port, port)
        return [f"{tile}J{pin}{site[-1]}_PIO", f"{tile}{pin}{site[-1]}_PIO"]
    suffix = re.sub(r"_BK\d+$", "", site)
    return [f"{tile}J{port}_{suffix}", f"{tile}{port}_{suffix}"]


# Timing graph

class Graph:
    def __init__(self):
        self.pins = []
        self.index = {}
        self.fanout = []

    def node(self, cell, port):
        key = (cell, port)
        if key not in self.index:
            self.index[key] = len(self.pins)
            self.pins.append(key)
            self.fanout.append([])
        return self.index[key]

    def delay(self, source, sink):
        for target, delay, routed in self.fanout[source]:
            if target == sink:
                return delay, routed
        return None, None


def build_graph(design, grade):
    cells = design["cells"]
    names = {}
    routings = {}
    for name, net in design["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
                routing = net.get("attributes", {}).get("ROUTING", "")
                if routing.strip():
                    need(routings.get(bit, routing) == routing, f"net {name} has two routings")
                    routings[bit] = routing

    # Classify every cell
    log(f"classifying {len(cells)} cells")
    graph = Graph()
    graph.untimed_cells = {name for name, cell in cells.items() if cell["type"] == "USRMCLK"}
    graph.tiles = {}
    for name, cell in cells.items():
        match = TILE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            graph.tiles[name] = (int(match.group(1)), int(match.group(2)))
    models = {}
    drivers = {}
    users = collections.defaultdict(list)
    clocks = {}
    for name, cell in cells.items():
        ports = {}
        for port, bits in cell.get("connections", {}).items():
            bits = [bit for bit in bits if isinstance(bit, int)]
            if bits:
                need(len(bits) == 1, f"cell {name} port {port} has {len(bits)} bits")
                ports[port] = bits[0]
        model = cell_timing(name, cell, ports, grade)
        models[name] = model
        for port, bit in ports.items():
            direction = cell["port_directions"].get(port)
            if direction == "output":
                need(bit not in drivers, f"net {names.get(bit, bit)} has two drivers")
                drivers[bit] = (name, port)
            elif direction == "input":
                users[bit].append((name, port))
        for registers in (model.register_inputs, model.register_outputs):
            for port, (clock_port, edge, figure) in list(registers.items()):
                if clock_port not in ports:
                    del registers[port]
                    continue
                clocks[(name, port)] = (names[ports[clock_port]], edge)
                figure.uses += 1
        for port in model.starts | model.ends | set(model.register_inputs) | set(model.register_outputs):
            graph.node(name, port)
        for source, sink, figure in model.arcs:
            graph.fanout[graph.node(name, source)].append((graph.node(name, sink), figure.value, False))
            figure.uses += 1

    # Sum the routed delay of every timed connection
    log("summing routed delays")
    router = Router(grade)
    for bit, driver in drivers.items():
        if driver not in graph.index:
            continue
        # USRMCLK's pins reach the configuration clock pad by a dedicated wire that the
        # routing does not name; the flash read budget in doc/interface.rst covers them
        sinks = [user for user in users.get(bit, ())
                 if user in graph.index and cells[user[0]]["type"] != "USRMCLK"]
        if not sinks:
            continue
        net = names[bit]
        source = graph.index[driver]
        if cells[driver[0]]["type"] == "DCCA":
            graph.fanout[source].extend((graph.index[user], 0, True) for user in sinks)
            continue
        need(bit in routings, f"net {net} drives timed pins but has no routing")
        uphill, fanout = router.tree(net, routings[bit])
        for user in sinks:
            candidates = sink_wires(cells[user[0]], user[1])
            if candidates is None:
                delays = {router.delay_to(net, uphill, fanout, wire) for wire in uphill}
                need(delays == {0}, f"carry net {net} has a routed delay")
                delay = 0
            else:
                found = [wire for wire in candidates if wire in uphill]
                need(found, f"net {net} reaches no bel pin wire of {user[0]}.{user[1]} ({candidates[0]})")
                delay = router.delay_to(net, uphill, fanout, found[0])
            graph.fanout[source].append((graph.index[user], delay, True))
    connections = sum(routed for edges in graph.fanout for _, _, routed in edges)
    log(f"{len(graph.pins)} timing pins, {connections} routed connections, {len(router.cache)} pip kinds")
    return graph, models, clocks


def topological_order(graph):
    incoming = [0] * len(graph.pins)
    for edges in graph.fanout:
        for sink, _, _ in edges:
            incoming[sink] += 1
    ready = [node for node, count in enumerate(incoming) if count == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for sink, _, _ in graph.fanout[node]:
            incoming[sink] -= 1
            if incoming[sink] == 0:
                ready.append(sink)
    looped = [graph.pins[node] for node, count in enumerate(incoming) if count]
    need(not looped, f"combinational loop through {len(looped)} pins, for example {looped[:3]}")
    return order


def propagate(graph, models, clocks, order):
    """Latest arrival per launch domain at every pin, with its predecessor."""
    arrival = [None] * len(graph.pins)
    for name, model in models.items():
        for port, (_, _, figure) in model.register_outputs.items():
            arrival[graph.index[(name, port)]] = {clocks[(name, port)]: (figure.value, None)}
        for port in model.starts:
            arrival[graph.index[(name, port)]] = {ASYNC: (0, None)}
    for node in order:
        times = arrival[node]
        if not times:
            continue
        for sink, delay, _ in graph.fanout[node]:
            target = arrival[sink]
            if target is None:
                target = arrival[sink] = {}
            for domain, (time_ps, _) in times.items():
                total = time_ps + delay
                if domain not in target or total > target[domain][0]:
                    target[domain] = (total, node)
    return arrival


def endpoints(graph, models, clocks):
    found = []
    for name, model in models.items():
        for port, (_, _, figure) in model.register_inputs.items():
            found.append((graph.index[(name, port)], clocks[(name, port)], figure.value))
        for port in model.ends:
            found.append((graph.index[(name, port)], ASYNC, 0))
    return found


def trace(graph, arrival, node, domain):
    """Walk a path back from a pin, giving each pin with the step into it."""
    steps = []
    while True:
        time_ps, previous = arrival[node][domain]
        if previous is None:
            steps.append((node, time_ps, False))
            break
        steps.append((node, time_ps - arrival[previous][domain][0], graph.delay(previous, node)[1]))
        node = previous
    steps.reverse()
    return steps


# Checks against nextpnr

def check_critical_paths(report, graph, models):
    """Compare every step of nextpnr's critical paths with this graph."""
    checked = collections.Counter()
    for path in report["critical_paths"]:
        steps = path.get("path")
        title = f"{path.get('from')} -> {path.get('to')}"
        need(steps, f"critical path {title} has no steps")
        need(steps[0]["type"] in ("clk-to-q", "source"), f"critical path {title} does not begin at a startpoint")
        last = "routing" if path.get("to") == "<async>" else "setup"
        need(steps[-1]["type"] == last,
             f"critical path {title} ends with a {steps[-1]['type']} step instead of {last}, so it is truncated")
        if steps[-1]["to"]["cell"] in graph.untimed_cells:
            continue
        for before, after in zip(steps, steps[1:]):
            need(before["to"]["cell"] == after["from"]["cell"] and before["to"]["port"] == after["from"]["port"],
                 f"critical path {title} breaks after {before['to']['cell']}.{before['to']['port']}")
        for step in steps:
            source = (step["from"]["cell"], step["from"]["port"])
            sink = (step["to"]["cell"], step["to"]["port"])
            kind = step["type"]
            reported = round(step["delay"] * 1000)
            figure = None
            if kind == "clk-to-q":
                model = models.get(source[0])
                need(model and source[1] in model.register_outputs,
                     f"critical path {title}: {source} is no register output here")
                figure = model.register_outputs[source[1]][2]
                ours = figure.value
            elif kind == "source":
                need(source[0] in models and source[1] in models[source[0]].starts,
                     f"critical path {title}: {source} is no startpoint here")
                ours = 0
            elif kind == "setup":
                model = models.get(sink[0])
                need(model and sink[1] in model.register_inputs,
                     f"critical path {title}: {sink} is no register input here")
                figure = model.register_inputs[sink[1]][2]
                ours = figure.value
            elif kind in ("logic", "routing"):
                ours, routed = None, None
                if source in graph.index and sink in graph.index:
                    ours, routed = graph.delay(graph.index[source], graph.index[sink])
                need(ours is not None and routed == (kind == "routing"),
                     f"critical path {title}: no {kind} step {source} -> {sink} in this graph")
                if kind == "logic":
                    figure = next(arc[2] for arc in models[source[0]].arcs if arc[:2] == (source[1], sink[1]))
            else:
                raise CheckFailed(f"critical path {title} has a step of unknown type '{kind}'")
            need(abs(ours - reported) <= STEP_TOLERANCE,
                 f"critical path {title}: {kind} step {source[0]}.{source[1]} -> {sink[0]}.{sink[1]} "
                 f"is {reported} ps in the report and {ours} ps here")
            if figure:
                figure.confirmed += 1
            checked[kind] += 1
    return checked


def compare_worst_paths(report, graph, arrival, ends, log_fmax):
    """Worst path of each clock against nextpnr's, within WORST_PATH_TOLERANCE."""
    worst = {}
    delays = {}
    for node, capture, setup in ends:
        if capture == ASYNC:
            continue
        for launch, (time_ps, _) in (arrival[node] or {}).items():
            if launch == ASYNC or launch[0] != capture[0]:
                continue
            delay = time_ps + setup
            delays[(launch, capture, node)] = delay
            if (launch, capture) not in worst or delay > worst[(launch, capture)]:
                worst[(launch, capture)] = delay
    reported_paths = {}
    for path in report["critical_paths"]:
        launch, capture = parse_event(path["from"]), parse_event(path["to"])
        if launch != ASYNC and capture != ASYNC and launch[0] == capture[0]:
            reported_paths[launch[0]] = (launch, capture, path["path"])
    fmax = report["fmax"]
    rows, failures = [], []
    for clock in sorted(set(fmax) | {launch[0] for launch, _ in worst}):
        need(clock in fmax, f"this graph times clock {clock}, which the report's fmax does not list")
        need(clock in reported_paths, f"the report has no critical path for clock {clock}")
        need(clock in log_fmax, f"the log has no Max frequency line after routing for clock {clock}")
        achieved = fmax[clock]["achieved"]
        need(abs(achieved - log_fmax[clock]) < 0.01,
             f"clock {clock}: the log gives {log_fmax[clock]:.2f} MHz and the report {achieved:.2f} MHz")
        launch, capture, steps = reported_paths[clock]
        need((launch, capture) in worst, f"this graph finds no path {event_name(launch)} -> {event_name(capture)}")
        reported = sum(round(step["delay"] * 1000) for step in steps)
        end = (steps[-1]["to"]["cell"], steps[-1]["to"]["port"])
        at_end = delays.get((launch, capture, graph.index.get(end)))
        ours = worst[(launch, capture)]
        ours_fmax = min((1000 if pair[0][1] == pair[1][1] else 500) * 1000 / delay
                        for pair, delay in worst.items() if pair[0][0] == clock)
        difference = (ours - reported) / reported
        rows.append((clock, reported, at_end, ours, difference, ours_fmax, achieved))
        if abs(difference) > WORST_PATH_TOLERANCE:
            failures.append(f"clock {clock}: worst path {ns(ours)} ns here, {ns(reported)} ns in the report")
        if abs(ours_fmax - achieved) / achieved > WORST_PATH_TOLERANCE:
            failures.append(f"clock {clock}: {ours_fmax:.2f} MHz here, {achieved:.2f} MHz in the report")
    return rows, failures


def compare_endpoints(report, graph, arrival, ends):
    """Arrival at every endpoint against detailed_net_timings."""
    theirs = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", ()):
            key = (endpoint["cell"], endpoint["port"], parse_event(endpoint["event"]))
            theirs[key].append(round(endpoint["delay"][1] * 1000))
    ours = {}
    for node, capture, _ in ends:
        if arrival[node]:
            ours[graph.pins[node] + (capture,)] = sorted(time_ps for time_ps, _ in arrival[node].values())
    unmatched = [key for key in theirs.keys() ^ ours.keys()]
    unmatched += [key for key in theirs.keys() & ours.keys() if len(theirs[key]) != len(ours[key])]
    compared = 0
    largest = (0, None)
    for key in theirs.keys() & ours.keys():
        for reported, mine in zip(sorted(theirs[key]), ours[key]):
            compared += 1
            if abs(reported - mine) > largest[0]:
                largest = (abs(reported - mine), key)
    return compared, unmatched, largest


def read_log_fmax(path):
    need(path.is_file(), f"log {path} is missing")
    text = path.read_text(errors="replace")
    blocks = text.split("Info: Routing complete")
    need(len(blocks) > 1, f"log {path} has no 'Routing complete' line")
    found = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", blocks[-1]):
        found[match.group(1)] = float(match.group(2))
    need(found, f"log {path} has no Max frequency line after routing")
    return found


# Report

def unit_of(cell):
    """Hierarchy prefix of a cell with generate indices folded, and the index."""
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", cell)
    prefix = ".".join(parts[:-1][:UNIT_DEPTH])
    if not prefix:
        return "(top)", "-"
    indices = re.findall(r"\[(\d+)\]", prefix)
    return re.sub(r"\[\d+\]", "[*]", prefix), indices[0] if len(indices) == 1 else "-"


def register_of(cell, port):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    return re.sub(r"\[\d+\]", "[*]", name) + "." + re.sub(r"\d+$", "#", port)


def table(header, rows):
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join("---" for _ in header) + "|")
    for row in rows:
        print("| " + " | ".join(str(value) for value in row) + " |")
    print()


def ns(value_ps, places=3):
    return f"{value_ps / 1000:.{places}f}"


def read_run(folder):
    log(f"reading {folder / 'report.json'}")
    report = read_json(folder / "report.json", "report")
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        need(report.get(section),
             f"report has no '{section}' section (nextpnr needs --report and --detailed-timing-report)")
    log_fmax = read_log_fmax(folder / "pnr.log")
    log(f"reading {folder / 'routed.json'}")
    routed = read_json(folder / "routed.json", "routed netlist")
    modules = routed.get("modules", {})
    tops = [module for module in modules.values() if "top" in module.get("attributes", {})]
    need(len(tops) == 1, "routed netlist has no single top module")
    settings = tops[0].get("settings", {})
    need(settings.get("arch.name", "").strip() == "ecp5", "routed netlist is not an ECP5 design")
    need(settings.get("route", "").strip().lstrip("0") == "1", "routed netlist was written before routing")
    return report, log_fmax, tops[0], settings.get("arch.speed", "").strip()


def check_nextpnr(report, log_fmax, graph, models, arrival, ends):
    checked = check_critical_paths(report, graph, models)
    log("critical path steps matched: " + ", ".join(f"{count} {kind}" for kind, count in sorted(checked.items())))
    rows, failures = compare_worst_paths(report, graph, arrival, ends, log_fmax)
    compared, unmatched, largest = compare_endpoints(report, graph, arrival, ends)

    print("\n## Check against nextpnr\n")
    table(["Clock", "nextpnr worst (ns)", "Its endpoint here (ns)", "Worst here (ns)", "Difference",
           "Fmax here (MHz)", "nextpnr Fmax (MHz)"],
          [(clock.replace("$glbnet$", ""), ns(reported), ns(at_end) if at_end is not None else "not timed",
            ns(ours), f"{difference:+.2%}", f"{ours_fmax:.2f}", f"{achieved:.2f}")
           for clock, reported, at_end, ours, difference, ours_fmax, achieved in rows])
    print(f"Endpoint arrivals compared with detailed_net_timings: {compared}, largest difference "
          f"{largest[0]} ps, {len(unmatched)} endpoints or launch clocks not found on both sides.\n")
    print("### Cell figures\n")
    table(["Cell", "Figure", "ns", "Source", "Uses", "Critical path steps"],
          [(cell, what, ns(value), source, figure.uses, figure.confirmed)
           for (cell, what, value, source), figure in sorted(Figure.table.items()) if figure.uses])
    # USRMCLK's pins are left out of the graph (see the routed-delay sum)
    unmatched = [end for end in unmatched if end[0] not in graph.untimed_cells]
    if unmatched:
        failures.append(f"{len(unmatched)} endpoints differ from detailed_net_timings, for example {unmatched[0]}")
    if largest[0] > ENDPOINT_TOLERANCE:
        failures.append(f"endpoint {largest[1]} arrives {largest[0]} ps away from detailed_net_timings")
    for line in failures:
        log(f"FAIL {line}")
    need(not failures, f"{len(failures)} checks against nextpnr failed")


def longest_route(graph, steps):
    """Delay and tiles of the slowest routed connection on a path."""
    hops = []
    for (before, _, _), (after, delay, routed) in zip(steps, steps[1:]):
        if routed:
            source, sink = graph.tiles.get(graph.pins[before][0]), graph.tiles.get(graph.pins[after][0])
            hops.append((delay, source, sink))
    if not hops:
        return "-"
    delay, source, sink = max(hops, key=lambda hop: hop[0])
    if source is None or sink is None:
        return f"{ns(delay)} ns"
    return f"{ns(delay)} ns, X{source[0]}/Y{source[1]} to X{sink[0]}/Y{sink[1]}"


def clock_report(report, graph, arrival, ends, clock_name, period_ns, top):
    fmax = report["fmax"]
    if clock_name:
        matches = [name for name in fmax if name == clock_name or name.endswith(clock_name)]
    else:
        matches = [name for name in fmax if name.endswith("clk_core")]
    need(len(matches) == 1, f"clock '{clock_name or 'clk_core'}' matches {len(matches)} of {sorted(fmax)}")
    clock = matches[0]
    period = round((period_ns or 1000 / fmax[clock]["constraint"]) * 1000)
    name = clock.replace("$glbnet$", "")

    # Take the worst launch edge of every endpoint
    slacks = []
    crossings = collections.Counter()
    for node, capture, setup in ends:
        times = arrival[node] or {}
        for launch in times:
            if (capture == ASYNC or launch == ASYNC or launch[0] != capture[0]) and clock in (capture[0], launch[0]):
                crossings[(event_name(launch), event_name(capture))] += 1
        if capture[0] != clock:
            continue
        timed = [((period if launch[1] == capture[1] else period // 2) - time_ps - setup, launch)
                 for launch, (time_ps, _) in times.items() if launch[0] == clock]
        if timed:
            slack, launch = min(timed)
            slacks.append((slack, node, launch, setup))
    slacks.sort()
    failing = [entry for entry in slacks if entry[0] < 0]
    total = sum(slack for slack, _, _, _ in failing)
    print(f"## Failing endpoints of {name} at {ns(period)} ns\n")
    print(f"{len(failing)} of {len(slacks)} timed endpoints fail"
          + (f", worst slack {ns(failing[0][0])} ns, total {ns(total, 1)} ns.\n" if failing else ".\n"))

    # Group by unit
    units = {}
    for slack, node, _, _ in slacks:
        unit, instance = unit_of(graph.pins[node][0])
        group = units.setdefault(unit, {"worst": slack, "failing": collections.Counter(), "total": 0})
        group["worst"] = min(group["worst"], slack)
        if slack < 0:
            group["failing"][instance] += 1
            group["total"] += slack
    rows = []
    for unit, group in sorted(units.items(), key=lambda item: item[1]["worst"]):
        counts = group["failing"]
        spread = "-"
        if counts and "-" not in counts:
            spread = " ".join(f"{index}:{count}" for index, count in sorted(counts.items()))
        rows.append((unit, sum(counts.values()), spread, ns(group["worst"]), ns(group["total"], 1)))
    table(["Unit", "Failing endpoints", "Per instance", "Worst slack (ns)", "Total negative slack (ns)"], rows)

    # Group the failing endpoints by register
    registers = collections.defaultdict(list)
    for slack, node, _, _ in failing:
        registers[register_of(*graph.pins[node])].append(slack)
    print("### Failing endpoints by register\n")
    table(["Register and pin", "Failing endpoints", "Worst slack (ns)"],
          [(register, len(values), ns(min(values)))
           for register, values in sorted(registers.items(), key=lambda item: min(item[1]))])

    # List the worst paths
    print(f"## {min(top, len(failing))} worst paths\n")
    rows = []
    for rank, (slack, node, launch, setup) in enumerate(failing[:top], 1):
        steps = trace(graph, arrival, node, launch)
        logic = steps[0][1] + setup + sum(delay for _, delay, routed in steps[1:] if not routed)
        routing = sum(delay for _, delay, routed in steps[1:] if routed)
        entered = [graph.pins[before][1] for (before, _, _), (_, _, routed) in zip(steps, steps[1:]) if not routed]
        carries = entered.count("FCI")
        start, end = graph.pins[steps[0][0]], graph.pins[node]
        rows.append((rank, ns(slack), f"{start[0]}.{start[1]}", f"{end[0]}.{end[1]}",
                     len(entered) - carries, carries, ns(logic), ns(routing), longest_route(graph, steps)))
    table(["#", "Slack (ns)", "Start point", "End point", "Levels", "Carry steps", "Logic (ns)", "Routing (ns)",
           "Longest route"], rows)

    # Count the crossings, which are not timed
    print(f"## Paths between {name} and other clocks (not timed)\n")
    table(["Launch", "Capture", "Endpoints"],
          [(launch.replace("$glbnet$", ""), capture.replace("$glbnet$", ""), count)
           for (launch, capture), count in sorted(crossings.items())])
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="run folder holding report.json, routed.json and pnr.log")
    parser.add_argument("--clock", help="clock to report, by name or name ending (default: the core clock)")
    parser.add_argument("--period", type=float, help="period in ns (default: the clock's constraint)")
    parser.add_argument("--top", type=int, default=10, help="number of worst paths to list (default: 10)")
    args = parser.parse_args()
    started = time.time()

    report, log_fmax, design, speed = read_run(pathlib.Path(args.folder))
    grade = SpeedGrade(find_database(), speed)
    graph, models, clocks = build_graph(design, grade)
    del design
    arrival = propagate(graph, models, clocks, topological_order(graph))
    ends = endpoints(graph, models, clocks)
    log(f"{len(ends)} endpoints timed after {time.time() - started:.0f} s")
    check_nextpnr(report, log_fmax, graph, models, arrival, ends)
    failing = clock_report(report, graph, arrival, ends, args.clock, args.period, args.top)
    log(f"done in {time.time() - started:.0f} s, {len(failing)} failing endpoints")
    return 0


def run(entry, report=log):
    """Exit with entry's status, or 1 after naming a failed check or an input of the wrong structure."""
    try:
        sys.exit(entry())
    except CheckFailed as error:
        report(f"FAIL {error}")
        sys.exit(1)
    except (KeyError, IndexError, TypeError, ValueError) as error:
        report(f"FAIL an input does not have the expected structure ({type(error).__name__}: {error})")
        sys.exit(1)


if __name__ == "__main__":
    run(main)
