# LED-flicker detector

import argparse

import numpy as np

TILE = 64
TILES_PER_SIDE = 32
TILE_WORDS = TILES_PER_SIDE * TILES_PER_SIDE
COUNT_MAX = 511
HISTORY_MASK = 0xFF
SIZE_MAX = 2047

# Frame and line of the default timing, in ms
LINE_TIME = 2960 / 100e3
FRAME_TIME = 1125 * LINE_TIME


def recurrence(history):
    """Return True where history holds two set bits with a clear bit between them."""
    history = np.asarray(history, dtype=np.int64)
    found = np.zeros(history.shape, dtype=bool)
    for low in range(8):
        for high in range(low + 2, 8):
            both = ((history >> low) & 1) & ((history >> high) & 1)
            between = ((1 << high) - 1) & ~((1 << (low + 1)) - 1)
            found |= (both == 1) & ((history & between) != between)
    return found


def dark_sites(detail, margin):
    """Return the LPD-dark sites of a merge's detail: whole motion index at MARGIN or above and the dark sign."""
    return (np.asarray(detail["whole"]) >= int(margin)) & np.asarray(detail["dark_sign"], dtype=bool)


def check_size(height, width):
    if not (1 <= height <= SIZE_MAX and 1 <= width <= SIZE_MAX):
        raise ValueError(f"frame {width} x {height} outside the 11-bit H_ACTIVE and V_ACTIVE")


