# LED-flicker report

import argparse
import importlib.util
import json
import multiprocessing
import pathlib
import subprocess
import sys
import time
import traceback

import numpy as np

from . import arith, flicker, flicker_scenes, regmap, scenes, tables
from .align import align
from .pipeline import align_settings, merge_config
from .report import BAR, FLOOR, commit_id, scene_registers

RELEASE_1 = "5919701"
ACTIVATION_FRAMES = 8
VALUE_BAR = 0.05
VARIATION_BAR = 0.05
EDGE_SHARE_BAR = 0.02
SWEEP_MARGINS = (8, 16, 32)
SWEEP_COUNTS = (8, 16, 32, 64)
RELEASE_SIZE = (1920, 1080)
ROUNDING_LIMIT = 500
STATIC_RELEASE = ("tunnel", "headlights", "patches", "sky", "knee256", "black",
                  "flat_low", "flat_mid", "flat_knee", "flat_high")


def release_merge():
    """Return the merge of release 1.0, loaded from its commit."""
    text = subprocess.run(["git", "show", f"{RELEASE_1}:model/arith.py"], capture_output=True, text=True,
                          check=True).stdout
    spec = importlib.util.spec_from_loader("release_arith", loader=None)
    module = importlib.util.module_from_spec(spec)
    exec(compile(text, f"{RELEASE_1}:model/arith.py", "exec"), module.__dict__)
    return module.merge


def flicker_fields(margin, count):
    """Return MARGIN and COUNT, the reset values of FLICKER_CTRL unless given."""
    reg = next((r for r in regmap.CAMERA if r.name == "FLICKER_CTRL"), None)
    if reg is None and (margin is None or count is None):
        print("flicker-report: FAIL, FLICKER_CTRL is not in the register map, give --margin and --count")
        sys.exit(2)
    resets = {f.name: f.reset for f in reg.fields} if reg else {}
    return (resets["MARGIN"] if margin is None else margin), (resets["COUNT"] if count is None else count)


def tiles_of(mask):
    """Return the tile addresses that hold a set site."""
    ys, xs = np.nonzero(mask)
    return sorted(set(((ys >> 6) * 32 + (xs >> 6)).tolist()))


def tile_grid(mask):
    """Return a 32 x 32 bool map of the tiles that hold a set site."""
    out = np.zeros((32, 32), dtype=bool)
    ys, xs = np.nonzero(mask)
    out[ys >> 6, xs >> 6] = True
    return out


def active_grid(tile_map, height, width):
    sites = tile_map.active_sites(height, width)
    grid = np.zeros((32, 32), dtype=bool)
    grid[:(height + 63) >> 6, :(width + 63) >> 6] = sites[::64, ::64]
    return grid


def float_ps(aligned, rows, cfg):
    chan = arith.channel_of(np.asarray(rows)[:, None], np.arange(aligned[3].shape[1])[None, :])
    ratio = np.asarray(cfg["ratio"], dtype=np.float64)[chan] / 256.0
    return aligned[3].astype(np.float64) * ratio * 16.0


def light_pattern(scene, light, spd_time, frames, height):
    """Return one letter per frame: D when every row of the light is dark in the LPD, L when none is.

    A row is dark when its LPD catches less than 90% of the on-time of the light's mean.
    """
    letters = []
    for frame in range(frames):
        share = flicker_scenes.lpd_share(scene, light, frame, spd_time, height)
        dark = share < 0.9
        letters.append("D" if dark.all() else "L" if not dark.any() else "P")
    return "".join(letters)


def footprint(scene, frame, width, height):
    """Return the sites any light reaches in either window of a frame, widened by the motion sum's reach."""
    mask = np.zeros((height, width), dtype=bool)
    for exposure in (flicker_scenes.LPD_TIME, max(flicker_scenes.SPD_TIMES)):
        for light, rows, cols, covered, lit in flicker_scenes.exposure_light(scene, frame, exposure, width, height):
            if light.led:
                mask[np.ix_(rows, cols)] |= covered > 0
    wide = mask.copy()
    for shift in (1, 2):
        wide[:, shift:] |= mask[:, :-shift]
        wide[:, :-shift] |= mask[:, shift:]
    return wide


