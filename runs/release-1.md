# Release 1.0 run

| Item | Value |
|---|---|
| Command | `make full` in a fresh clone of commit dae29a3, `build/` an empty folder |
| Started | 2026-12-21 05:20 UTC |
| Tools | Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13.0, Python 3.11 |
| Machine | 15 cores, shared for part of the run with a clean-clone CI run (README) and the reruns of a second checkout (below) |
| Stages | 22 stages side by side within 12 jobs, 19 passed, 3 failed; 7,912 s (2 h 12 min) in all, 334 s of shared builds and 7,578 s of stages |

The run covers every full-size result of the README. Three stages fail.
`tb-bringup` fails four `H_ACTIVE` checks on a bound that the check had taken
from the specification, which was corrected after the run without an RTL change
(*Corrections after the run*). `place-and-route` fails on seed 1's placement
report, where nextpnr placed one STOP flip-flop a column outside its region,
although every seed meets every clock. `tb-bringup-long-blanking` fails as the
listed miss it is (`runs/tb-16.md`), and on the same four `H_ACTIVE` checks.

## Stages

| Stage | Result | Wall time |
|---|---|---|
| `tb-events-negative` | pass | 80 s (1 min 20 s) |
| `tb-events` | pass | 230 s (3 min 50 s) |
| `tb-full-line` | pass | 124 s (2 min 4 s) |
| `tb-restart-status-broken` | pass | 262 s (4 min 22 s) |
| `tb-coverage` | pass | 456 s (7 min 36 s) |
| `tb-bringup-negative` | pass | 62 s (1 min 2 s) |
| `tb-reload-broken` | pass | 656 s (10 min 56 s) |
| `tb-bit-order-negative` | pass | 441 s (7 min 21 s) |
| `tb-hactive-broken-hold` | pass | 301 s (5 min 1 s) |
| `tb-ctrl` | pass | 1,087 s (18 min 7 s) |
| `model-vectors` | pass | 35 s |
| `sim-4state` | pass | 309 s (5 min 9 s) |
| `unit-loader-late` | pass | 648 s (10 min 48 s) |
| `model-report` | pass | 365 s (6 min 5 s) |
| `tb-netlist` | pass | 1,998 s (33 min 18 s) |
| `tb-stats-negative` | pass | 2,356 s (39 min 16 s) |
| `tb-stats` | pass | 2,433 s (40 min 33 s) |
| `tb-bringup` | **fail** | 2,499 s (41 min 39 s) |
| `tb-bringup-long-blanking` | **fail** | 2,704 s (45 min 4 s) |
| `place-and-route` | **fail** | 3,432 s (57 min 12 s) |
| `tb-r2` | pass | 3,934 s (65 min 34 s) |
| `tb-full-length` | pass | 7,578 s (126 min 18 s) |

The shared builds (three top-level simulators and the netlist) took 334 s before
the stages started. The full-length stage includes building and training its
profiled simulator.

## Place and route

The netlist and seeds are those of `runs/pnr-9.md`, and `routed.json` and
`report.json` are byte-identical to run 9's on all four seeds. Every seed meets
every clock with no hold violation.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100.01 | 104.91 | 105.05 | 108.98 | 108.98 |
| `clk_ctrl` | 50.00 | 61.68 | 62.87 | 61.99 | 61.90 |
| receive SCLK, worst camera | 150.01 | 178.22 | 179.47 | 168.44 | 167.93 |
| transmit SCLK, worst camera | 150.01 | 194.48 | 167.31 | 157.98 | 180.93 |

| Report | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Skew (ECLK to SCLK at every gearbox, STOP window) | pass | pass | pass | pass |
| Crossings (2,652 paths, bound of each row) | pass | pass | pass | pass |
| Pin timing (`io_timing.md`) | pass | pass | pass | pass |
| Placement against the floorplan | **fail** | pass | pass | pass |

```
placement_report: FAIL STOP flip-flop gen_camera[2].channel.tx_sequencer.eclk_stop_TRELLIS_FF_Q at X114/Y51 is outside the right STOP region
cdc_report: 2652 crossing paths, 0 over their bound, 0 unmatched, 27 output pin paths, 0 open, done in 25 s
io_timing: 16 output link pins, 12 input link pins, 29 control outputs and 15 input loads in 6 s, 0 over an allowance
```

The skew, crossing and pin timing reports failed on their bad inputs as they
must. The placement report's bad inputs did not run, because their target first
runs the report on seed 1, which failed; they were run afterwards on seed 2
(below). The seed 1 bitstream packs (`ecppack --compress`, 1,536,155 bytes).

## Simulation

