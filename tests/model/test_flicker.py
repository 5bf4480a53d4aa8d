# LED-flicker detector tests

import importlib.util
import pathlib
import subprocess

import numpy as np
import pytest

from model import arith, flicker, flicker_scenes, tables
from model.sensor import Sensor

RELEASE_1 = "5919701"
TILE = 64
WORDS = 1024
COUNT = 32
MARGIN = 16
BLACK = 64


def history(word):
    return (word >> 9) & 0xFF


def active(word):
    return (word >> 17) & 1


def dark_frame(height, width, counts):
    """Return a dark map with the given number of dark sites in each tile (tx, ty), in raster order."""
    dark = np.zeros((height, width), dtype=bool)
    for (tx, ty), number in counts.items():
        rows = np.arange(ty * TILE, min((ty + 1) * TILE, height))
        cols = np.arange(tx * TILE, min((tx + 1) * TILE, width))
        sites = [(r, c) for r in rows for c in cols][:number]
        assert len(sites) == number, "tile too small for the count"
        for r, c in sites:
            dark[r, c] = True
    return dark


def walk(tile_map, bits, height=TILE, width=TILE, tile=(0, 0), count=COUNT):
    """Run one frame per bit, COUNT dark sites in the tile for a one, and return its word after each walk."""
    gray = np.zeros(height, dtype=bool)
    out = []
    for bit in bits:
        tile_map.update(dark_frame(height, width, {tile: count if bit == "1" else 0}), gray, count)
        out.append(int(tile_map.words[tile[1] * 32 + tile[0]]))
    return out


def recurrence(value):
    """Two set bits with a clear bit between them."""
    return "0" in format(value, "b").strip("0")


# Recurrence rule
@pytest.mark.parametrize("bits, first", [
    ("101", 2), ("1001", 3), ("10000001", 7), ("0110110", 4),
    ("11111111111", None), ("1100000", None), ("100000001", None), ("0000000000", None),
])
def test_recurrence_sets_active(bits, first):
    words = walk(flicker.TileMap(), bits)
    expected = [0 if first is None or k < first else 1 for k in range(len(bits))]
    assert [active(w) for w in words] == expected


def test_every_history_from_a_clear_map():
    # eight frames from a clear map leave the history equal to the bits, oldest in bit 16
    for value in range(256):
        bits = format(value, "08b")
        word = walk(flicker.TileMap(), bits)[-1]
        assert history(word) == value, f"history {history(word):08b} after {bits}"
        assert active(word) == recurrence(value), f"ACTIVE {active(word)} after {bits}"


# Hysteresis
def test_active_until_history_is_empty():
    # the set bit of frame 2 leaves the eight-frame history with the walk of frame 10
    words = walk(flicker.TileMap(), "101" + "0" * 10)
    assert [active(w) for w in words] == [0, 0] + [1] * 8 + [0] * 3
    assert history(words[9]) == 0x80 and history(words[10]) == 0


def test_unbroken_run_keeps_an_active_tile():
    words = walk(flicker.TileMap(), "101" + "1" * 12)
    assert all(active(w) for w in words[2:])
    assert history(words[-1]) == 0xFF


def test_inactive_tile_needs_a_new_recurrence():
    words = walk(flicker.TileMap(), "101" + "0" * 8 + "1111")
    assert [active(w) for w in words[-5:]] == [0, 0, 0, 0, 0]


# Count and frame bit
@pytest.mark.parametrize("dark, count, bit", [
    (31, 32, 0), (32, 32, 1), (0, 0, 1), (1, 1, 1), (510, 511, 0), (511, 511, 1),
])
def test_frame_bit_at_count(dark, count, bit):
    tile_map = flicker.TileMap()
    tile_map.update(dark_frame(TILE, TILE, {(0, 0): dark}), np.zeros(TILE, dtype=bool), count)
    assert history(tile_map.words[0]) == bit