def variation(means):
    """Return the largest change between consecutive frames, relative to their mean."""
    means = np.asarray(means, dtype=np.float64)
    if means.size < 2:
        return None
    pairs = np.abs(np.diff(means)) / np.maximum(0.5 * (means[1:] + means[:-1]), 1e-30)
    return float(pairs.max())


def raw_paths(folder, name, frame):
    return folder / f"{name}_{frame:02d}_lpd.npy", folder / f"{name}_{frame:02d}_spd.npy"


def render_task(task):
    """Render one frame of a moving release 1.0 scene ahead of its run, which takes the longest."""
    name, frame, spd_time, size, folder = task
    raw = flicker_scenes.render_release(name, frame, spd_time, *size)
    for path, codes in zip(raw_paths(folder, name, frame), (raw.lpd, raw.spd)):
        np.save(path, codes.astype(np.uint16))
    return frame


def run_task(task):
    kind, name, spd_time, size, margin, count, sweep, frames, folder = task
    started = time.time()
    if kind == "flicker":
        scene = flicker_scenes.SCENES[name]
        width, height = scene.width, scene.height
        frames = min(frames, scene.frames)
        background = flicker_scenes.background_rate(scene, width, height)
        lights = scene.leds
    else:
        scene = None
        width, height = size
        lights = ()

    sensor = flicker_scenes.flicker_sensor(spd_time)
    if kind == "release":
        sensor = sensor.with_ratio(scenes.SCENES[name].sensor.ratio)
    regs = scene_registers(sensor)
    cfg = merge_config(regs)
    table_set = tables.default_tables(sensor)
    rows = np.arange(height)
    gray = np.zeros(height, dtype=bool)
    release = release_merge()
    tile_map = flicker.TileMap()
    sweeps = {(m, c): flicker.TileMap() for m in SWEEP_MARGINS for c in SWEEP_COUNTS} if sweep else {}
    sweep_first = {key: {} for key in sweeps}
    sweep_false = {key: 0 for key in sweeps}

    tiles_total = ((width + 63) >> 6) * ((height + 63) >> 6)
    per_led = {light.name: {"frames": [], "on": [], "off": [], "ps": [], "active": [], "tiles": []}
               for light in lights}
    accuracy = {key: {"pixels": 0, "max": 0.0, "misses": 0, "rounding": 0} for key in ("on", "off")}
    release_differ = []
    false_share = []
    status = []
    selects = np.zeros(5, dtype=np.int64)
    rates = {}
    for frame in range(frames):
        if kind == "flicker":
            raw = flicker_scenes.render(scene, frame, spd_time, background=background)
            lpd, spd = raw.lpd, raw.spd
        elif folder is not None:
            lpd, spd = (np.load(path).astype(np.int64) for path in raw_paths(folder, name, frame))
        else:
            raw = flicker_scenes.render_release(name, frame, spd_time, width, height, rates=rates)
            lpd, spd = raw.lpd, raw.spd
        aligned = align(lpd, spd, rows, align_settings(regs), tables.defect_table())

        # merge without the mode, and with the map that earlier frames left where it has an active tile
        detail = {}
        plane_off, select_off = arith.merge(*aligned, rows, cfg, table_set, detail=detail)
        plane_release, select_release = release(*aligned, rows, cfg, table_set)
        if not (np.array_equal(plane_off, plane_release) and np.array_equal(select_off, select_release)):
            release_differ.append(frame)
        ref_off = arith.merge_float(*aligned, rows, cfg, table_set)
        grid = active_grid(tile_map, height, width)
        plane_on, select_on, ref_on = plane_off, select_off, ref_off
        if grid.any():
            option = {"active": tile_map.active_sites(height, width), "margin": margin}
            plane_on, select_on = arith.merge(*aligned, rows, cfg, table_set, flicker=option)
            ref_on = arith.merge_float(*aligned, rows, cfg, table_set, flicker=select_on == 4)
        selects += np.bincount(select_on.ravel(), minlength=5)[:5]

        # accuracy against the float reference, mode on and off
        for key, bit, ref in (("on", plane_on, ref_on), ("off", plane_off, ref_off)):
            above = ref >= FLOOR
            error = np.abs(bit[above] - ref[above]) / ref[above]
            miss = error > BAR
            accuracy[key]["pixels"] += int(above.sum())
            accuracy[key]["misses"] += int(miss.sum())
            accuracy[key]["rounding"] += int((miss & (ref[above] < ROUNDING_LIMIT)).sum())
            accuracy[key]["max"] = max(accuracy[key]["max"], float(error.max()) if error.size else 0.0)

        # LED means against the same frame's float PS
        ps = float_ps(aligned, rows, cfg)
        for light in lights:
            if frame < light.first:
                continue
            mask = flicker_scenes.led_sites(scene, light, frame, width, height)
            record = per_led[light.name]
            led_tiles = tiles_of(mask)
            record["frames"].append(frame)
            record["on"].append(float(plane_on[mask].mean()))
            record["off"].append(float(plane_off[mask].mean()))
            record["ps"].append(float(ps[mask].mean()))
            record["tiles"].append(led_tiles)
            record["active"].append([bool(grid[t >> 5, t & 31]) for t in led_tiles])

        # detector walks of this frame
        dark = flicker.dark_sites(detail, margin)
        status.append(int(tile_map.update(dark, gray, count)))
        led_grid = tile_grid(footprint(scene, frame, width, height)) if lights else np.zeros((32, 32), dtype=bool)
        after = active_grid(tile_map, height, width)
        false_share.append(int((after & ~led_grid).sum()))
        for (m, c), other in sweeps.items():
            other.update(flicker.dark_sites(detail, m), gray, c)
            other_grid = active_grid(other, height, width)
            sweep_false[(m, c)] = max(sweep_false[(m, c)], int((other_grid & ~led_grid).sum()))
            for light in lights:
                if frame >= light.first and light.name not in sweep_first[(m, c)]:
                    mask = flicker_scenes.led_sites(scene, light, frame, width, height)
                    if all(other_grid[t >> 5, t & 31] for t in tiles_of(mask)):
                        sweep_first[(m, c)][light.name] = frame + 1

    result = {"kind": kind, "scene": name, "spd_time": spd_time, "width": width, "height": height,
              "frames": frames, "tiles": tiles_total, "accuracy": accuracy, "release_differ": release_differ,
              "false_tiles": false_share, "status": status, "selects": selects.tolist(),
              "moving": bool(scene.moving) if scene else scenes.SCENES[name].moving,
              "leds": {}, "sweep": {f"{m},{c}": {"first": sweep_first[(m, c)], "false": sweep_false[(m, c)]}
                                    for m, c in sweeps}}
    for light in lights:
        record = per_led[light.name]
        record["pattern"] = light_pattern(scene, light, spd_time, frames, height)
        record["reach"] = light.reach
        record["first"] = light.first
        result["leds"][light.name] = record
    result["seconds"] = round(time.time() - started, 1)
    print(f"flicker-report: {name} at {spd_time} ms done in {result['seconds']} s", flush=True)
    return result


