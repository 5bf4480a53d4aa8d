# LED-flicker scenes

import argparse
import pathlib
from dataclasses import dataclass, field

import numpy as np

from . import flicker, scenes
from .arith import channel_of
from .sensor import Sensor

LINE_TIME = flicker.LINE_TIME
FRAME_TIME = flicker.FRAME_TIME
LPD_TIME = 0.25
SPD_TIMES = (20.0, 11.1)
FRAMES = 30
TILE = 64


def flicker_sensor(spd_time):
    """Return the sensor of the flicker setting, at the release 1.0 ratio."""
    return Sensor(lpd_time=LPD_TIME, spd_time=float(spd_time))


@dataclass(frozen=True)
class Light:
    """A lit rectangle of sites, PWM-driven or steady, moving to the right."""
    name: str
    left: float
    top: float
    width: float
    height: float
    peak: float
    frequency: float = 0.0
    duty: float = 1.0
    phase: float = 0.0
    speed: float = 0.0
    colour: tuple = scenes.WHITE
    base: float = 0.0
    first: int = 0
    reach: str = ""
    led: bool = True

    def left_at(self, t):
        return self.left + self.speed * t / FRAME_TIME


@dataclass(frozen=True)
class FlickerScene:
    name: str
    text: str
    lights: tuple
    background: float = 6000.0
    width: int = 640
    height: int = 384
    frames: int = FRAMES
    moving: bool = False
    spd_times: tuple = SPD_TIMES
    leds: tuple = field(init=False, default=())

    def __post_init__(self):
        object.__setattr__(self, "leds", tuple(light for light in self.lights if light.led))


def ramp_integral(u):
    """Return the integral of clip(u, 0, 1) from minus infinity."""
    return np.where(u <= 0, 0.0, np.where(u < 1, 0.5 * u * u, u - 0.5))


def on_intervals(light, start, end):
    """Return (from, to) of every lit interval inside [start, end], one row per window."""
    if light.frequency <= 0:
        return start[:, None], end[:, None]
    period = 1000.0 / light.frequency
    first = np.floor((start - light.phase) / period) - 1
    count = int(np.ceil(np.max(end - start) / period)) + 3
    rise = light.phase + (first[:, None] + np.arange(count)[None, :]) * period
    fall = rise + light.duty * period
    lo = np.clip(rise, start[:, None], end[:, None])
    hi = np.clip(fall, start[:, None], end[:, None])
    return lo, np.maximum(hi, lo)


def covered_time(light, columns, lo, hi):
    """Return the time in ms that each column spends under the light within each interval.

    lo and hi are rows x intervals, the result rows x columns, summed over intervals.
    """
    c = columns[None, None, :]
    if light.speed == 0:
        left = light.left - c
        share = np.clip(left + light.width, 0, 1) - np.clip(left, 0, 1)
        return ((hi - lo)[..., None] * share).sum(axis=1)

    # integrate the moving rectangle's edges exactly
    rate = light.speed / FRAME_TIME
    left_lo = light.left_at(lo)[..., None] - c
    left_hi = light.left_at(hi)[..., None] - c
    right = (ramp_integral(left_hi + light.width) - ramp_integral(left_lo + light.width))
    left = (ramp_integral(left_hi) - ramp_integral(left_lo))
    return ((right - left) / rate).sum(axis=1)


def row_share(light, rows):
    """Return the share of each site row that the light covers."""
    return np.clip(np.minimum(rows + 1, light.top + light.height) - np.maximum(rows, light.top), 0, 1)


def light_box(light, width, height, earliest, latest):
    """Return the rows and columns that the light can reach in one frame."""
    top = max(int(np.floor(light.top)), 0)
    bottom = min(int(np.ceil(light.top + light.height)), height)
    left = max(int(np.floor(min(light.left_at(earliest), light.left_at(latest)))), 0)
    right = min(int(np.ceil(max(light.left_at(earliest), light.left_at(latest)) + light.width)), width)
    return np.arange(top, bottom), np.arange(left, right)


def windows(frame, rows, exposure):
    """Return the start and end of each row's exposure (ms), both exposures ending together."""
    end = frame * FRAME_TIME + rows * LINE_TIME + LPD_TIME
    return end - exposure, end


def exposure_light(scene, frame, exposure, width, height):
    """Return (covered, lit) in ms per site for every light, and its box, over one exposure."""
    out = []
    all_rows = np.arange(height, dtype=np.float64)
    start, end = windows(frame, all_rows, exposure)
    for light in scene.lights:
        rows, cols = light_box(light, width, height, start.min(), end.max())
        if not rows.size or not cols.size:
            continue
        lo, hi = start[rows], end[rows]
        share = row_share(light, rows.astype(np.float64))[:, None]
        columns = cols.astype(np.float64)
        covered = share * covered_time(light, columns, lo[:, None], hi[:, None])
        if frame < light.first:
            lit = np.zeros_like(covered)
        else:
            on_lo, on_hi = on_intervals(light, lo, hi)
            lit = share * covered_time(light, columns, on_lo, on_hi)
        out.append((light, rows, cols, covered, lit))
    return out