@pytest.mark.parametrize("dark", [512, 600, 1023, 4096])
def test_count_saturates_at_511(dark):
    # a 9-bit count that wrapped would fall below 511 for every one of these
    tile_map = flicker.TileMap()
    tile_map.update(dark_frame(TILE, TILE, {(0, 0): dark}), np.zeros(TILE, dtype=bool), 511)
    assert history(tile_map.words[0]) == 1


def test_count_restarts_every_frame():
    # 20 dark sites a frame reach COUNT 32 in the second frame only if the count carries over
    tile_map = flicker.TileMap()
    gray = np.zeros(TILE, dtype=bool)
    for _ in range(3):
        tile_map.update(dark_frame(TILE, TILE, {(0, 0): 20}), gray, 32)
        assert int(tile_map.words[0]) & 0x1FF == 0
    assert history(tile_map.words[0]) == 0


@pytest.mark.parametrize("count, counts, bits", [
    (32, (32, 16, 15, 16, 31, 32), "110001"),
    (17, (17, 8, 7, 9), "1100"),
    (16, (15, 8, 16, 8, 7), "00110"),
    (1, (1, 0, 1, 1, 0, 0), "101100"),
    (3, (3, 1, 0, 2, 3, 1), "110011"),
])
def test_frame_bit_dead_band(count, counts, bits):
    # after a set frame bit, half of COUNT (rounded down, at least one site) keeps the next one set
    tile_map = flicker.TileMap()
    gray = np.zeros(TILE, dtype=bool)
    for number in counts:
        tile_map.update(dark_frame(TILE, TILE, {(0, 0): number}), gray, count)
    assert format(history(tile_map.words[0]), f"0{len(bits)}b") == bits


# Tile edges
def test_tiles_of_a_frame_not_a_multiple_of_64():
    height, width = 100, 200
    gray = np.zeros(height, dtype=bool)
    tile_map = flicker.TileMap()

    # the last tile of each row is 8 sites wide, the last tile row 36 rows high
    for bit in "101":
        counts = {(3, 1): COUNT if bit == "1" else 0, (0, 0): COUNT - 1}
        status = tile_map.update(dark_frame(height, width, counts), gray, COUNT)
    assert status == 1
    words = [int(w) for w in tile_map.words]
    assert active(words[1 * 32 + 3]) == 1 and history(words[1 * 32 + 3]) == 0b101
    assert all(history(w) == 0 and active(w) == 0 for k, w in enumerate(words) if k != 35)

    sites = tile_map.active_sites(height, width)
    assert sites.shape == (height, width)
    expected = np.zeros((height, width), dtype=bool)
    expected[64:, 192:] = True
    assert np.array_equal(sites, expected)


def test_site_to_tile_boundaries():
    height, width = 130, 130
    gray = np.zeros(height, dtype=bool)
    tile_map = flicker.TileMap()

    # a column of dark sites at x = 63 and one at x = 64, each in its own tile
    dark = np.zeros((height, width), dtype=bool)
    dark[0:COUNT, 63] = True
    dark[64:64 + COUNT, 64] = True
    for bit in "101":
        tile_map.update(dark if bit == "1" else np.zeros_like(dark), gray, COUNT)
    words = [int(w) for w in tile_map.words]
    assert [active(words[a]) for a in (0, 1, 32, 33)] == [1, 0, 0, 1]

    # one dark site in the single-row third tile row counts there
    dark = np.zeros((height, width), dtype=bool)
    dark[128, 129] = True
    other = flicker.TileMap()
    other.update(dark, gray, 1)
    assert history(int(other.words[2 * 32 + 2])) == 1
    assert sum(history(int(w)) for w in other.words) == 1


# Gray rows
def test_gray_rows_count_nothing():
    gray = np.zeros(TILE, dtype=bool)
    gray[0] = True
    tile_map = flicker.TileMap()

    # 40 dark sites, 10 of them on the gray row
    dark = np.zeros((TILE, TILE), dtype=bool)
    dark[0, :10] = True
    dark[1, :30] = True
    tile_map.update(dark, gray, 31)
    assert history(tile_map.words[0]) == 0
    tile_map.update(dark, gray, 30)
    assert history(tile_map.words[0]) == 0b01


