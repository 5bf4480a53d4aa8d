# Scene renderer

import zlib
from dataclasses import dataclass, field

import numpy as np

from .arith import channel_of
from .sensor import Sensor

# Site response to linear r, g, b for the R, C and B sites
SPECTRAL = np.array([
    [0.42, 0.05, 0.01],
    [0.35, 0.36, 0.29],
    [0.01, 0.06, 0.38],
])
WHITE = (1.0, 1.0, 1.0)

FRAME_TIME = 1000.0 / 30.0
STEP = 0.625
DEFECT_DENSITY = 1e-5
HOT_RANGE = (800, 3000)


@dataclass
class Render:
    name: str
    sensor: Sensor
    lpd: np.ndarray
    spd: np.ndarray
    regions: dict
    defects: list = field(default_factory=list)


def seed_of(*parts):
    return zlib.crc32(":".join(str(p) for p in parts).encode())


def edge(distance, height):
    """Return the coverage of a shape from its signed distance in height units."""
    return np.clip(0.5 - distance * height, 0.0, 1.0)


def box_distance(x, y, cx, cy, half_w, half_h, corner=0.0):
    dx = np.abs(x - cx) - (half_w - corner)
    dy = np.abs(y - cy) - (half_h - corner)
    outside = np.hypot(np.maximum(dx, 0), np.maximum(dy, 0))
    return outside + np.minimum(np.maximum(dx, dy), 0) - corner


# Textures of the grid that render() is working on, by the identity of its x and y arrays
_textures = None


def texture(x, y, seed, amount, scale=20.0, waves=6):
    """Return a smooth multiplicative texture around one."""
    key = (id(x), id(y), seed, amount, scale, waves)
    if _textures is not None and key in _textures and _textures[key][0] is x and _textures[key][1] is y:
        return _textures[key][2]
    rng = np.random.default_rng(seed)
    out = np.zeros(np.broadcast(x, y).shape)
    for _ in range(waves):
        fx, fy = rng.normal(0, scale, 2)
        out += np.sin(2 * np.pi * (fx * x + fy * y) + rng.uniform(0, 2 * np.pi))
    out = 1.0 + amount * out / np.sqrt(waves)
    if _textures is not None:
        _textures[key] = (x, y, out)
    return out


def paint(shape, colour):
    return shape[..., None] * np.asarray(colour, dtype=np.float64)


@dataclass(frozen=True)
class View:
    """Frame shape: width in height units, and pixels per height unit."""
    aspect: float
    height: int


class Scene:
    name = ""
    regions = ()
    moving = False
    sensor = Sensor()

    def radiance(self, x, y, t, view):
        """Return linear r, g, b in LPD electrons per ms at time t (ms)."""
        raise NotImplementedError

    def region_masks(self, x, y, view, sensor, start):
        raise NotImplementedError


def mask_dict(names, masks):
    out = dict(zip(names, masks))
    assert list(out) == list(names)
    return out


class Tunnel(Scene):
    name = "tunnel"
    regions = ("wall", "road", "lamps", "glare", "exit sky", "exit ground", "glint")

    def parts(self, x, y, view):
        cx = view.aspect / 2
        opening = box_distance(x, y, cx, 0.42, 0.18, 0.16, 0.05)
        inside = edge(opening, view.height)
        lamps = np.zeros_like(x)
        for k in range(6):
            lamp = box_distance(x, y, cx + (k - 2.5) * 0.28, 0.08, 0.05, 0.012)
            lamps = np.maximum(lamps, edge(lamp, view.height))
        glint = edge(np.hypot(x - (cx + 0.09), y - 0.47) - 0.012, view.height)
        return opening, inside, lamps, glint

    def radiance(self, x, y, t, view):
        opening, inside, lamps, glint = self.parts(x, y, view)
        wall = np.where(y >= 0.70, 3.0, 0.25) * texture(x, y, 11, 0.3)
        glare = 1200.0 * np.exp(-np.maximum(opening, 0) / 0.05) * (opening > 0)
        tunnel = paint(wall + glare, (0.9, 0.95, 1.0)) + paint(3000.0 * lamps, (1.0, 0.8, 0.5))
        sky = 60000.0 * (1.0 - 0.3 * (y - 0.26) / 0.16)
        land = np.where(y < 0.36, sky, 6000.0 * texture(x, y, 12, 0.4, 40))
        outside = paint(land, (0.85, 0.95, 1.1)) + paint(2.5e5 * glint, WHITE)
        return tunnel * (1 - inside[..., None]) + outside * inside[..., None]

    def region_masks(self, x, y, view, sensor, start):
        opening, inside, lamps, glint = self.parts(x, y, view)
        pixel = 1.5 / view.height
        interior = (opening > pixel) & (lamps == 0)
        far = opening > 0.15
        through = (opening < -pixel) & (glint == 0)
        return mask_dict(self.regions, [
            interior & far & (y < 0.70), interior & far & (y >= 0.70), lamps > 0.99,
            interior & ~far, through & (y < 0.36), through & (y >= 0.36), glint > 0.99,
        ])