def judge_led(result, name, record):
    """Return (figures, misses) of one LED."""
    frames = record["frames"]
    misses = []
    where = f"{result['scene']} ({result['spd_time']} ms), LED {name}"
    if not frames:
        return {"activation": None, "pattern": record["pattern"], "reach": record["reach"], "appears": None,
                "late": 0, "worst_error": None, "worst_off_error": None, "var_on": None, "var_off": None,
                "var_ps": None}, misses

    # activation: each tile within eight frames of the LED reaching it, and from then on
    entered = {}
    late = []
    activation = None
    for k, frame in enumerate(frames):
        for tile in list(entered):
            if tile not in record["tiles"][k]:
                del entered[tile]
        for tile, on in zip(record["tiles"][k], record["active"][k]):
            entered.setdefault(tile, frame)
            if not on and frame >= entered[tile] + ACTIVATION_FRAMES:
                late.append((frame, tile))
        if activation is None and all(record["active"][k]):
            activation = frame
    judged = record["reach"] == ""
    if judged and not ("L" in record["pattern"] and ("D" in record["pattern"] or "P" in record["pattern"])):
        misses.append(f"{where}: within reach, but the LPD does not both miss and catch it ({record['pattern']})")
    if judged and late:
        frame, tile = late[0]
        misses.append(f"{where}: tile {tile} inactive at frame {frame}, {len(late)} late tile-frames in all")

    # merged value against PS, from activation (every frame for an LED steady in the LPD)
    start = activation if judged else None
    on = np.asarray(record["on"])
    off = np.asarray(record["off"])
    ps = np.asarray(record["ps"])
    error = np.abs(on - ps) / np.maximum(ps, 1e-30)
    off_error = np.abs(off - ps) / np.maximum(ps, 1e-30)
    figures = {"activation": activation, "pattern": record["pattern"], "reach": record["reach"],
               "appears": frames[0], "late": len(late)}
    span = [k for k, frame in enumerate(frames) if start is not None and frame >= start]
    figures["worst_error"] = float(error[span].max()) if span else None
    figures["worst_off_error"] = float(off_error[span].max()) if span else float(off_error.max())
    figures["var_on"] = variation(on[span]) if span else None
    figures["var_off"] = variation(off[span]) if span else variation(off)
    figures["var_ps"] = variation(ps[span]) if span else variation(ps)
    bad = [frames[k] for k in span if error[k] > VALUE_BAR]
    if bad:
        misses.append(f"{where}: merged mean off PS by {error[span].max() * 100:.1f}% in frames {bad}")
    if span and result["spd_time"] == flicker_scenes.SPD_TIMES[0]:
        if figures["var_on"] is not None and figures["var_on"] > VARIATION_BAR:
            misses.append(f"{where}: frame-to-frame variation {figures['var_on'] * 100:.1f}% with the mode on")
        if figures["var_on"] is not None and not figures["var_off"] > figures["var_on"]:
            misses.append(f"{where}: the mode off varies {figures['var_off'] * 100:.1f}%, not more than "
                          f"the mode on's {figures['var_on'] * 100:.1f}%")
    return figures, misses


