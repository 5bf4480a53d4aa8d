#!/usr/bin/env python3
# LED-flicker merge vectors

import argparse
import pathlib
import sys
import time
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
from model import arith, flicker, flicker_scenes, tables  # noqa: E402
from model.align import align  # noqa: E402
from model.flicker_report import release_merge  # noqa: E402
from model.pipeline import align_settings, merge_config  # noqa: E402
from model.report import scene_registers  # noqa: E402

TABLE_IDS = {"lpd_weight": 1, "spd_weight": 2, "noise": 3, "motion": 4}
MARGIN = 16
COUNT = 16

# Record commands, one 128-bit big-endian record each. The command is in bits [127:120].
PIXEL, IDLE, RATIO, LIMITS, FLICKER_CTRL, CLEAR, RESET, TABLE, CASE, FRAME, TILES, WORD = range(12)

# Length of a clear in cycles, and the leads of a sof that falls inside it or well after it
CLEAR_CYCLES = 1024
SOF_IN_CLEAR = 400
SOF_AFTER_CLEAR = 1500


def record(command, high=0, low=0):
    return np.array([[(command << 56) | high, low]], dtype=np.uint64)


@dataclass
class Frame:
    """One frame of a case: FLICKER_CTRL at its sof and the events around it."""
    enable: bool = True
    margin: int = MARGIN
    count: int = COUNT
    gray_rows: tuple = ()
    control_before: int = SOF_AFTER_CLEAR
    clear_before: int = 0
    reset_before: int = 0
    clear_after_row: int = -1
    enable_after_row: int = -1
    reset_at_site: int = -1


@dataclass
class Case:
    name: str
    scene: str
    spd_time: float
    width: int
    height: int
    blanking: int
    vertical: int
    frames: list = field(default_factory=list)
    release_check: bool = True
    prefer_spd: bool = False


class Writer:
    def __init__(self, path):
        self.out = open(path, "wb")
        self.records = 0
        self.pixels = 0

    def put(self, records):
        records = np.asarray(records, dtype=np.uint64).reshape(-1, 2)
        self.out.write(records.astype(">u8").tobytes())
        self.records += len(records)

    def idle(self, cycles):
        if cycles > 0:
            self.put(record(IDLE, 0, cycles))

    def case(self, name):
        text = name.encode("ascii")[:15].rjust(15, b"\0")
        value = int.from_bytes(text, "big")
        self.put(record(CASE, value >> 64, value & ((1 << 64) - 1)))

    def settings(self, cfg):
        ratio = [int(v) for v in cfg["ratio"]]
        saturation = [int(v) for v in cfg["lpd_saturation"]]
        floor = [int(v) for v in cfg["spd_floor"]]
        self.put(record(RATIO, (ratio[0] << 32) | (ratio[1] << 16) | ratio[2], int(cfg["prefer_spd"])))
        self.put(record(LIMITS, (saturation[0] << 24) | (saturation[1] << 12) | saturation[2],
                        (floor[0] << 24) | (floor[1] << 12) | floor[2]))

    def tables(self, table_set):
        for name, table_id in TABLE_IDS.items():
            values = np.asarray(table_set[name], dtype=np.uint64)
            addresses = np.arange(values.size, dtype=np.uint64)
            high = (np.uint64(TABLE << 56) | np.uint64(table_id << 48) | (addresses << np.uint64(36)))
            self.put(np.stack([high, values], axis=1))

    def control(self, enable, margin, count):
        self.put(record(FLICKER_CTRL, 0, int(enable) | (int(margin) << 8) | (int(count) << 16)))

    def rows(self, codes, want, first_row, last_row, height, blanking, gray, stop_after=None):
        """Send rows first_row to last_row - 1 with blanking after each, stopping after stop_after sites."""
        lc, sc, lb, sb = codes
        width = lc.shape[1]
        x = np.arange(width, dtype=np.uint64)
        for row in range(first_row, last_row):
            flags = np.zeros(width, dtype=np.uint64)
            flags[0] |= 1
            flags[-1] |= 2
            if row == 0:
                flags[0] |= 4
            if row == height - 1:
                flags[-1] |= 8
            if gray[row]:
                flags |= np.uint64(16)
            high = (np.uint64(PIXEL << 56) | (flags << np.uint64(48))
                    | (lc[row].astype(np.uint64) << np.uint64(36)) | (sc[row].astype(np.uint64) << np.uint64(24))
                    | (lb[row].astype(np.uint64) << np.uint64(12)) | sb[row].astype(np.uint64))
            low = (want[row] | (np.uint64(row) << np.uint64(43)) | (x << np.uint64(32)))
            block = np.stack([high, low], axis=1)
            if stop_after is not None and stop_after < width:
                self.put(block[:stop_after])
                self.pixels += stop_after
                return
            self.put(block)
            self.pixels += width
            if stop_after is not None:
                stop_after -= width
            self.idle(blanking)

    def close(self):
        self.out.close()