def test_all_gray_frame_adds_a_clear_bit():
    tile_map = flicker.TileMap()
    walk(tile_map, "1")
    tile_map.update(np.ones((TILE, TILE), dtype=bool), np.ones(TILE, dtype=bool), COUNT)
    assert history(tile_map.words[0]) == 0b10


# Clear and status
def test_clear_zeroes_every_word():
    tile_map = flicker.TileMap()
    walk(tile_map, "101", height=130, width=200, tile=(2, 1))
    assert active(tile_map.words[34]) == 1
    tile_map.clear()
    assert len(tile_map.words) == WORDS and all(int(w) == 0 for w in tile_map.words)
    assert not tile_map.active_sites(130, 200).any()

    # the first frame after the clear starts a new history
    words = walk(tile_map, "11", height=130, width=200, tile=(2, 1))
    assert [active(w) for w in words] == [0, 0]


def test_status_counts_active_tiles_after_the_walks():
    height, width = 128, 256
    gray = np.zeros(height, dtype=bool)
    tile_map = flicker.TileMap()
    statuses = []
    for a, b in zip("101000000000", "001010000000"):
        counts = {(0, 0): COUNT if a == "1" else 0, (3, 1): COUNT if b == "1" else 0}
        statuses.append(tile_map.update(dark_frame(height, width, counts), gray, COUNT))
    assert statuses == [0, 0, 1, 1, 2, 2, 2, 2, 2, 2, 1, 1]


# Dark sites
def test_dark_sites_need_margin_and_sign():
    whole = np.array([[15, 16, 17, 255, 16, 0]])
    sign = np.array([[True, True, True, True, False, True]])
    dark = flicker.dark_sites({"whole": whole, "dark_sign": sign}, 16)
    assert dark.tolist() == [[False, True, True, True, False, False]]
    assert flicker.dark_sites({"whole": whole, "dark_sign": sign}, 0).tolist() == [sign[0].tolist()]


# Merge decision
def release_merge():
    try:
        text = subprocess.run(["git", "show", f"{RELEASE_1}:model/arith.py"], capture_output=True, text=True,
                              check=True, cwd=pathlib.Path(__file__).resolve().parent).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        pytest.fail(f"release 1.0 arith.py not readable from git: {error}")
    spec = importlib.util.spec_from_loader("release_arith", loader=None)
    module = importlib.util.module_from_spec(spec)
    exec(compile(text, "release_arith", "exec"), module.__dict__)
    return module.merge


def config(prefer_spd=False, ratio=64 * 256):
    return {"ratio": [ratio] * 3, "lpd_saturation": [4000] * 3, "spd_floor": [72] * 3,
            "prefer_spd": int(prefer_spd)}


def random_frame(rng, height=16, width=96):
    """Return codes that agree, disagree either way, saturate and fall below the SPD floor."""
    level = rng.uniform(0, 60, (height, width))
    spd = np.round(BLACK + level * rng.choice([1.0, 0.3, 3.0, 0.05], (height, width), p=[0.5, 0.2, 0.2, 0.1]))
    lpd = np.round(BLACK + 64 * level + rng.normal(0, 20, (height, width)))
    lpd[rng.random((height, width)) < 0.05] = 4094
    lpd = np.clip(lpd, 1, 4094).astype(np.int64)
    spd = np.clip(spd, 1, 4094).astype(np.int64)
    return lpd, spd, np.maximum(lpd - BLACK, 0), np.maximum(spd - BLACK, 0), np.arange(height)


