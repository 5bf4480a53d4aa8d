# Release 2.1 run

| Item | Value |
|---|---|
| Command | `make full` in a fresh clone of commit 62fa27a, `build/` an empty folder |
| Started | 2026-12-22 15:58 UTC |
| Tools | Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13.0, Python 3.11 |
| Machine | 15 cores; `make ooc-rx`, `ooc-merge` and `ooc-align` ran beside it in its first 45 minutes, and `.ci/run` in its last 25 |
| Stages | 39 stages side by side within 12 jobs, 38 passed, 1 failed; 4,272 s (1 h 11 min) in all, 166 s of shared builds and 4,106 s of stages |

The run covers every full-size result of the README for release 2.1, the RTL
of 29cf619 with the four mends of release 2.0's faults. One stage fails, a listed
miss: `flicker-report`, on the same 14 misses as the release 2.0 run
(`runs/release-2.md`). `place-and-route` passes on every seed, so the seed 2
transmit miss of release 2.0 is gone.

## Stages

| Stage | Result | Wall time |
|---|---|---|
| `model-vectors` | pass | 13 s |
| `tb-bringup-negative` | pass | 23 s |
| `tb-events-negative` | pass | 32 s |
| `tb-bad_rows` | pass | 51 s |
| `tb-full-line` | pass | 59 s |
| `sim-4state` | pass | 93 s (1 min 33 s) |
| `tb-restart-status-broken` | pass | 103 s (1 min 43 s) |
| `tb-geometry-negative` | pass | 106 s (1 min 46 s) |
| `tb-events` | pass | 112 s (1 min 52 s) |
| `unit-merge-flicker-full` | pass | 113 s (1 min 53 s) |
| `tb-link-broken` | pass | 148 s (2 min 28 s) |
| `tb-hactive-broken-hold` | pass | 156 s (2 min 36 s) |
| `model-report` | pass | 183 s (3 min 3 s) |
| `tb-geometry-fsync-broken` | pass | 218 s (3 min 38 s) |
| `unit-loader-late` | pass | 218 s (3 min 38 s) |
| `tb-tx-underrun-reset` | pass | 230 s (3 min 50 s) |
| `tb-flicker_count_one` | pass | 274 s (4 min 34 s) |
| `tb-geometry` | pass | 279 s (4 min 39 s) |
| `tb-reload-broken` | pass | 297 s (4 min 57 s) |
| `tb-mode-broken` | pass | 311 s (5 min 11 s) |
| `tb-bit-order-negative` | pass | 335 s (5 min 35 s) |
| `tb-flicker_enable` | pass | 355 s (5 min 55 s) |
| `flicker-report` | **fail** | 378 s (6 min 18 s) |
| `tb-flicker-relock-broken` | pass | 459 s (7 min 39 s) |
| `full-mutants` | pass | 520 s (8 min 40 s) |
| `tb-ctrl` | pass | 532 s (8 min 52 s) |
| `tb-coverage` | pass | 543 s (9 min 3 s) |
| `tb-flicker_mixed` | pass | 564 s (9 min 24 s) |
| `tb-stats-negative` | pass | 1,254 s (20 min 54 s) |
| `tb-stats` | pass | 1,279 s (21 min 19 s) |
| `tb-bringup-long-blanking` | pass | 1,283 s (21 min 23 s) |
| `tb-least-tx-cycle` | pass | 1,306 s (21 min 46 s) |
| `tb-bringup` | pass | 1,339 s (22 min 19 s) |
| `tb-netlist` | pass | 1,610 s (26 min 50 s) |
| `place-and-route` | pass | 1,932 s (32 min 12 s) |
| `tb-relock-long-frame` | pass | 2,106 s (35 min 6 s) |
| `tb-r2` | pass | 2,255 s (37 min 35 s) |
| `tb-relock-long-frame-broken` | pass | 2,448 s (40 min 48 s) |
| `tb-full-length` | pass | 4,106 s (68 min 26 s) |

