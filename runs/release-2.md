# Release 2.0 run

| Item | Value |
|---|---|
| Command | `make full` in a fresh clone of commit 3bf9a35, `build/` an empty folder |
| Started | 2026-12-21 15:38 UTC |
| Tools | Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13.0, Python 3.11 |
| Machine | 15 cores, shared for the first 45 minutes with the end of the first release run (below) |
| Stages | 34 stages side by side within 12 jobs, 32 passed, 2 failed; 5,768 s (1 h 36 min) in all, 296 s of shared builds and 5,472 s of stages |

The run covers every full-size result of the README. Two stages fail, each a
listed miss. `place-and-route` fails because seed 2 misses camera 0's transmit
clock by 0.35%, while seeds 1, 3 and 4 meet every clock and every seed passes
its crossing, pin timing and placement reports. `flicker-report` fails on the
14 misses of `runs/flicker-2.md`, the same tables to the digit.

## Stages

| Stage | Result | Wall time |
|---|---|---|
| `model-vectors` | pass | 18 s |
| `tb-bringup-negative` | pass | 34 s |
| `tb-events-negative` | pass | 48 s |
| `tb-full-line` | pass | 62 s (1 min 2 s) |
| `tb-restart-status-broken` | pass | 126 s (2 min 6 s) |
| `tb-events` | pass | 140 s (2 min 20 s) |
| `unit-merge-flicker-full` | pass | 147 s (2 min 27 s) |
| `tb-geometry-negative` | pass | 151 s (2 min 31 s) |
| `model-report` | pass | 219 s (3 min 39 s) |
| `sim-4state` | pass | 232 s (3 min 52 s) |
| `tb-hactive-broken-hold` | pass | 235 s (3 min 55 s) |
| `tb-geometry-fsync-broken` | pass | 263 s (4 min 23 s) |
| `tb-geometry` | pass | 315 s (5 min 15 s) |
| `unit-loader-late` | pass | 316 s (5 min 16 s) |
| `tb-reload-broken` | pass | 353 s (5 min 53 s) |
| `tb-flicker_enable` | pass | 450 s (7 min 30 s) |
| `flicker-report` | **fail** | 462 s (7 min 42 s) |
| `tb-bit-order-negative` | pass | 500 s (8 min 20 s) |
| `tb-flicker-relock-broken` | pass | 550 s (9 min 10 s) |
| `tb-ctrl` | pass | 626 s (10 min 26 s) |
| `tb-coverage` | pass | 658 s (10 min 58 s) |
| `tb-flicker_mixed` | pass | 745 s (12 min 25 s) |
| `full-mutants` | pass | 760 s (12 min 40 s) |
| `tb-stats` | pass | 1,533 s (25 min 33 s) |
| `tb-bringup-long-blanking` | pass | 1,555 s (25 min 55 s) |
| `tb-stats-negative` | pass | 1,586 s (26 min 26 s) |
| `tb-bringup` | pass | 1,622 s (27 min 2 s) |
| `tb-least-tx-cycle` | pass | 1,628 s (27 min 8 s) |
| `tb-netlist` | pass | 1,629 s (27 min 9 s) |
| `place-and-route` | **fail** | 2,312 s (38 min 32 s) |
| `tb-relock-long-frame` | pass | 2,695 s (44 min 55 s) |
| `tb-r2` | pass | 3,142 s (52 min 22 s) |
| `tb-relock-long-frame-broken` | pass | 3,259 s (54 min 19 s) |
| `tb-full-length` | pass | 5,472 s (91 min 12 s) |

The shared builds (three top-level simulators and the netlist) took 296 s before
the stages started. The full-length stage includes building and training its
profiled simulator.

## Place and route

The netlist is that of `runs/pnr-11.md` and `runs/pnr-12.md` (RTL of 41ca325,
42,488 LUTs, 55,435 flip-flops, 174 block RAMs, 128 multipliers), and each
seed's `report.json` is byte-identical to run 12's at f93971f. Seeds 1, 3 and 4
meet every clock with no hold violation. Seed 2 misses camera 0's transmit
clock by 0.35%, so `make pnr-seeds` stops before the timing summaries, and the
stage fails. The summaries below were run by hand on the stage's results.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100.01 | 121.20 | 116.73 | 122.67 | 110.58 |
| `clk_ctrl` | 50.00 | 63.25 | 65.57 | 57.68 | 58.07 |
| receive SCLK, worst camera | 150.01 | 178.54 | 183.92 | 183.18 | 182.08 |
| transmit SCLK, worst camera | 150.01 | 155.62 | **149.66** | 175.07 | 168.95 |

| Report | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Skew (ECLK to SCLK at every gearbox, STOP window, clock check) | pass | **fail** (`tx_sclk[0]`) | pass | pass |
| Crossings (2,772 paths, bound of each row) | pass | pass | pass | pass |
| Pin timing (`io_timing.md`) | pass | pass | pass | pass |
| Placement against the floorplan | pass | pass | pass | pass |