def judge(result):
    """Return (LED figures, scene misses) of one scene run."""
    where = f"{result['scene']} ({result['spd_time']} ms)"
    misses = []
    figures = {}
    for name, record in result["leds"].items():
        figures[name], led_misses = judge_led(result, name, record)
        misses += led_misses
    worst_false = max(result["false_tiles"])
    if not result["leds"]:
        if not result["moving"] and worst_false:
            misses.append(f"{where}: {worst_false} active tiles on a static scene without LEDs")
        if result["moving"] and worst_false > EDGE_SHARE_BAR * result["tiles"]:
            misses.append(f"{where}: {worst_false} of {result['tiles']} tiles active with moving edges")
    for key in ("on", "off"):
        a = result["accuracy"][key]
        if a["misses"]:
            misses.append(f"{where}: {a['misses']} merge misses against the float reference with the mode {key}, "
                          f"{a['rounding']} of them below {ROUNDING_LIMIT} plane units")
    if result["release_differ"]:
        misses.append(f"{where}: the mode off differs from release 1.0 in frames {result['release_differ']}")
    return figures, misses


def pct(value, digits=1):
    return "n/a" if value is None else f"{value * 100:.{digits}f}"


def write_markdown(path, results, judged, args, margin, count, seconds):
    lines = [
        "# LED-flicker report",
        "",
        f"Command: `python3 -m model.flicker_report {' '.join(sys.argv[1:])}`, commit {commit_id()}, "
        f"{seconds:.0f} s. MARGIN {margin}, COUNT {count}.",
        "",
        f"Every scene runs {args.frames} frames in the flicker setting: LPD {flicker_scenes.LPD_TIME:g} ms, "
        f"SPD 20 ms or 11.1 ms ending with it, each row {flicker_scenes.LINE_TIME * 1000:.1f} us after the one above. "
        f"The LED scenes are {flicker_scenes.SCENE_LIST[0].width} x {flicker_scenes.SCENE_LIST[0].height} sites, "
        f"the edge scenes 1920 x 1080 and the release 1.0 scenes {RELEASE_SIZE[0]} x {RELEASE_SIZE[1]}.",
        "",
        "## LEDs",
        "",
        "The pattern has one letter per frame: D when every row of the LED is dark in the LPD (it catches less "
        "than 90% of the on-time of the LED's mean), L when no row is, P for both. Activation is the first frame whose "
        "decisions see every tile of the LED active. Errors compare the LED's mean merged value with the mean "
        "float PS of the same frame and sites, from activation on. Variation is the largest change between "
        "consecutive frames over the same frames. LEDs outside the mode's reach, as the specification states it, "
        "are reported and not judged.",
        "",
        "| Scene | SPD ms | LED | Reach | Pattern | Appears | Active from | Error on % | Error off % | "
        "Variation on % | Variation off % | SPD variation % |",
        "|---|---:|---|---|---|---:|---:|---:|---:|---:|---:|---:|",
    ]
    for result, (figures, _) in zip(results, judged):
        for name, f in figures.items():
            lines.append(
                f"| {result['scene']} | {result['spd_time']:g} | {name} | {f['reach'] or 'within'} | "
                f"`{f['pattern']}` | {'after the run' if f['appears'] is None else f['appears']} | {'never' if f['activation'] is None else f['activation']} | "
                f"{pct(f['worst_error'])} | {pct(f['worst_off_error'])} | {pct(f['var_on'])} | {pct(f['var_off'])} | "
                f"{pct(f['var_ps'])} |")

    lines += ["", "## Tiles and merge accuracy", "",
              "False tiles are the most tiles active after one frame's walks that hold no LED. Accuracy counts "
              f"pixels whose float merged value is at least {FLOOR} plane units, and a miss is a relative error "
              f"above {BAR * 100:.1f}%. Below {ROUNDING_LIMIT} plane units half a unit of rounding exceeds the bar "
              f"by itself, so those misses are counted apart. Release 1.0 is commit {RELEASE_1}.", "",
              "| Scene | SPD ms | Tiles | False tiles | Share % | Most active tiles | Flicker PS sites | "
              f"Max error on % | Misses on (below {ROUNDING_LIMIT}) | Max error off % | "
              f"Misses off (below {ROUNDING_LIMIT}) | Off equal to release 1.0 |",
              "|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|"]
    for result in results:
        worst = max(result["false_tiles"])
        a = result["accuracy"]
        lines.append(
            f"| {result['scene']} | {result['spd_time']:g} | {result['tiles']} | {worst} | "
            f"{pct(worst / result['tiles'])} | {max(result['status'])} | {result['selects'][4]} | "
            f"{pct(a['on']['max'], 4)} | {a['on']['misses']} ({a['on']['rounding']}) | {pct(a['off']['max'], 4)} | "
            f"{a['off']['misses']} ({a['off']['rounding']}) | "
            f"{'yes' if not result['release_differ'] else 'no, frames ' + str(result['release_differ'])} |")

    swept = [r for r in results if r["sweep"]]
    if swept:
        keys = list(swept[0]["sweep"])
        lines += ["", "## MARGIN and COUNT", "",
                  "Activation frame of each LED within reach, and the most false tiles, for other settings of "
                  "the same runs (the merge itself uses the settings above).", "",
                  "| Scene | SPD ms | LED or tiles | " + " | ".join(f"{k.replace(',', ' / ')}" for k in keys) + " |",
                  "|---|---:|---|" + "---|" * len(keys)]
        for r in swept:
            for name, record in r["leds"].items():
                if record["reach"]:
                    continue
                cells = " | ".join(str(r["sweep"][k]["first"].get(name, "never")) for k in keys)
                lines.append(f"| {r['scene']} | {r['spd_time']:g} | {name} | {cells} |")
            cells = " | ".join(str(r["sweep"][k]["false"]) for k in keys)
            lines.append(f"| {r['scene']} | {r['spd_time']:g} | false tiles of {r['tiles']} | {cells} |")

    lines += ["", "## Misses", ""]
    missed = [m for _, misses in judged for m in misses]
    lines += [f"- {m}" for m in missed] or ["No scene misses a bar."]
    path.write_text("\n".join(lines) + "\n")
    return missed


