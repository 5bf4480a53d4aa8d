#!/usr/bin/env python3
# Broken copies of the control block units against their unit tests

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
CTRL_RTL = ["spi_slave.v", "reg_bank.v", "settings_pack.v", "settings_unpack.v", "settings_cdc.v",
            "i2c_master.v", "qspi_loader.v", "ctrl_top.v"]

# unit: (testbench, RTL files, top module); ctrl runs in Verilator, the others in Icarus
UNITS = {
    "ctrl": ("sim/unit/ctrl/tb_ctrl.v", CTRL_RTL, "tb_ctrl"),
    "i2c": ("sim/unit/i2c/tb_i2c.v", ["i2c_master.v"], "tb_i2c"),
    "loader": ("sim/unit/loader/tb_loader.v", CTRL_RTL, "tb_loader"),
}

# name: (unit, file, text to find, replacement)
BROKEN = {
    "sample-on-fall": ("ctrl", "spi_slave.v",
                       "if (sclk_rise && bit_count != FRAME_BITS) begin",
                       "if (sclk_fall && bit_count != FRAME_BITS) begin"),
    "no-loader-guard": ("ctrl", "reg_bank.v",
                        "wire refused = loader_busy | sweeping |",
                        "wire refused = sweeping |"),
    "copy-on-first-flop": ("ctrl", "settings_cdc.v",
                           "wire acknowledged = pending && acknowledge_sync[1] != acknowledge_last "
                           "&& acknowledge_sync[1] == request;",
                           "wire acknowledged = pending && acknowledge_sync[0] != acknowledge_sync[1] "
                           "&& acknowledge_sync[0] == request;"),
    "holding-every-cycle": ("ctrl", "settings_cdc.v",
                            "            if (request_sync[1] != acknowledge) begin\n",
                            "            holding <= ctrl_settings;\n"
                            "            if (request_sync[1] != acknowledge) begin\n"),
    "miso-late": ("ctrl", "spi_slave.v",
                  "    always @(negedge clk)\n",
                  "    always @(posedge clk)\n"),
    "no-counter-bypass": ("ctrl", "reg_bank.v",
                          "wire [31:0] counter_data = counter_bypass ? bypass_value : counter_q;",
                          "wire [31:0] counter_data = counter_q;"),
    "dropped-pending-lost": ("ctrl", "reg_bank.v",
                             "dropped_since_read <= {28'd0, pending_next[8*camera +: 4]};",
                             "dropped_since_read <= 32'd0;"),
    "read-source-late": ("ctrl", "reg_bank.v",
                         "read_data <= read_counter ? counter_data : read_shadow ? shadow_data : direct_data;",
                         "read_data <= counted ? counter_data : !shadowed ? direct_data "
                         ": read_shadow ? shadow_data : word_reset;"),
    "serve-while-loading": ("ctrl", "settings_cdc.v",
                            "if (ctrl_ready && !ctrl_hold)",
                            "if (!ctrl_hold)"),
    "flicker-sample-early": ("ctrl", "ctrl_top.v",
                             "wire [3:0] flicker_update = toggle_sync[19:16] ^ toggle_last[19:16];",
                             "wire [3:0] flicker_update = toggle_meta[19:16] ^ toggle_sync[19:16];"),
    "no-stretch-wait": ("i2c", "i2c_master.v",
                        "wire rise_end = tick && !idle && phase == RISE && scl_level;",
                        "wire rise_end = tick && !idle && phase == RISE;"),
    "short-low": ("i2c", "i2c_master.v",
                  "localparam [4:0] LOW_END   = 5'd13;",
                  "localparam [4:0] LOW_END   = 5'd9;"),
    "no-glitch-filter": ("i2c", "i2c_master.v",
                         "else if (scl_count == 2'd3)\n            scl_level <= scl_sync[1];",
                         "else\n            scl_level <= scl_sync[1];"),
    "no-recovery": ("i2c", "i2c_master.v",
                    "if (reset || stretch_end)\n            recover_needed <= 1'b1;",
                    "if (stretch_end)\n            recover_needed <= 1'b1;\n        else if (reset)\n"
                    "            recover_needed <= 1'b0;"),
    "acknowledge-ignored": ("i2c", "i2c_master.v",
                            "wire refused_byte = !reading && step != RECOVER && acknowledge && sampled;",
                            "wire refused_byte = 1'b0;"),
    "no-timeout": ("i2c", "i2c_master.v",
                   "wire stretch_end = slow_tick && !idle && phase == RISE && !scl_level && count == STRETCH_END;",
                   "wire stretch_end = 1'b0;"),
    "crc-high-nibble-first": ("loader", "qspi_loader.v",
                              "crc <= crc_step(crc, high_step ? word[7:4] : word[3:0]);",
                              "crc <= crc_step(crc, high_step ? word[3:0] : word[7:4]);"),
    "writes-in-first-pass": ("loader", "qspi_loader.v",
                             "write_pending <= second_pass && !word_bad;\n                        parse <= RECORD;",
                             "write_pending <= !word_bad;\n                        parse <= RECORD;"),
    "no-read-stall": ("loader", "qspi_loader.v",
                      "assign register_write = write_pending && !bus_busy;",
                      "assign register_write = write_pending;"),
    "any-address": ("loader", "qspi_loader.v",
                    "word[31:28] == 4'h1 ? !(global_writable || camera_writable)",
                    "word[31:28] == 4'h1 ? 1'b0"),
    "table-end-plus-one": ("loader", "qspi_loader.v",
                           "{2'd0, table_end} <= table_entries",
                           "{2'd0, table_end} <= table_entries + 16'd1"),
    "ready-during-load": ("loader", "ctrl_top.v",
                          "assign settings_ready = ~loader_busy & ~load_restore;",
                          "assign settings_ready = ~load_restore;"),
    "ready-during-restore": ("loader", "ctrl_top.v",
                             "assign settings_ready = ~loader_busy & ~load_restore;",
                             "assign settings_ready = ~loader_busy;"),
}