```
io_check_report: MISS the log holds an ERROR
$glbnet$tx_sclk[0]                   150.01   149.66  MISS
cdc_report: 2772 crossing paths, 0 over their bound, 0 unmatched, 27 output pin paths, 0 open
placement_report: PASS
```

Every ECLK arrives 0.450 ns before its SCLK at each IDDRX2F and 0.100 ns before
it at each ODDRX2F, and the STOP releases lie between 1.715 and 2.270 ns of the
0 to 3.333 ns window. The reports' bad inputs failed as they must on seed 1, and
seed 1 packs (`ecppack --compress`, 1,554,979 bytes).

## Full-length cases

Both cases run 1,920 × 1,080 on all four cameras at the real line time, with the
LED-flicker mode written on in frame 0 in cameras 1 and 3 (`led_400` and
`led_100` in case a, `led_2000` and `led_moving` in case b) and off in the
others, and a `FLICKER_STATUS` read of every camera in every frame.

| Figure | `full_length_a` | `full_length_b` |
|---|---|---|
| Checks | 13,059 passed, 0 failed | 13,059 passed, 0 failed |
| Rows matched, per camera | 3,240 of 3,240 | 3,240 of 3,240 |
| Dropped, gray, repeated or late rows | 0 | 0 |
| Latency (lines) | 3.234 to 3.450 | 4.473 to 4.689 |
| Output skew | 0.0 ns | 0.0 ns |
| rx FIFO peak, tx FIFO low | 4, 786 | 4, 786 |

In their three frames no tile becomes active, because a recurrence needs more
frames (README known issue 18).

## LED-flicker stages

| Stage | Result |
|---|---|
| `unit-merge-flicker-full` | 24,941,580 passed, 0 failed (12 frames of `led_100` at 1,920 × 1,080) |
| `tb-flicker_mixed` | 7,985 passed, 0 failed |
| `tb-flicker_enable` | 4,292 passed, 0 failed |
| `tb-flicker-relock-broken` | fails as it must (4,776 passed, 47 failed), on camera 2 alone |
| `full-mutants` | M10 and M12 caught by `tb-flicker_relock` and `tb-flicker_reset` |
| `flicker-report` | **fail**, 14 misses, the same as `runs/flicker-2.md` |
| `tb-coverage` | 93.0% (2,619 of 2,817 lines), `rtl/merge/flicker_tiles.v` 113 of 113 |

```
flicker-report: MISS led_2000 (20.0 ms), LED 50%: tile 37 inactive at frame 8, 1 late tile-frames in all
flicker-report: MISS led_2000 (11.1 ms), LED 50%: tile 37 inactive at frame 8, 1 late tile-frames in all
flicker-report: wrote build/model/flicker/report.md in 537 s, 14 misses
```

The other twelve misses are merge-accuracy misses between 64 and 500 plane
units (README known issue 15).

## Other stages

| Stage | Result |
|---|---|
| `tb-netlist` | 146 passed, 0 failed |
| `sim-4state` | `absent` and `idle` 36 passed, 0 failed each |
| `tb-bringup`, `tb-least-tx-cycle` | 17,358 passed, 0 failed each |
| `tb-bringup-long-blanking` | 398 passed, 0 failed |
| `tb-relock-long-frame` | 165 passed, 0 failed, camera 2 relocks across 2,041 lines of blanking in one training |
| `tb-relock-long-frame-broken` | fails as it must, the copy that retries in the blanking misses the two frames |
| `tb-geometry` | 313 passed, 0 failed |
| `tb-ctrl` | `i2c_sensors` 1,011, `loader_boot` 223, `loader_corrupt` 183, `loader_spi_write` 49, `loader_reload` 1,061, `r10_control_reset` 1,061, `r10_corrupt` 258 passed, 0 failed |
| `tb-events` | `cable_drop` 458, `staggered_reconnect` 942, `single_drop` 210, `frame_grow` 268 passed, 0 failed |
| `tb-stats` | 165 passed, 0 failed; `tb-stats-negative` finds the planted value |
| `model-report` | 0 scene misses, worst pixel 0.0315% (`edge`, edge band) |

## First release run

`make full` ran first in a fresh clone of commit 97577d8, from 13:46 UTC, with
the same stages: 32 passed and 2 failed in 6,258 s. `flicker-report` failed on
the same 14 misses. `place-and-route` failed because seed 4 did not route: the
pre-route pass had displaced a flip-flop packed with its LUT out of the full
STOP region, which left its data input without a route (`runs/pnr-12.md`).
Commit f93971f fixed the pass, and 3bf9a35 adds documents only. Every other
stage gave the same counts in both runs, and seeds 1 to 3 the same
`report.json`.

## Not run

No seed beyond 4. The CI stages are not part of this run; `make ci` from a
clean clone passed at 32087ed (README). The full-length cases run three frames
after every camera is live, which is too few for a tile to become active at
full size.