@pytest.mark.parametrize("prefer_spd", [False, True])
def test_mode_off_equals_release_1(prefer_spd):
    merge = release_merge()
    rng = np.random.default_rng(7)
    table_set = tables.default_tables(Sensor())
    cfg = config(prefer_spd)
    for _ in range(4):
        data = random_frame(rng)
        expected, expected_select = merge(*data, cfg, table_set)
        plane, select = arith.merge(*data, cfg, table_set)
        assert np.array_equal(plane, expected) and np.array_equal(select, expected_select)

        # no active tile gives the same at any margin
        for margin in (0, MARGIN, 255):
            option = {"active": np.zeros(data[0].shape, dtype=bool), "margin": margin}
            plane, select = arith.merge(*data, cfg, table_set, flicker=option)
            assert np.array_equal(plane, expected) and np.array_equal(select, expected_select)


@pytest.mark.parametrize("margin", [1, MARGIN, 40])
def test_active_tile_selects_ps_from_margin(margin):
    rng = np.random.default_rng(margin)
    table_set = tables.default_tables(Sensor())
    cfg = config()
    data = random_frame(rng)
    release, release_select = arith.merge(*data, cfg, table_set)
    detail = {}
    active_sites = np.zeros(data[0].shape, dtype=bool)
    active_sites[:, :64] = True
    plane, select = arith.merge(*data, cfg, table_set, flicker={"active": active_sites, "margin": margin},
                                detail=detail)
    whole = detail["whole"]
    lc, sc = data[0], data[1]
    ps = (data[3] * (64 * 256) + 8) >> 4
    pl = data[2] << 4

    # LPD saturation first, then the flicker select of either sign, then release 1.0
    chosen = active_sites & (whole >= margin) & (lc < 4000)
    assert np.all(select[lc >= 4000] == 1)
    assert np.array_equal(select == 4, chosen)
    assert np.array_equal(plane[chosen], ps[chosen])
    assert np.array_equal(plane[~chosen], release[~chosen]) and np.array_equal(select[~chosen], release_select[~chosen])

    # the cases that the select must cover are present
    assert (chosen & (ps > pl)).any() and (chosen & (ps < pl)).any()
    assert (chosen & (sc <= 72)).any(), "no site below the SPD floor reached the flicker select"
    assert (active_sites & (whole < margin) & (lc < 4000)).any()
    assert np.array_equal(detail["dark_sign"], dark_sign_of(lc, sc, ps, pl))


def dark_sign_of(lc, sc, ps, pl):
    """PS >= PL at the site and at each same-channel neighbour that enters its motion sum."""
    height, width = lc.shape
    usable = (lc < 4000) & (sc > 72)
    out = ps >= pl
    for y in range(height):
        for x in range(width):
            for n in (x - 2, x + 2):
                if 0 <= n < width and usable[y, n] and ps[y, n] < pl[y, n]:
                    out[y, x] = False
    return out


def led_frame(rng, caught):
    """Return codes of a flat background with an 8 x 8 LED at rows 4 to 11 and columns 40 to 47."""
    spd_black = np.full((16, 96), 20)
    lpd_black = np.round(20 * 64 + rng.normal(0, 20, spd_black.shape)).astype(np.int64)
    if caught:
        lpd_black[4:12, 40:48] = 3000
    else:
        spd_black[4:12, 40:48] = 60
    return lpd_black + BLACK, spd_black + BLACK, lpd_black, spd_black, np.arange(16)


def test_dark_sign_needs_the_neighbours_in_the_sum():
    rng = np.random.default_rng(11)
    table_set = tables.default_tables(Sensor())
    cfg = config()
    fringe = np.zeros((16, 96), dtype=bool)
    fringe[4:12, 38:50] = True

    # an LED that the LPD catches leaves no dark site beside it, where its own sign alone would
    data = led_frame(rng, caught=True)
    detail = {}
    arith.merge(*data, cfg, table_set, detail=detail)
    ps = (data[3] * (64 * 256) + 8) >> 4
    pl = data[2] << 4
    assert ((detail["whole"] >= MARGIN) & (ps >= pl) & fringe).sum() >= 8
    assert not (flicker.dark_sites(detail, MARGIN) & fringe).any()

    # an LED that the LPD misses is dark wherever both neighbours lie inside it
    data = led_frame(rng, caught=False)
    detail = {}
    arith.merge(*data, cfg, table_set, detail=detail)
    assert flicker.dark_sites(detail, MARGIN)[4:12, 42:46].all()
    ps = (data[3] * (64 * 256) + 8) >> 4
    assert np.array_equal(detail["dark_sign"], dark_sign_of(data[0], data[1], ps, data[2] << 4))