def build_command(unit, folder, binary, images, vectors):
    testbench, files, top = UNITS[unit]
    sources = [os.path.join(ROOT, testbench)] + [os.path.join(folder, item) for item in files]
    if unit == "ctrl":
        return ["verilator", "--binary", "--timing", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-j", "2",
                f"-I{folder}", f"-I{vectors}", f'-DVECTORS="{vectors}"', "--top-module", top,
                "-Mdir", os.path.join(folder, "obj"), "-o", os.path.basename(binary)] + sources
    return ["iverilog", "-g2012", f"-I{folder}", f"-I{os.path.join(ROOT, 'sim/unit/ctrl')}", f"-I{images}",
            f'-DIMAGES="{images}"', "-o", binary, "-s", top] + sources


def run(name, build, images, vectors):
    unit, target, find, replace = BROKEN[name]
    files = UNITS[unit][1]
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for path in files + ["regmap.vh"]:
        shutil.copy(os.path.join(ROOT, "rtl/ctrl", path), folder)
    path = os.path.join(folder, target)
    with open(path) as handle:
        text = handle.read()
    if text.count(find) != 1:
        return name, "error", f"the text to break occurs {text.count(find)} times in {target}"
    with open(path, "w") as handle:
        handle.write(text.replace(find, replace))

    # build and run
    binary = os.path.join(folder, "obj", "tb_sim") if unit == "ctrl" else os.path.join(folder, "tb.vvp")
    with open(os.path.join(folder, "build.log"), "w") as log:
        command = build_command(unit, folder, binary, images, vectors)
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return name, "error", f"does not build, see {folder}/build.log"
    simulate = [binary] if unit == "ctrl" else ["vvp", "-n", binary]
    try:
        result = subprocess.run(simulate, capture_output=True, text=True, timeout=1200, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return name, "caught", "simulation timed out"
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    summary = re.search(rf"^{unit}: (\d+) passed, (\d+) failed$", result.stdout, re.M)
    if not summary:
        return name, "caught", "no summary line"
    if int(summary.group(2)) == 0:
        return name, "missed", summary.group(0)
    first = re.search(r"^\s+FAIL (.*)$", result.stdout, re.M)
    return name, "caught", f"{summary.group(0)}, first: {first.group(1) if first else '?'}"


def main():
    parser = argparse.ArgumentParser(description="Run the control block unit tests on broken copies")
    parser.add_argument("--build", required=True)
    parser.add_argument("--images", default="", help="folder of the loader test images")
    parser.add_argument("--vectors", default="", help="folder of the control block test vectors")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in BROKEN]
    if unknown:
        print(f"run_broken: unknown copies {unknown}")
        return 1
    units = {BROKEN[name][0] for name in args.names}
    if "loader" in units and not os.path.exists(os.path.join(args.images, "images.vh")):
        print(f"run_broken: no images in '{args.images}'")
        return 1
    if "ctrl" in units and not os.path.exists(os.path.join(args.vectors, "registers.hex")):
        print(f"run_broken: no vectors in '{args.vectors}'")
        return 1

    print(f"run_broken: {len(args.names)} broken copies, {args.jobs} at a time")
    build = os.path.abspath(args.build)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run(name, build, os.path.abspath(args.images),
                                                 os.path.abspath(args.vectors)), args.names))
    caught = 0
    for name, outcome, detail in results:
        print(f"run_broken: {name}: {outcome} ({detail})")
        caught += outcome == "caught"
    print(f"run_broken: {caught} passed, {len(results) - caught} failed")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