def background_rate(scene, width, height):
    y = (np.arange(height)[:, None] + 0.5) / 1080.0
    x = (np.arange(width)[None, :] + 0.5) / 1080.0
    return scene.background * scenes.texture(x, y, scenes.seed_of(scene.name, "background"), 0.2)


def site_factor(colour, height, width):
    site = channel_of(np.arange(height)[:, None], np.arange(width)[None, :])
    return scenes.SPECTRAL[site] @ np.asarray(colour, dtype=np.float64)


def exposure_charge(scene, frame, exposure, width, height, background):
    """Return the noise-free LPD-equivalent electrons of every site over one exposure."""
    white = site_factor(scenes.WHITE, height, width)
    charge = background * white * exposure
    for light, rows, cols, covered, lit in exposure_light(scene, frame, exposure, width, height):
        factor = site_factor(light.colour, height, width)[np.ix_(rows, cols)]
        box = np.ix_(rows, cols)
        charge[box] += (light.base * covered + light.peak * lit) * factor - background[box] * white[box] * covered
    return charge


@dataclass
class FlickerFrame:
    scene: str
    frame: int
    sensor: Sensor
    lpd: np.ndarray
    spd: np.ndarray
    defects: list


def render(scene, frame, spd_time, width=None, height=None, noise=True, defects=True, background=None):
    """Render one frame of a flicker scene to raw LPD and SPD codes."""
    scene = SCENES[scene] if isinstance(scene, str) else scene
    width = width or scene.width
    height = height or scene.height
    sensor = flicker_sensor(spd_time)
    if background is None:
        background = background_rate(scene, width, height)

    # integrate every light over each row's two windows
    lpd_charge = exposure_charge(scene, frame, sensor.lpd_time, width, height, background)
    spd_charge = exposure_charge(scene, frame, sensor.spd_time, width, height, background) * sensor.spd_area

    # shot noise, full well and codes as in the release 1.0 renderer
    rng = np.random.default_rng(scenes.seed_of(scene.name, width, height, frame, spd_time))
    if noise:
        lpd_charge = rng.poisson(lpd_charge).astype(np.float64)
        spd_charge = rng.poisson(spd_charge).astype(np.float64)
    lpd = scenes.quantize(np.minimum(lpd_charge, sensor.lpd_full_well), sensor.lpd_read_noise, sensor, rng, noise)
    spd = scenes.quantize(np.minimum(spd_charge, sensor.spd_full_well), sensor.spd_read_noise, sensor, rng, noise)
    marked = scenes.place_defects(lpd, spd, scenes.defect_sites(scene.name, width, height), sensor) if defects else []
    return FlickerFrame(scene.name, frame, sensor, lpd, spd, marked)


def render_release(name, frame, spd_time, width, height, noise=True, defects=True, rates=None):
    """Render a release 1.0 scene in the flicker setting, each row at its own line time."""
    scene = scenes.SCENES[name]
    sensor = flicker_sensor(spd_time).with_ratio(scene.sensor.ratio)
    out = scenes.render(name, width, height, frame=frame, noise=noise, defects=defects, sensor=sensor,
                        line_time=LINE_TIME, regions=False, rates=rates)
    return FlickerFrame(name, frame, sensor, out.lpd, out.spd, out.defects)


def led_sites(scene, light, frame, width, height):
    """Return the sites the light covers for most of the LPD window of a frame."""
    mask = np.zeros((height, width), dtype=bool)
    for item, rows, cols, covered, lit in exposure_light(scene, frame, LPD_TIME, width, height):
        if item is light:
            mask[np.ix_(rows, cols)] = covered >= 0.5 * LPD_TIME
    return mask


def lpd_share(scene, light, frame, spd_time, height):
    """Return, per row of the light, its LPD on-time over the SPD's mean on-fraction times the LPD time."""
    rows = np.arange(max(int(np.floor(light.top)), 0), min(int(np.ceil(light.top + light.height)), height))
    if frame < light.first or light.frequency <= 0:
        return np.ones(rows.size)
    shares = []
    for exposure in (LPD_TIME, spd_time):
        start, end = windows(frame, rows.astype(np.float64), exposure)
        lo, hi = on_intervals(light, start, end)
        shares.append((hi - lo).sum(axis=1) / exposure)
    return shares[0] / np.maximum(shares[1], 1e-12)


def edge_object(speed, top=0, height=1080):
    return Light(f"object at {speed} sites per frame", 400.0, top, 320.0, height, 48000.0, speed=float(speed),
                 led=False)


def tile_centre(tx, ty, size_x, size_y=None):
    size_y = size_x if size_y is None else size_y
    return tx * TILE + (TILE - size_x) / 2, ty * TILE + (TILE - size_y) / 2


def led(name, tx, ty, size, peak, frequency, duty, phase=0.0, **extra):
    sx, sy = size
    left, top = tile_centre(tx, ty, sx, sy)
    return Light(name, left, top, sx, sy, peak, frequency, duty, phase, base=800.0, **extra)