| Stage | Cases and results |
|---|---|
| `tb-full-length` | `full_length_a` and `full_length_b`, 13,028 passed, 0 failed each: 1,920 × 1,080 on all four cameras at the real line time, sensors at −100, −30, +30, +100 ppm (reversed in B) and the oscillator at ±30 ppm, three frames after every camera is live, 3,240 of 3,240 rows matched per camera, no gray, dropped, late or repeated row, `TX_UNDERRUN` 0, latency 3.234 to 3.450 lines (A) and 4.473 to 4.689 lines (B) against 16, output skew 0 lines, rx FIFO peak 4 of 512 and tx FIFO at least 786 of 1,024 on every camera (the specification's *FIFO levels*), 165.338 ms simulated in 6,394 s and 165.355 ms in 6,488 s |
| `tb-coverage` | `smoke` 154, `dropped_row` 154, `full_line` 106 passed, 0 failed; 2,449 of 2,649 RTL lines (92.4%) against 90% |
| `tb-netlist` | smoke on the synthesized netlist, 146 passed, 0 failed |
| `tb-events` | `reset_rx` 304, `reset_pipeline` 207, `reset_tx` 206, `reset_control` 413, `reset_device` 416, `first_cycle_rx` 307, `first_cycle_pipeline` 259, `first_cycle_tx` 209, `cable_drop` 454, `staggered_reconnect` 938, `single_drop` 206, `frame_grow` 264 passed, 0 failed |
| `tb-ctrl` | `i2c_sensors` 1,007, `loader_boot` 219, `loader_corrupt` 179, `loader_spi_write` 45, `loader_reload` 1,057, `r10_control_reset` 1,057, `r10_corrupt` 254 passed, 0 failed |
| `tb-stats` | 161 passed, 0 failed |
| `tb-full-line`, `tb-r2` | `full_line` 106 passed, 0 failed; `r2_blanking` 13,018 passed, 0 failed |
| `tb-bringup` | **17,350 passed, 4 failed**: `H_ACTIVE` read 2,986 ns after it changed, against the check's 3,000 ns |
| `tb-bringup-long-blanking` | **369 passed, 25 failed**, the listed miss: camera 2 not live two frames after reconnection, and the same four `H_ACTIVE` checks |
| `sim-4state` | `absent` and `idle` 36 passed, 0 failed each; the broken copy caught |
| `model-report` | 12 scenes at 1,920 × 1,080, 0 misses; worst pixel 0.0315% |
| Negatives | `tb-events-negative`, `tb-stats-negative`, `tb-reload-broken`, `tb-restart-status-broken`, `tb-bit-order-negative`, `tb-hactive-broken-hold`, `tb-bringup-negative` and `unit-loader-late` each failed on its planted fault as it must |

## Corrections after the run

The bring-up case restarts the timing with `TX_CYCLE` at 306, and its first row
start read `H_ACTIVE` 2,986.52 ns after the settings copy changed it. The check
required 3,000 ns, the least `TX_CYCLE` times the core period, because the
specification said the value is static for `TX_CYCLE` cycles after a restart.
It is static for (`TX_CYCLE` − 8) core periods plus up to one tx period, and the
least `TX_CYCLE` that the register rules allow is 302, so the check's window and
the crossing bound are now 2,946 ns (`runs/tb-17.md`). The routed crossing delay
is at most 10.98 ns. Commit 7bdb2cf holds the change, which touches only
`sim/tb/tb_top.v`, `sim/tb/tb_quasi.cpp`, `scripts/cdc_report.py`, `flow/sta.mk`
and documents. At that commit, in a second fresh checkout:

| Command at 7bdb2cf | Result |
|---|---|
| `make tb-bringup` | 17,354 passed, 0 failed, least `H_ACTIVE` static time 2,986 ns on each camera |
| `make tb-smoke` | 154 passed, 0 failed |
| `make tb-hactive-broken` | the copy that changes `H_ACTIVE` before each strobe fails the check of every camera (71 misses each, least 26 ns), as it must |
| `scripts/cdc_report.py` on the release run's seeds 1 to 4 | 2,652 crossing paths, 0 over their bound, 0 unmatched, 0 open on each; `H_ACTIVE` 132 paths, at most 9.724 ns against 2,946 ns |
| `make placement-report-bad SEED=2` in the release checkout | the missing design, the unplaced cell, the empty camera and the two moved cells failed as they must |

`tb-bringup-long-blanking` was not run again; its four `H_ACTIVE` failures
come from the same bound, and its 21 relock failures stand.

## Not run

Seeds beyond 4. The placement report's bad inputs on seed 1. A case with
`TX_CYCLE` at its least value of 302 (only a hand-made variant in
`runs/tb-17.md`).