The five stages that are new in release 2.1 are `tb-bad_rows`,
`tb-link-broken`, `tb-flicker_count_one`, `tb-tx-underrun-reset` and
`tb-mode-broken`. The full-length stage includes building and training its
profiled simulator, and sets the run's length.

## Place and route

The netlist is 42,583 LUTs, 55,479 flip-flops, 174 block RAMs and 128
multipliers. `runs/pnr-13.md` holds the figures of each seed, the report
excerpts and the placement picture. Every clock meets its constraint with no
hold violation on seeds 1 to 4:

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100.01 | 124.84 | 121.74 | 112.25 | 111.33 |
| `clk_ctrl` | 50.00 | 71.60 | 68.56 | 69.09 | 65.19 |
| receive SCLK, worst camera | 150.01 | 174.40 | 156.47 | 150.81 | 178.35 |
| transmit SCLK, worst camera | 150.01 | 178.95 | 185.87 | 168.61 | 187.30 |

| Report | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Skew (ECLK to SCLK at every gearbox, STOP window, clock check) | pass | pass | pass | pass |
| Crossings (2,772 paths, bound of each row) | pass | pass | pass | pass |
| Pin timing (`io_timing.md`) | pass | pass | pass | pass |
| Placement against the floorplan | pass | pass | pass | pass |

```
place-and-route: synth 0, seeds 0, reports 0, bad inputs 0, bitstream 0 (0 passed)
```

`scripts/unit_resources.py` found every merge instance within its limit:

```
unit-resources: merge 0: 1278 LUTs, 1902 FFs, 12 RAMs, 9 multipliers
unit-resources: merge 1: 1274 LUTs, 1902 FFs, 12 RAMs, 9 multipliers
unit-resources: merge 2: 1278 LUTs, 1902 FFs, 12 RAMs, 9 multipliers
unit-resources: merge 3: 1278 LUTs, 1902 FFs, 12 RAMs, 9 multipliers
unit-resources: every merge instance within 1281,1977,12,9
```

## Full-length cases

Both cases run 1,920 × 1,080 on all four cameras at the real line time, with the
LED-flicker mode written on in frame 0 in cameras 1 and 3 and off in the
others, and a `FLICKER_STATUS` read of every camera in every frame.

| Figure | `full_length_a` | `full_length_b` |
|---|---|---|
| Checks | 13,059 passed, 0 failed | 13,059 passed, 0 failed |
| Rows matched, per camera | 3,240 of 3,240 | 3,240 of 3,240 |
| Dropped, gray, repeated or late rows | 0 | 0 |
| Latency (lines) | 3.234 to 3.450 | 4.473 to 4.689 |
| Output skew | 0.0 ns | 0.0 ns |
| rx FIFO peak, tx FIFO low | 4, 786 | 4, 786 |
| Simulated, wall time | 165.338 ms in 3,667 s | 165.355 ms in 3,676 s |

Every figure equals that of the release 2.0 run.

## Fault cases of release 2.0

| Stage | Result |
|---|---|
| `tb-bad_rows` | 732 passed, 0 failed: six kinds of single broken row, each the row alone |
| `tb-link-broken` | the watchdog copy fails `row_loss` and `data_drop` on `LOST`, the errors copy fails `bad_rows` on the changed start code |
| `tb-flicker_count_one` | 4,291 passed, 0 failed |
| `tb-tx-underrun-reset` | 51 passed, 0 failed |
| `tb-mode-broken` | the copy with the old dead band fails (4,176 passed, 115 failed), the copy with the reset toggle fails (50 passed, 1 failed) |

```
[    0.547234 ms] FAIL camera 2 lost after 2 missing rows: read 4, expected 2 (301 reads 0000014d)
[    0.552530 ms] FAIL IRQ_STATUS of camera 1 after its row with start code 0x801 on lane 1: read 8224, expected 8192 (004 reads 0f002020)
[    5.679605 ms] FAIL round 3 (3 extra lines, odd underrun rows): TX_UNDERRUN f two frames after RESET.TX, expected 0
[    6.080043 ms] FAIL camera 0 frame 14 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 0 (12d reads 00000001)
```