def test_float_reference_takes_the_flicker_selection():
    rng = np.random.default_rng(3)
    table_set = tables.default_tables(Sensor())
    cfg = config()
    data = random_frame(rng)
    option = {"active": np.ones(data[0].shape, dtype=bool), "margin": MARGIN}
    plane, select = arith.merge(*data, cfg, table_set, flicker=option)
    chosen = select == 4
    reference = arith.merge_float(*data, cfg, table_set, flicker=chosen)
    ps = data[3] * 64.0 * 16.0
    assert chosen.any() and (~chosen).any()
    assert np.array_equal(reference[chosen], ps[chosen])
    assert np.array_equal(reference[~chosen], arith.merge_float(*data, cfg, table_set)[~chosen])


# Scene renderer
@pytest.mark.parametrize("speed", [0.0, 7.0])
def test_light_integral_matches_fine_sampling(speed):
    light = flicker_scenes.Light("test", 10.3, 5.2, 6.0, 3.5, 1000.0, 400.0, 0.3, 0.17, speed=speed)
    rows = np.arange(4, 10, dtype=np.float64)
    columns = np.arange(5, 30, dtype=np.float64)
    start, end = flicker_scenes.windows(3, rows, 20.0)
    lo, hi = flicker_scenes.on_intervals(light, start, end)
    lit = flicker_scenes.row_share(light, rows)[:, None] * flicker_scenes.covered_time(light, columns, lo, hi)

    # sample each window at 20,000 points
    samples = 20000
    for k, row in enumerate(rows):
        step = (end[k] - start[k]) / samples
        t = start[k] + (np.arange(samples) + 0.5) * step
        on = ((t - light.phase) * light.frequency / 1000.0) % 1.0 < light.duty
        left = light.left_at(t)[:, None]
        share = np.clip(np.minimum(columns + 1, left + light.width) - np.maximum(columns, left), 0, 1)
        expected = flicker_scenes.row_share(light, rows[k:k + 1])[0] * (share * on[:, None]).sum(axis=0) * step
        assert np.allclose(lit[k], expected, atol=2e-3), f"row {row}"