def expected(plane, select):
    """Pack the plane with {SPD alone, LPD alone} in bits 25:24 and the select code in bits 31:29."""
    spd_alone = np.isin(select, (1, 4)).astype(np.uint64)
    lpd_alone = np.isin(select, (2, 3)).astype(np.uint64)
    return (plane.astype(np.uint64) | (spd_alone << np.uint64(25)) | (lpd_alone << np.uint64(24))
            | (select.astype(np.uint64) << np.uint64(29)))


def frame_codes(case, index, background, regs):
    raw = flicker_scenes.render(case.scene, index, case.spd_time, case.width, case.height, background=background)
    rows = np.arange(case.height)
    return align(raw.lpd, raw.spd, rows, align_settings(regs), tables.defect_table())


def run_case(writer, case, release):
    """Send one case and its model outputs, and return its figures."""
    started = time.time()
    scene = flicker_scenes.SCENES[case.scene]
    background = flicker_scenes.background_rate(scene, case.width, case.height)
    sensor = flicker_scenes.flicker_sensor(case.spd_time)
    regs = scene_registers(sensor)
    cfg = dict(merge_config(regs), prefer_spd=int(case.prefer_spd))
    table_set = tables.default_tables(sensor)
    height, width = case.height, case.width
    rows = np.arange(height)
    flush_rows = np.arange(height, height + 2)
    flush = [np.zeros((2, width), dtype=np.int64)] * 4
    flush_plane, flush_select = arith.merge(*flush, flush_rows, cfg, table_set)
    flush_want = expected(flush_plane, flush_select)
    no_gray = np.zeros(2, dtype=bool)

    writer.case(case.name)
    writer.settings(cfg)
    writer.tables(table_set)
    writer.control(False, MARGIN, COUNT)
    writer.put(record(RESET, 0, 4))
    writer.idle(CLEAR_CYCLES + 100)
    tile_map = flicker.TileMap()
    enabled = False
    figures = {"selects": np.zeros(5, dtype=np.int64), "pulses": []}
    print(f"flicker-vectors: case {case.name}: {case.scene} at {case.spd_time} ms, {width} x {height}, "
          f"{case.blanking} idle cycles after each row, {len(case.frames)} frames", flush=True)

    for index, plan in enumerate(case.frames):
        codes = frame_codes(case, index, background, regs)
        gray = np.zeros(height, dtype=bool)
        gray[list(plan.gray_rows)] = True

        # apply FLICKER_CTRL and the clears of the vertical blanking, each a given number of cycles
        # ahead of the sof
        writer.put(record(FRAME, 0, index))
        rising = plan.enable and not enabled
        enabled = plan.enable
        events = [(plan.control_before, "control")]
        if plan.clear_before:
            events.append((plan.clear_before, "clear"))
        if plan.reset_before:
            events.append((plan.reset_before, "reset"))
        events.sort(reverse=True)
        elapsed = case.vertical - events[0][0]
        writer.idle(elapsed)
        for lead, kind in events:
            writer.idle(case.vertical - lead - elapsed)
            elapsed = case.vertical - lead
            if kind == "control":
                writer.control(plan.enable, plan.margin, plan.count)
            elif kind == "clear":
                writer.put(record(CLEAR))
            else:
                writer.put(record(RESET, 0, 4))
        writer.idle(case.vertical - elapsed)
        leads = [lead for lead, kind in events if kind != "control" or rising]
        if any(SOF_IN_CLEAR < lead < SOF_AFTER_CLEAR for lead in leads):
            raise ValueError(f"{case.name} frame {index}: a clear {leads} cycles ahead of the sof leaves the "
                             "frame's counting to the RTL's latencies")
        if leads:
            tile_map.clear()
        dropped = any(lead <= SOF_IN_CLEAR for lead in leads)

        # merge with the tile map of the earlier frames, up to a clear, reset or enable in the frame
        active = tile_map.active_sites(height, width) if plan.enable else np.zeros((height, width), dtype=bool)
        for row in (plan.clear_after_row, plan.enable_after_row):
            if row >= 0:
                active[row + 1:] = False
        detail = {}
        option = {"active": active, "margin": plan.margin} if plan.enable else None
        plane, select = arith.merge(*codes, rows, cfg, table_set, detail=detail, flicker=option)
        if case.release_check and not active.any():
            plane_release, select_release = release(*codes, rows, cfg, table_set)
            if not (np.array_equal(plane, plane_release) and np.array_equal(select, select_release)):
                raise SystemExit(f"flicker-vectors: FAIL, {case.name} frame {index} differs from release 1.0 "
                                 "with no active tile")
        want = expected(plane, select)
        figures["selects"] += np.bincount(select.ravel(), minlength=5)[:5]

        # send the rows, with the event of the frame between two of them
        event = max(plan.clear_after_row, plan.enable_after_row)
        if plan.reset_at_site >= 0:
            writer.rows(codes, want, 0, height, height, case.blanking, gray, stop_after=plan.reset_at_site)
            writer.put(record(RESET, 0, 16))
            dropped = True
        elif event >= 0:
            writer.rows(codes, want, 0, event + 1, height, case.blanking, gray)
            writer.idle(60)
            if plan.clear_after_row >= 0:
                writer.put(record(CLEAR))
            else:
                writer.control(True, plan.margin, plan.count)
                enabled = True
            writer.idle(case.blanking)
            writer.rows(codes, want, event + 1, height, height, case.blanking, gray)
            dropped = True
        else:
            writer.rows(codes, want, 0, height, height, case.blanking, gray)
        if plan.reset_at_site < 0:
            writer.rows(flush, flush_want, 0, 2, height, case.blanking, no_gray)
        writer.idle(2 * case.blanking + 200)

        # count and walk the frame, or clear the map where the frame adds nothing
        pulses = 0
        if plan.enable and not dropped:
            pulses = tile_map.update(flicker.dark_sites(detail, plan.margin), gray, plan.count)
        if plan.clear_after_row >= 0 or plan.enable_after_row >= 0 or plan.reset_at_site >= 0:
            tile_map.clear()
            writer.idle(CLEAR_CYCLES + 100)
        writer.put(record(TILES, 0, pulses))
        words = tile_map.words.astype(np.uint64)
        high = np.uint64(WORD << 56) | np.arange(words.size, dtype=np.uint64)
        writer.put(np.stack([high, words], axis=1))
        figures["pulses"].append(pulses)
        print(f"flicker-vectors: {case.name} frame {index}: {int((select == 4).sum())} flicker PS, {pulses} active tiles"
              f"{', adds nothing' if dropped else ''}{'' if plan.enable else ', mode off'}", flush=True)

    selects = figures["selects"]
    print(f"flicker-vectors: {case.name}: selects weighted {selects[0]}, SPD {selects[1]}, LPD {selects[2]}, "
          f"zero-weight {selects[3]}, flicker PS {selects[4]}, {time.time() - started:.1f} s", flush=True)
    return figures


