#!/usr/bin/env python3
"""Check the LPF against the frozen pin plan and the Trellis package database.

Usage: check_pinout.py LPF TOP_VERILOG [--plan CSV] [--doc RST] [--db IODB_JSON]
       check_pinout.py --write-doc RST [--plan CSV]

Exits non-zero on any miss, including a line it cannot parse.
"""
import argparse
import csv
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
DEFAULT_PLAN = os.path.join(ROOT, "doc", "pinout.csv")
DEFAULT_DOC = os.path.join(ROOT, "doc", "pinout_pins.rst")
PACKAGE = "CABGA756"
PLAN_COLUMNS = ["port", "pin", "pair", "bank", "io_type", "attributes", "frequency_mhz", "function"]

# The board goes to fabrication on this plan, so a change to it must also change this digest
FROZEN_PLAN_SHA256 = "1d48515a691cd730905993b6f7a6ec89d975d9c10cd42834cccce7852b057eeb"

# Bank plan: VCCIO of every bank used
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
IO_TYPE_VCCIO = {"LVDS": 2.5, "LVCMOS33": 3.3, "LVCMOS25": 2.5}
CAMERA_LVDS_BANK = {0: 7, 1: 6, 2: 2, 3: 3}
CAMERA_CONTROL_BANK = {0: 0, 1: 0, 2: 1, 3: 1}
TRUE_LVDS_BANKS = {2, 3, 6, 7}
QSPI_FUNCTION = {"qspi_cs_n": "CSSPIN", "qspi_io[0]": "IO0", "qspi_io[1]": "IO1",
                 "qspi_io[2]": "IO2", "qspi_io[3]": "IO3"}


def expected_bank(port):
    """Bank that the plan's rules give a port."""
    match = re.match(r"cam(\d)_(rx|tx)_", port)
    if match:
        return CAMERA_LVDS_BANK[int(match.group(1))]
    match = re.match(r"cam(\d)_(scl|sda|fsync|reset_n)$", port)
    if match:
        return CAMERA_CONTROL_BANK[int(match.group(1))]
    if port == "osc_clk":
        return 0
    if port.split("[")[0] in ("spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n", "rst_n"):
        return 4
    if port.startswith("qspi_"):
        return 8
    return None


def read_ports(path):
    """Top-level port bits of the first module in a Verilog file."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"module\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("check_pinout: no module header in %s" % path)
    ports = {}
    for decl in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$",
                         decl)
        if not match:
            raise SystemExit("check_pinout: cannot parse port declaration '%s'" % decl.strip())
        direction, vector, msb, lsb, name = match.groups()
        if vector:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports["%s[%d]" % (name, index)] = direction
        else:
            ports[name] = direction
    return ports


# Clock tolerances of the specification ("Clocks and crossings"). The LPF constrains each clock input
# at its fastest, the plan's nominal frequency plus the tolerance.
TOLERANCE_PPM = {"osc_clk": 30.0, "cam0_rx_clk": 100.0, "cam1_rx_clk": 100.0, "cam2_rx_clk": 100.0,
                 "cam3_rx_clk": 100.0}


def constrained_frequency(port, nominal):
    """Frequency in MHz that the LPF must give a port of the plan, or None."""
    if nominal is None:
        return None
    return round(nominal * (1.0 + TOLERANCE_PPM.get(port, 0.0) * 1e-6), 6)


def read_lpf(path, misses):
    """LOCATE sites, IOBUF attributes and FREQUENCY of every port in the LPF."""
    locate, attributes, frequency = {}, {}, {}
    patterns = [
        (re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$'), "locate"),
        (re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$'), "iobuf"),
        (re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$'), "frequency"),
    ]
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        for pattern, kind in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            misses.append("line %d is not a LOCATE, an IOBUF with attributes, or a FREQUENCY: %s" % (number, line))
            continue
        name, value = match.groups()
        table = {"locate": locate, "iobuf": attributes, "frequency": frequency}[kind]
        if name in table:
            misses.append("line %d sets %s of %s a second time" % (number, kind, name))
        if kind == "iobuf":
            pairs = [item.split("=") for item in value.split()]
            keys = [key for key, _ in pairs]
            if len(set(keys)) != len(keys):
                misses.append("line %d gives an attribute of %s twice" % (number, name))
            value = dict(pairs)
        elif kind == "frequency":
            value = float(value)
        table[name] = value
    return locate, attributes, frequency


def read_plan(path):
    """Rows of the frozen pin plan by port, and the file's SHA-256."""
    data = open(path, "rb").read()
    rows = list(csv.DictReader(data.decode("utf-8").splitlines()))
    if not rows or list(rows[0].keys()) != PLAN_COLUMNS:
        raise SystemExit("check_pinout: %s must have the columns %s" % (path, ", ".join(PLAN_COLUMNS)))
    plan = {}
    for number, row in enumerate(rows, 2):
        if not row["port"] or not row["pin"] or not row["bank"].isdigit() or not row["io_type"]:
            raise SystemExit("check_pinout: line %d of %s has an empty or malformed field" % (number, path))
        if row["port"] in plan:
            raise SystemExit("check_pinout: line %d of %s repeats port %s" % (number, path, row["port"]))
        row["bank"] = int(row["bank"])
        extra = dict(item.split("=") for item in row["attributes"].split())
        row["iobuf"] = dict(IO_TYPE=row["io_type"], **extra)
        row["frequency"] = float(row["frequency_mhz"]) if row["frequency_mhz"] else None
        plan[row["port"]] = row
    return plan, hashlib.sha256(data).hexdigest()