# Broken copies of the model, each of which some of the tests above must catch
MUTANTS = [
    ("set bit between", "model/flicker.py", "(history & between) != between", "(history & between) != 0",
     "recurrence or every_history"),
    ("no hysteresis", "model/flicker.py", "np.where(history == 0, False, self.active[walked])", "False",
     "hysteresis or until_history or unbroken_run"),
    ("count wraps", "model/flicker.py", "np.minimum(self.count + sums, COUNT_MAX)", "(self.count + sums) & COUNT_MAX",
     "saturates"),
    ("count kept after the walk", "model/flicker.py", "        self.count[walked] = 0\n", "", "restarts"),
    ("frame bit above COUNT", "model/flicker.py", "(frame_count >= int(count)) |", "(frame_count > int(count)) |",
     "frame_bit_at_count"),
    ("no dead band", "model/flicker.py", " | (last & (frame_count >= max(1, int(count) // 2)))", "", "dead_band"),
    ("dead band rounded up", "model/flicker.py", "frame_count >= max(1, int(count) // 2)",
     "frame_count >= max(1, (int(count) + 1) // 2)", "dead_band"),
    ("dead band without its floor", "model/flicker.py", "frame_count >= max(1, int(count) // 2)",
     "frame_count >= int(count) // 2", "dead_band"),
    ("30 tiles per row", "model/flicker.py", "ys[:, None] * TILES_PER_SIDE", "ys[:, None] * 30",
     "not_a_multiple or boundaries"),
    ("gray rows counted", "model/flicker.py", "counted = dark & ~gray_rows[:, None]", "counted = dark", "gray"),
    ("clear keeps ACTIVE", "model/flicker.py", "self.active = np.zeros(TILE_WORDS, dtype=bool)",
     "self.active = getattr(self, 'active', np.zeros(TILE_WORDS, dtype=bool))", "clear"),
    ("status counts recurrences", "model/flicker.py", "return int(self.active[walked].sum())",
     "return int(recurrence(history).sum())", "status"),
    ("dark above MARGIN", "model/flicker.py", '>= int(margin)) & np.asarray(detail["dark_sign"]',
     '> int(margin)) & np.asarray(detail["dark_sign"]', "dark_sites"),
    ("flicker PS after the SPD floor", "model/arith.py", '(whole >= int(flicker["margin"]))',
     '(whole >= int(flicker["margin"])) & (sc > floor)', "selects_ps"),
    ("flicker PS above MARGIN", "model/arith.py", '(whole >= int(flicker["margin"]))', '(whole > int(flicker["margin"]))',
     "selects_ps"),
    ("dark sign without PS = PL", "model/arith.py", "above = ps >= pl", "above = ps > pl", "selects_ps"),
    ("dark sign of the site alone", "model/arith.py", "dark_sign &= ~(nvalid & nu) | na", "dark_sign &= True",
     "dark_sign"),
    ("dark sign from unusable neighbours", "model/arith.py", "dark_sign &= ~(nvalid & nu) | na",
     "dark_sign &= ~nvalid | na", "selects_ps or dark_sign"),
    ("blend without rounding", "model/arith.py", "blend = pl + (((ps - pl) * alpha + (1 << (alpha_bits - 1))) >> alpha_bits)",
     "blend = pl + (((ps - pl) * alpha) >> alpha_bits)", "release_1"),
    ("float reference without the mask", "model/arith.py",
     "plane = np.where(lc >= sat, ps, np.where(flicker_ps, ps, np.where(sc <= floor, pl, blend)))",
     "plane = np.where(lc >= sat, ps, np.where(sc <= floor, pl, blend))", "float_reference"),
    ("PWM at half duty", "model/flicker_scenes.py", "fall = rise + light.duty * period", "fall = rise + 0.5 * period",
     "light_integral"),
]


def run_mutants(folder):
    """Run the tests on each broken copy and return the mutants that no test caught."""
    import shutil
    import sys

    root = pathlib.Path(__file__).resolve().parents[2]
    folder = pathlib.Path(folder)
    survived = []
    for number, (name, path, old, new, selection) in enumerate(MUTANTS, start=1):
        copy = folder / f"mutant{number}"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(root / "model", copy / "model", ignore=shutil.ignore_patterns("__pycache__"))
        target = copy / path
        text = target.read_text()
        if text.count(old) != 1:
            print(f"flicker-mutants: FAIL, {name}: the text to change occurs {text.count(old)} times in {path}")
            survived.append(name)
            continue
        target.write_text(text.replace(old, new))
        env = {**__import__("os").environ, "PYTHONPATH": str(copy)}
        result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-rf", "-p", "no:cacheprovider", "-k", selection,
                                 str(pathlib.Path(__file__).resolve())], cwd=copy, env=env, capture_output=True,
                                text=True)
        lines = result.stdout.strip().splitlines() or ["no output"]
        failed = sorted({line.split("::")[1].split(" ")[0].split("[")[0] for line in lines if line.startswith("FAILED")})
        caught = result.returncode == 1 and bool(failed)
        print(f"flicker-mutants: {name}: {'caught' if caught else 'NOT CAUGHT'} ({lines[-1]}), failing "
              f"{', '.join(failed) or 'none'}", flush=True)
        if not caught:
            survived.append(name)
    return survived


if __name__ == "__main__":
    import sys

    missed = run_mutants(sys.argv[1] if len(sys.argv) > 1 else "build/model/flicker-mutants")
    print(f"flicker-mutants: {len(MUTANTS) - len(missed)} of {len(MUTANTS)} broken copies caught")
    sys.exit(1 if missed else 0)