class Headlights(Scene):
    name = "headlights"
    regions = ("lamps", "inner halo", "outer halo", "road", "sky")

    def lamp_distance(self, x, y, view):
        cx = view.aspect / 2
        return np.minimum(np.hypot(x - cx + 0.08, y - 0.55), np.hypot(x - cx - 0.08, y - 0.55))

    def radiance(self, x, y, t, view):
        r = self.lamp_distance(x, y, view)
        cx = view.aspect / 2
        road = np.where(y > 0.55, 0.8, 0.1) * texture(x, y, 21, 0.3)
        marking = (np.abs(x - cx) < 0.006 + 0.02 * (y - 0.55)) & (y > 0.6) & ((y * 20) % 1 < 0.5)
        beam = 50.0 * (y > 0.6) * (np.abs(x - cx) < 0.1 + 0.6 * (y - 0.6))
        halo = 1.2e5 / (1.0 + (r / 0.01) ** 2) ** 1.5
        lamp = 4e5 * edge(r - 0.015, view.height)
        return paint(road + 4.0 * marking + beam, (1.0, 0.9, 0.7)) + paint(halo + lamp, (1.0, 0.97, 0.9))

    def region_masks(self, x, y, view, sensor, start):
        r = self.lamp_distance(x, y, view)
        pixel = 1.5 / view.height
        rest = r >= 0.2
        return mask_dict(self.regions, [
            r < 0.015 - pixel, (r > 0.015 + pixel) & (r < 0.05), (r >= 0.05) & (r < 0.2),
            rest & (y > 0.55), rest & (y <= 0.55),
        ])


PATCHES = np.array([
    (0.17, 0.09, 0.06), (0.55, 0.30, 0.22), (0.12, 0.20, 0.34), (0.10, 0.15, 0.06), (0.24, 0.22, 0.44),
    (0.13, 0.51, 0.41), (0.68, 0.20, 0.03), (0.08, 0.11, 0.39), (0.54, 0.09, 0.12), (0.11, 0.04, 0.14),
    (0.35, 0.51, 0.05), (0.77, 0.36, 0.02), (0.03, 0.05, 0.29), (0.06, 0.30, 0.07), (0.44, 0.03, 0.04),
    (0.85, 0.58, 0.01), (0.52, 0.08, 0.30), (0.00, 0.24, 0.39), (0.88, 0.88, 0.87), (0.59, 0.59, 0.59),
    (0.36, 0.36, 0.36), (0.19, 0.19, 0.19), (0.09, 0.09, 0.09), (0.03, 0.03, 0.03),
])


class Patches(Scene):
    name = "patches"
    regions = ("shade chart", "sun chart", "background")
    illumination = (600.0, 6000.0)

    def layout(self, x, y, view):
        """Return (chart, patch index, inside a patch) of every pixel."""
        chart = np.where(x < view.aspect / 2, 0, 1)
        left = np.where(chart == 0, 0.06 * view.aspect, 0.56 * view.aspect)
        size = 0.38 * view.aspect / 6
        col = np.floor((x - left) / size).astype(int)
        row = np.floor((y - 0.2) / size).astype(int)
        fx = (x - left) / size - col
        fy = (y - 0.2) / size - row
        inside = (col >= 0) & (col < 6) & (row >= 0) & (row < 4)
        core = inside & (fx > 0.1) & (fx < 0.9) & (fy > 0.1) & (fy < 0.9)
        index = np.clip(row, 0, 3) * 6 + np.clip(col, 0, 5)
        return chart, index, core

    def radiance(self, x, y, t, view):
        chart, index, core = self.layout(x, y, view)
        light = np.asarray(self.illumination)[chart]
        reflect = np.where(core[..., None], PATCHES[index], 0.18)
        return reflect * (light * texture(x, y, 31, 0.02))[..., None]

    def region_masks(self, x, y, view, sensor, start):
        chart, index, core = self.layout(x, y, view)
        pixel = 1.5 / view.height
        inner = core.copy()
        near = core.copy()
        for dx in (-pixel, pixel):
            for dy in (-pixel, pixel):
                shifted = self.layout(x + dx, y + dy, view)[2]
                inner &= shifted
                near |= shifted
        return mask_dict(self.regions, [inner & (chart == 0), inner & (chart == 1), ~near])