def cost(task):
    """Return a rough run time of one task, to start the longest first."""
    kind, name = task[:2]
    if kind == "release":
        return 2
    return 2 if flicker_scenes.SCENES[name].width >= 1920 else 1


def tasks_of(args, margin, count):
    out = []
    for name in args.scenes:
        if name in flicker_scenes.SCENES:
            scene = flicker_scenes.SCENES[name]
            for spd_time in scene.spd_times:
                if args.spd is None or spd_time == args.spd:
                    out.append(("flicker", name, spd_time, None, margin, count, args.sweep, args.frames, None))
        elif args.spd in (None, flicker_scenes.SPD_TIMES[0]):
            folder = args.out / "raw" if scenes.SCENES[name].moving else None
            out.append(("release", name, flicker_scenes.SPD_TIMES[0], RELEASE_SIZE, margin, count, args.sweep,
                        args.frames, folder))
    return out


def main():
    parser = argparse.ArgumentParser(description="LED-flicker scenes through the detector and the merge")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--scenes", nargs="*", default=list(flicker_scenes.SCENES) + list(scenes.SCENES))
    parser.add_argument("--spd", type=float, help="run only this SPD exposure (ms)")
    parser.add_argument("--margin", type=int)
    parser.add_argument("--count", type=int)
    parser.add_argument("--sweep", action="store_true", help="also run other MARGIN and COUNT settings")
    parser.add_argument("--frames", type=int, default=flicker_scenes.FRAMES)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/model/flicker"))
    args = parser.parse_args()
    unknown = [s for s in args.scenes if s not in flicker_scenes.SCENES and s not in scenes.SCENES]
    if unknown:
        parser.error(f"unknown scenes {unknown}")

    margin, count = flicker_fields(args.margin, args.count)
    tasks = tasks_of(args, margin, count)
    if not tasks:
        parser.error("no scene runs at that SPD exposure")
    started = time.time()
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"flicker-report: {len(tasks)} scene runs on {args.jobs} processes, MARGIN {margin}, COUNT {count}",
          flush=True)
    # render the moving release 1.0 scenes frame by frame first, then run every scene
    later = [k for k, t in enumerate(tasks) if t[-1] is not None]
    first = sorted((k for k in range(len(tasks)) if k not in later), key=lambda k: cost(tasks[k]), reverse=True)
    renders = [(tasks[k][1], frame, tasks[k][2], tasks[k][3], tasks[k][-1]) for k in later
               for frame in range(args.frames)]
    if renders:
        (args.out / "raw").mkdir(exist_ok=True)
    results = [None] * len(tasks)
    with multiprocessing.Pool(args.jobs) as pool:
        rendered = pool.map_async(render_task, renders, chunksize=1)
        runs = pool.map_async(run_task, [tasks[k] for k in first], chunksize=1)
        rendered.get()
        print(f"flicker-report: {len(renders)} frames of moving release 1.0 scenes rendered", flush=True)
        for k, result in zip(later, pool.map(run_task, [tasks[k] for k in later], chunksize=1)):
            results[k] = result
        for k, result in zip(first, runs.get()):
            results[k] = result
    seconds = time.time() - started

    judged = [judge(r) for r in results]
    (args.out / "figures.json").write_text(json.dumps({"results": results, "judged": judged}, indent=1))
    missed = write_markdown(args.out / "report.md", results, judged, args, margin, count, seconds)
    for m in missed:
        print(f"flicker-report: MISS {m}")
    print(f"flicker-report: wrote {args.out / 'report.md'} in {seconds:.0f} s, {len(missed)} misses")
    return 1 if missed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception:
        traceback.print_exc()
        print("flicker-report: FAIL, the report did not complete")
        sys.exit(3)