# Cases
def led_100(frames=30, blanking=None):
    """The 100 Hz LEDs at 516 x 300, a gray tile row of LEDs for two frames, and clears after they activate."""
    width, height = 516, 300
    least = 2 * ((width + 63) // 64) + 2
    plans = [Frame() for _ in range(frames)]
    if frames == 30:
        for index in (12, 13):
            plans[index].gray_rows = (0, 63, *range(64, 128), 150, height - 1)
        plans[16].clear_after_row = 150
        plans[25].clear_before = SOF_IN_CLEAR
        plans[28].clear_before = SOF_AFTER_CLEAR
    return Case("led_100", "led_100", 20.0, width, height, least if blanking is None else blanking, 3000, plans)


def led_2000(frames=30):
    """The 2,000 Hz LEDs at 516 x 140: mode off, enable and reset in mid-frame and in the blanking."""
    plans = [Frame(enable=index >= 4) for index in range(frames)]
    plans[4] = Frame(enable=False, enable_after_row=70)
    for index in (10, 11):
        plans[index].margin = 8
        plans[index].count = 24
    plans[12].reset_at_site = 80 * 516 + 200
    plans[13].reset_before = SOF_IN_CLEAR
    plans[21].reset_before = 2000
    for index in (25, 26):
        plans[index].enable = False
    plans[27].control_before = SOF_IN_CLEAR
    return Case("led_2000", "led_2000", 11.1, 516, 140, 200, 5000, plans)


def led_400(frames=16):
    """The 400 Hz LEDs at 516 x 240 with the SPD preferred, a higher MARGIN and a lower COUNT."""
    plans = [Frame(margin=24, count=8) for _ in range(frames)]
    return Case("led_400", "led_400", 20.0, 516, 240, 200, 3000, plans, prefer_spd=True)


def led_100_saturated(frames=14):
    """The 100 Hz LEDs with COUNT above a wrapped 24 x 24 count and below the saturated one."""
    plans = [Frame(margin=8, count=300) for _ in range(frames)]
    return Case("led_100 c300", "led_100", 20.0, 516, 300, 40, 3000, plans)


def edge_10(frames=8):
    """A moving edge with the mode on, which must leave every tile inactive."""
    plans = [Frame() for _ in range(frames)]
    return Case("edge_10", "edge_10", 20.0, 552, 200, 60, 3000, plans)


def full_size(frames=12):
    """The 100 Hz LEDs at 1,920 x 1,080 with the master line of 2,960 cycles and 45 lines of blanking."""
    plans = [Frame() for _ in range(frames)]
    return Case("led_100 1080p", "led_100", 20.0, 1920, 1080, 2960 - 1920, 45 * 2960, plans, release_check=False)


SETS = {
    "short": lambda: [led_100(), led_2000(), led_400(), led_100_saturated(), edge_10()],
    "blanking": lambda: [led_100(frames=3, blanking=2 * 9 + 1)],
    "full": lambda: [full_size()],
}


def main():
    parser = argparse.ArgumentParser(description="Write LED-flicker merge vectors from the bit-exact model")
    parser.add_argument("set", choices=list(SETS))
    parser.add_argument("path", type=pathlib.Path)
    args = parser.parse_args()
    args.path.parent.mkdir(parents=True, exist_ok=True)
    release = release_merge()
    writer = Writer(args.path)
    for case in SETS[args.set]():
        figures = run_case(writer, case, release)
        if case.name == "edge_10" and any(figures["pulses"]):
            raise SystemExit("flicker-vectors: FAIL, the moving edge made an active tile")
    writer.close()
    print(f"flicker-vectors: wrote {writer.records} records, {writer.pixels} pixels to {args.path}")


if __name__ == "__main__":
    main()