class Edge(Scene):
    name = "edge"
    regions = ("dark side", "bright side", "bright side saturated", "edge band", "edge band saturated")
    moving = True
    speed = 0.004

    def position(self, t, view):
        return view.aspect * 0.2 + (self.speed * t) % (0.6 * view.aspect)

    def radiance(self, x, y, t, view):
        bright = np.where(y < 0.5, 1200.0, 12000.0) * texture(x, y, 41, 0.1)
        lit = edge(x - self.position(t, view), view.height)
        return paint(2.0 * texture(x, y, 42, 0.2) * (1 - lit) + bright * lit, (1.0, 0.95, 0.85))

    def region_masks(self, x, y, view, sensor, start):
        first = self.position(start, view)
        last = max(first, self.position(start + sensor.lpd_time, view))
        margin = 4.0 / view.height
        upper = y < 0.5 - margin
        lower = y > 0.5 + margin
        band = (x > first - margin) & (x < last + margin)
        return mask_dict(self.regions, [
            (x > last + margin) & (upper | lower), (x < first - margin) & upper, (x < first - margin) & lower,
            band & upper, band & lower,
        ])


class MovingObject(Scene):
    name = "object"
    regions = ("background", "object", "object trail", "sign", "sign trail")
    moving = True
    radius = 0.06
    half = 0.04

    def centres(self, t, view):
        disc = (0.25 * view.aspect + (0.006 * t) % (0.5 * view.aspect), 0.35)
        sign = (0.3 * view.aspect + (0.004 * t) % (0.4 * view.aspect), 0.6 + (0.003 * t) % 0.25)
        return disc, sign

    def distances(self, x, y, t, view):
        disc, sign = self.centres(t, view)
        return (np.hypot(x - disc[0], y - disc[1]) - self.radius,
                box_distance(x, y, sign[0], sign[1], self.half, self.half))

    def radiance(self, x, y, t, view):
        disc, sign = (edge(d, view.height) for d in self.distances(x, y, t, view))
        back = np.where(y < 0.5, 300.0, 3.0) * texture(x, y, 51, 0.25)
        scene = paint(back * (1 - disc - sign), (0.9, 1.0, 0.9))
        return scene + paint(30000.0 * disc, (1.0, 0.6, 0.4)) + paint(1000.0 * sign, (1.0, 1.0, 0.6))

    def region_masks(self, x, y, view, sensor, start):
        grow = 3.0 / view.height
        swept = [np.zeros(x.shape, dtype=bool) for _ in range(2)]
        near = [np.zeros(x.shape, dtype=bool) for _ in range(2)]
        core = [np.ones(x.shape, dtype=bool) for _ in range(2)]
        for t in start + np.linspace(0, sensor.lpd_time, 17):
            for k, distance in enumerate(self.distances(x, y, t, view)):
                swept[k] |= distance < 0
                near[k] |= distance < grow
                core[k] &= distance < -grow
        return mask_dict(self.regions, [
            ~near[0] & ~near[1], core[0], swept[0] & ~core[0] & ~near[1], core[1] & ~near[0],
            swept[1] & ~core[1] & ~near[0],
        ])


class Sky(Scene):
    name = "sky"
    regions = ("sky", "clouds", "buildings")

    def parts(self, x, y, view):
        cloud = np.zeros_like(x)
        for cx, cy, rx, ry in ((0.2, 0.12, 0.12, 0.04), (0.55, 0.2, 0.18, 0.05), (0.85, 0.1, 0.1, 0.03)):
            d = np.hypot((x - cx * view.aspect) / rx, (y - cy) / ry) - 1.0
            cloud = np.maximum(cloud, edge(d * min(rx, ry), view.height))
        skyline = 0.45 + 0.1 * (np.floor(x * 12) % 3) / 2
        ground = edge(skyline - y, view.height)
        return cloud, ground, skyline

    def radiance(self, x, y, t, view):
        cloud, ground, skyline = self.parts(x, y, view)
        sky = 3e5 - 1.5e5 * y / 0.45
        air = paint(sky * (1 - cloud) + 25000.0 * cloud, (0.8, 0.95, 1.2))
        windows = ((x * 80) % 1 < 0.4) & ((y * 40) % 1 < 0.5)
        facade = np.where(windows, 2500.0, 100.0 + 1400.0 * ((np.floor(x * 12) % 4) / 3)) * texture(x, y, 61, 0.2)
        return air * (1 - ground[..., None]) + paint(facade, (1.0, 0.9, 0.8)) * ground[..., None]

    def region_masks(self, x, y, view, sensor, start):
        cloud, ground, skyline = self.parts(x, y, view)
        pixel = 2.0 / view.height
        air = y < skyline - pixel
        return mask_dict(self.regions, [air & (cloud == 0), air & (cloud > 0.99), y > skyline + pixel])