LOCKED = "nearly locked to the frame"
BANDS = "its rolling-shutter bands cover it in every frame"
MISSED = "a start phase that the LPD never catches"
CORNER = "4 x 4 at a tile corner"
MOVING = "moves into new tiles"

SCENE_LIST = (
    FlickerScene("led_100", "100 Hz LEDs of 4 x 4 to 24 x 24 sites", (
        led("third", 1, 1, (16, 16), 160000.0, 100.0, 0.5, phase=1.875),
        led("unsaturated", 3, 1, (16, 16), 48000.0, 100.0, 0.5, phase=1.875),
        led("small", 5, 1, (4, 4), 1000000.0, 100.0, 0.4, phase=2.5),
        led("duty 10%", 7, 1, (24, 24), 400000.0, 100.0, 0.1, phase=5.625),
        led("duty 10%, missed", 5, 3, (24, 24), 400000.0, 100.0, 0.1, phase=0.0, reach=MISSED),
        Light("edge", 254.0, 222.0, 4.0, 4.0, 800000.0, 100.0, 0.5, 1.0, base=800.0),
        Light("corner", 120.0, 184.0, 16.0, 16.0, 160000.0, 100.0, 0.4, 1.0, base=800.0),
        Light("small corner", 446.0, 318.0, 4.0, 4.0, 800000.0, 100.0, 0.5, 1.0, base=800.0, reach=CORNER),
        led("switched on", 7, 4, (16, 16), 160000.0, 100.0, 0.4, phase=3.0, first=10),
    )),
    FlickerScene("led_400", "400 Hz LEDs of 4 x 4 to 32 x 8 sites", (
        led("16 x 16", 1, 1, (16, 16), 160000.0, 400.0, 0.5),
        led("8 x 8", 3, 1, (8, 8), 320000.0, 400.0, 0.35),
        led("32 x 8", 5, 1, (32, 8), 1000000.0, 400.0, 0.1, phase=0.312),
        led("4 x 4", 7, 1, (4, 4), 1600000.0, 400.0, 0.25),
        led("16 x 16, 25%", 1, 3, (16, 16), 400000.0, 400.0, 0.25, reach=BANDS),
    )),
    FlickerScene("led_2000", "2,000 Hz LEDs at 10 to 50%", (
        led("10%", 1, 1, (4, 4), 4000000.0, 2000.0, 0.1),
        led("25%", 3, 1, (4, 4), 1600000.0, 2000.0, 0.25),
        led("50%", 5, 1, (4, 4), 800000.0, 2000.0, 0.5),
        led("16 x 16", 7, 1, (16, 16), 400000.0, 2000.0, 0.1, reach=BANDS),
    )),
    FlickerScene("led_locked", "nearly locked PWM at 90 and 150 Hz", (
        led("90 Hz", 1, 1, (16, 16), 160000.0, 90.0, 0.5, phase=2.0, reach=LOCKED),
        led("150 Hz", 3, 1, (16, 16), 160000.0, 150.0, 0.3, phase=1.0, reach=LOCKED),
    )),
    FlickerScene("led_band", "a 400 Hz LED filling a tile", (
        Light("tile", 128.0, 128.0, 64.0, 64.0, 160000.0, 400.0, 0.5, base=800.0, reach=BANDS),
    )),
    FlickerScene("led_moving", "moving LEDs at 100 and 400 Hz", (
        led("2 sites per frame", 1, 1, (16, 16), 160000.0, 100.0, 0.5, phase=2.0, speed=2.0, reach=MOVING),
        led("5 sites per frame", 1, 3, (8, 8), 160000.0, 400.0, 0.4, phase=0.3, speed=5.0, reach=MOVING),
    ), moving=True),
) + tuple(
    FlickerScene(f"edge_{speed}", f"a bright object moving {speed} sites per frame over the whole frame height",
                 (edge_object(speed),), width=1920, height=1080, moving=True, spd_times=(20.0,))
    for speed in (2, 5, 10, 20)
)
SCENES = {scene.name: scene for scene in SCENE_LIST}


def main():
    parser = argparse.ArgumentParser(description="Render a flicker scene to .npy files")
    parser.add_argument("--scene", required=True, choices=list(SCENES))
    parser.add_argument("--spd-time", type=float, default=SPD_TIMES[0])
    parser.add_argument("--frames", type=int, default=FRAMES)
    parser.add_argument("--width", type=int)
    parser.add_argument("--height", type=int)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    scene = SCENES[args.scene]
    for frame in range(args.frames):
        out = render(scene, frame, args.spd_time, args.width, args.height)
        np.save(args.out / f"lpd_{frame:02d}.npy", out.lpd)
        np.save(args.out / f"spd_{frame:02d}.npy", out.spd)
        print(f"flicker-scenes: {scene.name} frame {frame} written", flush=True)


if __name__ == "__main__":
    main()