def render_doc(plan, plan_path):
    """The port pin table of doc/pinout.rst, rendered from the plan."""
    header = ["Port", "Pin", "Pair", "Bank", "I/O type", "Function"]
    cells = [["``%s``" % row["port"], row["pin"], row["pair"], str(row["bank"]),
              " ".join([row["io_type"]] + row["attributes"].split()), row["function"]] for row in plan.values()]
    widths = [max(len(text) for text in column) for column in zip(header, *cells)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(values):
        return ("   " + "  ".join(value.ljust(width) for value, width in zip(values, widths))).rstrip()

    generator = "python3 scripts/check_pinout.py --write-doc doc/pinout_pins.rst"
    source = os.path.relpath(os.path.abspath(plan_path), ROOT)
    lines = [".. Generated by %s from %s, do not edit" % (generator, source), "",
             ".. table:: Port pins", "", rule, line(header), rule]
    lines += [line(values) for values in cells]
    lines += [rule]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lpf", nargs="?")
    parser.add_argument("top", nargs="?")
    parser.add_argument("--plan", default=DEFAULT_PLAN, help="frozen pin plan, the master of the pinout")
    parser.add_argument("--doc", default=DEFAULT_DOC, help="pin table of doc/pinout.rst rendered from the plan")
    parser.add_argument("--write-doc", metavar="RST", help="write the pin table from the plan and stop")
    parser.add_argument("--db", default=DEFAULT_DB)
    args = parser.parse_args()

    plan, digest = read_plan(args.plan)
    if args.write_doc:
        with open(args.write_doc, "w", encoding="utf-8") as handle:
            handle.write(render_doc(plan, args.plan))
        print("check_pinout: wrote %s from %s" % (args.write_doc, args.plan))
        return 0
    if not args.lpf or not args.top:
        parser.error("give the LPF and the top-level Verilog file")

    database = json.load(open(args.db))
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pin_at = {(p["row"], p["col"], p["pio"]): name for name, p in package.items()}

    misses = []
    locate, attributes, frequency = read_lpf(args.lpf, misses)
    io_type = {port: values.get("IO_TYPE", "") for port, values in attributes.items()}
    ports = read_ports(args.top)
    print("check_pinout: %d port bits in %s, %d located in %s, %d in the plan %s"
          % (len(ports), args.top, len(locate), args.lpf, len(plan), args.plan))

    # The plan is the frozen one, and the document shows it
    if digest != FROZEN_PLAN_SHA256:
        misses.append("%s has SHA-256 %s, the frozen plan has %s" % (args.plan, digest, FROZEN_PLAN_SHA256))
    try:
        document = open(args.doc, encoding="utf-8").read()
    except OSError as error:
        document = None
        misses.append("cannot read the pin table %s: %s" % (args.doc, error))
    if document is not None and document != render_doc(plan, args.plan):
        misses.append("%s differs from the table rendered from %s" % (args.doc, args.plan))

    # Every port of the top level in the plan and constrained, nothing else
    for port in sorted(set(ports) - set(plan)):
        misses.append("%s is a port of the top level but not in the frozen plan" % port)
    for port in sorted(set(plan) - set(ports)):
        misses.append("%s is in the frozen plan but not a port of the top level" % port)
    for port in sorted(ports):
        if port not in locate:
            misses.append("%s has no LOCATE" % port)
        if port not in io_type:
            misses.append("%s has no IO_TYPE" % port)
    for port in sorted(set(locate) | set(attributes) | set(frequency)):
        if port not in ports:
            misses.append("%s is constrained but is not a port of the top level" % port)

    # Pin, attributes and frequency exactly as the frozen plan gives them
    for port in sorted(plan):
        row = plan[port]
        if port in locate and locate[port] != row["pin"]:
            misses.append("%s: pin %s, the frozen plan gives %s" % (port, locate[port], row["pin"]))
        given = attributes.get(port, {})
        for key in sorted(set(given) | set(row["iobuf"])):
            if given.get(key) != row["iobuf"].get(key):
                misses.append("%s: %s=%s, the frozen plan gives %s" % (port, key, given.get(key, "(none)"),
                                                                      row["iobuf"].get(key, "(none)")))
        expected = constrained_frequency(port, row["frequency"])
        given = frequency.get(port)
        if (given is None) != (expected is None) or (given is not None and abs(given - expected) > 1e-6):
            misses.append("%s: FREQUENCY %s, the frozen plan's %s MHz at its fastest gives %s" % (
                    port, frequency.get(port, "(none)"), row["frequency"] or "(none)", expected or "(none)"))

    used = {}
    bank_types = {}
    for port in sorted(locate):
        pin = locate[port]
        if pin not in package:
            misses.append("%s: pin %s is not bonded in %s" % (port, pin, PACKAGE))
            continue
        site = package[pin]
        meta = metadata[(site["row"], site["col"], site["pio"])]
        bank = meta["bank"]
        function = meta.get("function", "")
        kind = io_type.get(port, "")

        # One port per pin, complement included
        claimed = [pin]
        complement = ""
        if kind == "LVDS":
            partner = {"A": "B", "C": "D"}.get(site["pio"])
            if partner is None:
                misses.append("%s: LVDS on %s, a complement (%s) site" % (port, pin, site["pio"]))
            elif (site["row"], site["col"], partner) in pin_at:
                complement = pin_at[(site["row"], site["col"], partner)]
                claimed.append(complement)
        for each in claimed:
            if each in used:
                misses.append("%s: pin %s is already used by %s" % (port, each, used[each]))
            used[each] = port

        # Bank and complement as the frozen plan states them
        if port in plan:
            if bank != plan[port]["bank"]:
                misses.append("%s: pin %s is in bank %d, the frozen plan states bank %d"
                              % (port, pin, bank, plan[port]["bank"]))
            if complement != plan[port]["pair"]:
                misses.append("%s: complement pin %s, the frozen plan states %s"
                              % (port, complement or "(none)", plan[port]["pair"] or "(none)"))

        # Bank, VCCIO and pin function by the plan's rules
        want = expected_bank(port)
        if want is None:
            misses.append("%s: no bank in the plan" % port)
        elif bank != want:
            misses.append("%s: pin %s is in bank %d, the plan puts it in bank %d" % (port, pin, bank, want))
        if kind not in IO_TYPE_VCCIO:
            misses.append("%s: IO_TYPE %s is not in the plan" % (port, kind))
        else:
            bank_types.setdefault(bank, set()).add(kind)
            if BANK_VCCIO.get(bank) != IO_TYPE_VCCIO[kind]:
                misses.append("%s: %s needs %.1f V, bank %d is planned at %s V"
                              % (port, kind, IO_TYPE_VCCIO[kind], bank, BANK_VCCIO.get(bank)))
        direction = ports.get(port)
        if kind == "LVDS" and direction == "output":
            if site["pio"] != "A" or bank not in TRUE_LVDS_BANKS:
                misses.append("%s: LVDS output on %s (%s site, bank %d), not a true LVDS A site"
                              % (port, pin, site["pio"], bank))
        if re.match(r"cam\d_rx_clk$", port) and want is not None:
            needed = "PCLKT%d_0" % want
            if function != needed:
                misses.append("%s: pin %s has function '%s', the plan needs %s" % (port, pin, function, needed))
        if port == "osc_clk" and not re.match(r"ULC_GPLL\dT_IN$", function):
            misses.append("osc_clk: pin %s has function '%s', not an upper-left PLL input" % (pin, function))
        if port in QSPI_FUNCTION and QSPI_FUNCTION[port] not in function.split("/"):
            misses.append("%s: pin %s has function '%s', needs %s" % (port, pin, function, QSPI_FUNCTION[port]))

    for bank, kinds in sorted(bank_types.items()):
        levels = {IO_TYPE_VCCIO[k] for k in kinds}
        if len(levels) > 1:
            misses.append("bank %d mixes VCCIO classes: %s" % (bank, ", ".join(sorted(kinds))))
        print("check_pinout: bank %d at %.1f V holds %s" % (bank, levels.pop(), ", ".join(sorted(kinds))))

    # Every clock input of the plan has its frequency, and nothing else has one
    for port, row in sorted(plan.items()):
        if row["frequency"] is None and (port == "osc_clk" or re.match(r"cam\d_rx_clk$", port)):
            misses.append("%s is a clock input without a frequency in the frozen plan" % port)

    for miss in misses:
        print("check_pinout: MISS %s" % miss)
    print("check_pinout: %d port bits, %d pins used, %d misses" % (len(ports), len(used), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