class Knee256(Scene):
    name = "knee256"
    regions = ("LPD only", "knee", "SPD only")
    sensor = Sensor(ratio=256.0)
    span = (300.0, 6000.0)

    def level(self, x, y, view):
        low, high = self.span
        return low * (high / low) ** (x / view.aspect) * texture(x, y, 71, 0.03, 5)

    def radiance(self, x, y, t, view):
        return paint(self.level(x, y, view), WHITE)

    def region_masks(self, x, y, view, sensor, start):
        rows = np.arange(x.shape[0])[:, None]
        cols = np.arange(x.shape[1])[None, :]
        rate = self.level(x, y, view) * SPECTRAL[channel_of(rows, cols)].sum(axis=-1)
        spd_floor = 8 * sensor.gain / (sensor.spd_time * sensor.spd_area)
        lpd_full = sensor.lpd_full_well / sensor.lpd_time
        return mask_dict(self.regions, [rate < spd_floor, (rate >= spd_floor) & (rate < lpd_full), rate >= lpd_full])


class Black(Scene):
    name = "black"
    regions = ("frame",)

    def radiance(self, x, y, t, view):
        return np.zeros(x.shape + (3,))

    def region_masks(self, x, y, view, sensor, start):
        return {"frame": np.ones(x.shape, dtype=bool)}


class Flat(Scene):
    regions = ("R sites", "C sites, even rows", "C sites, odd rows", "B sites")

    def __init__(self, name, level):
        self.name = name
        self.level = level

    def radiance(self, x, y, t, view):
        return np.full(x.shape + (3,), self.level)

    def region_masks(self, x, y, view, sensor, start):
        rows = np.arange(x.shape[0])[:, None] % 2
        cols = np.arange(x.shape[1])[None, :] % 2
        full = np.ones(x.shape, dtype=bool)
        return mask_dict(self.regions, [full & (rows == 0) & (cols == 0), full & (rows == 0) & (cols == 1),
                                        full & (rows == 1) & (cols == 0), full & (rows == 1) & (cols == 1)])


SCENES = {scene.name: scene for scene in (
    Tunnel(), Headlights(), Patches(), Edge(), MovingObject(), Sky(), Knee256(), Black(),
    Flat("flat_low", 100.0), Flat("flat_mid", 800.0), Flat("flat_knee", 1500.0), Flat("flat_high", 20000.0),
)}


def exposure_times(sensor, moving):
    """Return the sub-step mid times of the LPD and SPD exposures (ms)."""
    if not moving:
        return np.array([0.0]), np.array([0.0])
    lpd_steps = max(1, int(round(sensor.lpd_time / STEP)))
    spd_steps = max(1, int(round(sensor.spd_time / STEP)))
    lpd = (np.arange(lpd_steps) + 0.5) * sensor.lpd_time / lpd_steps
    spd = sensor.lpd_time - sensor.spd_time + (np.arange(spd_steps) + 0.5) * sensor.spd_time / spd_steps
    return lpd, spd


def quantize(electrons, read_noise, sensor, rng, noise):
    if noise:
        electrons = electrons + rng.normal(0.0, read_noise, electrons.shape)
    codes = np.round(sensor.black + electrons / sensor.gain)
    return np.clip(codes, sensor.code_min, sensor.code_max).astype(np.int64)


def defect_sites(name, width, height, window=None):
    """Return the (row, column, exposure, kind, extra) defects of a sensor, inside the window."""
    top, left, rows, cols = window or (0, 0, height, width)
    fixed = np.random.default_rng(seed_of(name, width, height, "defects"))
    count = max(1, int(round(DEFECT_DENSITY * width * height)))
    sites = []
    for exposure in (0, 1):
        for kind in ("hot", "dead"):
            at_row = fixed.integers(0, height, count) - top
            at_col = fixed.integers(0, width, count) - left
            extra = fixed.integers(*HOT_RANGE, count)
            sites += [(int(r), int(c), exposure, kind, int(e)) for r, c, e in zip(at_row, at_col, extra)
                      if 0 <= r < rows and 0 <= c < cols]
    return sites