These are the first failure lines of the broken copies, as the targets require.
The link cases of CI (`row_loss`, `row_loss_single`, `data_drop`, `bad_sor`,
`bad_sor-flipped`) ran in the CI run below, not in this one.

## LED-flicker stages

| Stage | Result |
|---|---|
| `unit-merge-flicker-full` | 24,941,580 passed, 0 failed (12 frames of `led_100` at 1,920 × 1,080) |
| `tb-flicker_mixed` | 7,985 passed, 0 failed |
| `tb-flicker_enable` | 4,292 passed, 0 failed |
| `tb-flicker-relock-broken` | fails as it must (4,776 passed, 47 failed) |
| `full-mutants` | M10 and M12 caught by `tb-flicker_relock` and `tb-flicker_reset` |
| `flicker-report` | **fail**, 14 misses |
| `tb-coverage` | 93.0% (2,626 of 2,825 lines), `rtl/merge/flicker_tiles.v` 114 of 114 |

```
flicker-report: MISS led_2000 (20.0 ms), LED 50%: tile 37 inactive at frame 8, 1 late tile-frames in all
flicker-report: MISS led_2000 (11.1 ms), LED 50%: tile 37 inactive at frame 8, 1 late tile-frames in all
flicker-report: MISS object (20.0 ms): 12074 merge misses against the float reference with the mode off, 12074 of them below 500 plane units
flicker-report: wrote build/model/flicker/report.md in 377 s, 14 misses
```

The two `led_2000` lines and the `object` lines read as in `runs/flicker-2.md`.
The other misses are merge-accuracy misses below 500 plane units on `led_100`,
`led_2000` and `edge_5` (README known issue 15).

## Other stages

| Stage | Result |
|---|---|
| `tb-netlist` | 146 passed, 0 failed |
| `sim-4state` | `absent` and `idle` 36 passed, 0 failed each; the broken copy 34 passed, 2 failed |
| `tb-bringup`, `tb-least-tx-cycle` | 17,358 passed, 0 failed each |
| `tb-bringup-long-blanking` | 398 passed, 0 failed |
| `tb-relock-long-frame` | 165 passed, 0 failed, camera 2 relocks in one training |
| `tb-r2` | 13,022 passed, 0 failed |
| `tb-geometry` | 313 passed, 0 failed |
| `tb-ctrl` | `i2c_sensors` 1,011, `loader_boot` 223, `loader_corrupt` 183, `loader_spi_write` 49, `loader_reload` 1,061, `r10_control_reset` 1,061, `r10_corrupt` 258 passed, 0 failed |
| `tb-events` | `cable_drop` 458, `staggered_reconnect` 942, `single_drop` 210, `frame_grow` 268, `reset_rx` 308, `reset_pipeline` 211, `reset_tx` 210, `reset_control` 417, `reset_device` 420, `first_cycle_rx` 311, `first_cycle_pipeline` 263, `first_cycle_tx` 213 passed, 0 failed |
| `tb-stats` | 165 passed, 0 failed; `tb-stats-negative` finds the planted value |
| `model-report` | 0 scene misses, worst pixel 0.0315% (`edge`, edge band) |

## CI from a clean clone

`.ci/run` ran in a fresh clone of cf48769 (62fa27a with run records and
documents) with `HOME` an empty folder, at four jobs, while this run's two
full-length simulations were still going:

```
ci: stage synth passed in 214 s
ci: stage ci-mutants passed in 439 s
ci: stage test passed in 729 s
ci: stage tb-ci passed in 1031 s
ci stages: 8 passed, 0 failed in 1031 s
real	17m12.098s
```

Its link cases gave `row_loss` 276, `row_loss_single` 276, `data_drop` 278,
`bad_sor` 217 and `bad_sor-flipped` 213 passed, 0 failed, the counts of
`runs/tb-23.md`, and the LED-flicker cases `flicker_reset` 4,027 and
`flicker_relock` 4,823 passed, 0 failed.

## Not run

No seed beyond 4. The CI stages are not part of `make full`. The full-length
cases run three frames after every camera is live, too few for a tile to
become active at full size (README known issue 18).