class TileMap:
    """Tile words of one camera, 32 x 32 tiles of 64 x 64 sites, addressed ty * 32 + tx.

    dead_band False sets the frame bit at COUNT alone, as a figure for the report. The RTL always
    has the dead band.
    """

    def __init__(self, dead_band=True):
        self.dead_band = dead_band
        self.clear()

    def clear(self):
        self.count = np.zeros(TILE_WORDS, dtype=np.int64)
        self.history = np.zeros(TILE_WORDS, dtype=np.int64)
        self.active = np.zeros(TILE_WORDS, dtype=bool)

    @property
    def words(self):
        """Return the 18-bit words {ACTIVE[17], HISTORY[16:9], COUNT_OF_FRAME[8:0]}."""
        return self.count | (self.history << 9) | (self.active.astype(np.int64) << 17)

    def addresses(self, height, width):
        check_size(height, width)
        ys = np.arange(height) >> 6
        xs = np.arange(width) >> 6
        return ys[:, None] * TILES_PER_SIDE + xs[None, :]

    def active_sites(self, height, width):
        """Return H x W bool: sites whose tile is active."""
        return self.active[self.addresses(height, width)]

    def update(self, dark, gray_rows, count):
        """Count one frame's dark sites, walk every tile row and return ACTIVE_TILES."""
        dark = np.asarray(dark, dtype=bool)
        height, width = dark.shape
        gray_rows = np.asarray(gray_rows, dtype=bool)
        if gray_rows.shape != (height,):
            raise ValueError(f"gray_rows has shape {gray_rows.shape}, not ({height},)")
        if not 0 <= int(count) <= COUNT_MAX:
            raise ValueError(f"COUNT {count} outside 0 to {COUNT_MAX}")

        # count dark sites of non-gray rows, saturating
        counted = dark & ~gray_rows[:, None]
        sums = np.bincount(self.addresses(height, width)[counted], minlength=TILE_WORDS)
        self.count = np.minimum(self.count + sums, COUNT_MAX)

        # walk the tiles of every tile row
        walked = np.unique(self.addresses(height, width))
        frame_count = self.count[walked]
        last = ((self.history[walked] & 1) == 1) & self.dead_band
        bit = ((frame_count >= int(count)) | (last & (frame_count >= max(1, int(count) // 2)))).astype(np.int64)
        history = ((self.history[walked] << 1) | bit) & HISTORY_MASK
        self.active[walked] = np.where(recurrence(history), True,
                                       np.where(history == 0, False, self.active[walked]))
        self.history[walked] = history
        self.count[walked] = 0
        return int(self.active[walked].sum())


def on_time(start, exposure, frequency, duty):
    """Return the LED on-time (ms) inside [start, start + exposure] of a PWM lit from each period's start."""
    period = 1e3 / frequency

    def lit_before(t):
        whole = np.floor(t / period)
        return whole * duty * period + np.minimum(t - whole * period, duty * period)

    return lit_before(np.asarray(start) + exposure) - lit_before(np.asarray(start))


def lpd_dark(phase, frames, frequency, duty, lpd_time, rows=1, dark_rows=1, share=0.9):
    """Return the frames (bool per frame) in which an LED leaves the LPD dark.

    The LED's first row starts its LPD exposure at phase (in periods) in frame 0,
    and each further row one line later. A row is dark when it catches less than
    share of the mean on-time, which is what the SPD sees over whole periods, and
    the frame is dark when at least dark_rows of the LED's rows are.
    """
    start = (phase * 1e3 / frequency + np.arange(frames)[:, None] * FRAME_TIME
             + np.arange(rows)[None, :] * LINE_TIME)
    caught = on_time(start, lpd_time, frequency, duty)
    return (caught < share * duty * lpd_time).sum(axis=1) >= dark_rows


def activation(dark):
    """Return the frame (from 1) whose walk first sets ACTIVE for a tile with these frame bits, or None."""
    history = 0
    for frame, bit in enumerate(dark, start=1):
        history = ((history << 1) | int(bit)) & HISTORY_MASK
        if recurrence(history):
            return frame
    return None


def beat_rows(lpd_time, frequencies=(90, 100, 150, 400, 2000), duties=(0.1, 0.25, 0.5),
              sizes=((4, 3), (64, 1)), phases=100, frames=30):
    """Return per PWM and LED size the phase step, dark share and activation figures."""
    rows = []
    for frequency in frequencies:
        step = (FRAME_TIME * frequency / 1e3) % 1.0
        for duty in duties:
            for height, needed in sizes:
                first = []
                dark_share = []
                for phase in np.arange(phases) / phases:
                    dark = lpd_dark(phase, frames, frequency, duty, lpd_time, height, needed)
                    first.append(activation(dark))
                    dark_share.append(dark.mean())
                reached = [f for f in first if f is not None and f <= 8]
                latest = None if None in first else max(first)
                rows.append({"frequency": frequency, "duty": duty, "rows": height, "step": step,
                             "dark": float(np.mean(dark_share)), "by_eighth": len(reached) / phases,
                             "latest": latest})
    return rows


def false_dark_rate(margin, step=2e-3):
    """Return the share of sites that noise alone makes dark, three usable sites of Gaussian PL - PS.

    T is 2 sigma, so whole >= margin needs |z1| + |z2| + |z3| >= 6 + margin / 8 in sigma.
    Flipping any site's sign keeps the sum, so PS >= PL at all three sites takes an eighth of the tail.
    """
    z = np.arange(0.0, 16.0, step)
    folded = 2.0 * np.exp(-z * z / 2.0) / np.sqrt(2.0 * np.pi) * step
    total = np.convolve(np.convolve(folded, folded)[:z.size], folded)[:z.size]
    return float(total[int(round((6.0 + margin / 8.0) / step)):].sum() / 8.0)


def main():
    parser = argparse.ArgumentParser(description="Beat of PWM LEDs against the frame, as the detector sees it")
    parser.add_argument("--lpd-time", type=float, default=0.25, help="LPD exposure in ms")
    parser.add_argument("--duties", type=float, nargs="+", default=[0.1, 0.25, 0.5])
    parser.add_argument("--phases", type=int, default=100)
    parser.add_argument("--frames", type=int, default=30)
    args = parser.parse_args()
    duties = tuple(args.duties)
    sizes = ((4, 3), (64, 1))
    print(f"flicker: frame {FRAME_TIME:.3f} ms, line {LINE_TIME * 1e3:.1f} us, LPD {args.lpd_time} ms, "
          f"{args.phases} start phases, {args.frames} frames")
    print("Each cell: start phases whose tile is active by frame 8, in %, and the latest activation frame "
          "when every start phase activates within the run.")
    print("| PWM Hz | Phase step | " + " | ".join(f"{h} rows, {d * 100:.0f}%" for h, _ in sizes for d in duties) + " |")
    print("|---:|---:|" + "---:|" * (len(sizes) * len(duties)))
    rows = beat_rows(args.lpd_time, duties=duties, sizes=sizes, phases=args.phases, frames=args.frames)
    for frequency in sorted({r["frequency"] for r in rows}):
        mine = [r for r in rows if r["frequency"] == frequency]
        cells = []
        for height, _ in sizes:
            for duty in duties:
                r = next(r for r in mine if r["rows"] == height and r["duty"] == duty)
                latest = "" if r["latest"] is None else f" ({r['latest']})"
                cells.append(f"{r['by_eighth'] * 100:.0f}{latest}")
        print(f"| {frequency} | {mine[0]['step']:.3f} | " + " | ".join(cells) + " |", flush=True)

    print("| MARGIN | Dark sites from noise alone, per site | Per tile of 4,096 sites and frame |")
    print("|---:|---:|---:|")
    for margin in (8, 16, 24, 32):
        rate = false_dark_rate(margin)
        print(f"| {margin} | {rate:.2e} | {rate * TILE * TILE:.4f} |")


if __name__ == "__main__":
    main()