def place_defects(lpd, spd, sites, sensor):
    """Apply (row, column, exposure, kind, extra) defects in place and list them.

    A hot site adds extra codes, a dead site reads the black level.
    """
    marked = []
    for row, column, exposure, kind, extra in sites:
        codes = spd if exposure else lpd
        if kind == "hot":
            codes[row, column] = min(codes[row, column] + extra, sensor.code_max)
        else:
            codes[row, column] = sensor.black
        marked.append((row, column, exposure, kind))
    return marked


def render(scene, width, height, frame=0, noise=True, defects=True, sensor=None, window=None, spd_offset=0,
           line_time=0.0, regions=True, rates=None):
    """Render one frame of a scene to raw LPD and SPD codes.

    window (first row, first column, rows, columns) crops a frame of width x
    height. It must start on an even row and column to keep the CFA phase.
    Defects are placed over the whole frame and kept from frame to frame.
    spd_offset shifts the SPD image by the columns that SPD_OFFSET takes back.
    A line_time in ms starts each row's exposures that much after the row above
    (rolling shutter). It moves only the scenes that move. With regions false
    the region masks are left empty. A dict passed as rates keeps the exposure
    rates of a static scene for the next frame of the same size.
    """
    scene = SCENES[scene] if isinstance(scene, str) else scene
    sensor = sensor or scene.sensor
    top, left, rows, cols = window or (0, 0, height, width)
    if top % 2 or left % 2 or top + rows > height or left + cols > width:
        raise ValueError(f"window {window} is not an even-aligned crop of {width}x{height}")
    rng = np.random.default_rng(seed_of(scene.name, width, height, frame, window))
    x = ((np.arange(left, left + cols) + 0.5) / height)[None, :] * np.ones((rows, 1))
    y = ((np.arange(top, top + rows) + 0.5) / height)[:, None] * np.ones((1, cols))
    view = View(width / height, height)
    site = channel_of(np.arange(rows)[:, None], np.arange(cols)[None, :])
    factors = SPECTRAL[site]

    # integrate the site rate over each exposure
    start = frame * FRAME_TIME
    cache = {}

    row_delay = (np.arange(top, top + rows) * line_time)[:, None] if scene.moving and line_time else 0.0

    def rate(t):
        if t not in cache:
            cache[t] = (scene.radiance(x, y, start + t + row_delay, view) * factors).sum(axis=-1)
        return cache[t]

    # keep each texture for the sub-steps of both exposures
    global _textures
    key = (scene.name, width, height, window)
    if rates is not None and not scene.moving and key in rates:
        lpd_rate, spd_rate = rates[key]
    else:
        _textures = {}
        try:
            lpd_times, spd_times = exposure_times(sensor, scene.moving)
            lpd_rate = sum(rate(t) for t in lpd_times) / len(lpd_times)
            spd_rate = sum(rate(t) for t in spd_times) / len(spd_times)
        finally:
            _textures = None
        if rates is not None and not scene.moving:
            rates[key] = (lpd_rate, spd_rate)

    # charge, shot noise and full well
    lpd_charge = lpd_rate * sensor.lpd_time
    spd_charge = spd_rate * sensor.spd_time * sensor.spd_area
    if noise:
        lpd_charge = rng.poisson(lpd_charge).astype(np.float64)
        spd_charge = rng.poisson(spd_charge).astype(np.float64)
    lpd_charge = np.minimum(lpd_charge, sensor.lpd_full_well)
    spd_charge = np.minimum(spd_charge, sensor.spd_full_well)
    lpd = quantize(lpd_charge, sensor.lpd_read_noise, sensor, rng, noise)
    spd = np.roll(quantize(spd_charge, sensor.spd_read_noise, sensor, rng, noise), spd_offset, axis=1)

    # hot and dead sites, fixed for the sensor over every frame
    marked = []
    if defects:
        marked = place_defects(lpd, spd, defect_sites(scene.name, width, height, window), sensor)

    masks = scene.region_masks(x, y, view, sensor, start) if regions else {}
    return Render(scene.name, sensor, lpd, spd, masks, marked)
