# TX_UNDERRUN after a timing restart, and a larger V_TOTAL at an apply

## TX_UNDERRUN set by every timing restart

Every short case showed `IRQ_STATUS` 000ffff0 before the harness cleared it
(`runs/tb-9.md`), so a first `COMMAND.RESTART_TIMING` set `TX_UNDERRUN` on all
four cameras. The restart's apply takes a pipeline reset of 16 cycles, which
resets the core side of `lvds_tx` and flushes the tx FIFO. The row that the
link was sending, and a row whose header the link had already fetched, then
found no pixel words, and `lvds_tx` pulsed `underrun` at the first missing word
as for a late writer. `RESET.PIPELINE` did the same.

The rule is now that a missing word is an underrun only when the tx FIFO has not
been flushed since the row's header was written, and no flush starts before the
row ends. `async_fifo` gives its read side's flush state as `read_flush`, and
`lvds_tx` counts the entries fetched before a flush and marks a row that begins
on one of them, or that a flush meets, so that its missing words give no pulse.
The flush request crosses through the same synchronizer as the write pointer and
at most one core cycle after it, so `read_flush` rises at most two tx SCLK cycles
after the last word written ahead of the reset is read, while that word needs four
more cycles through the fetch registers and the buffer before a later word can be
found missing. This margin was read from the RTL and is not checked by an
assertion; the unit test's cut rows show no pulse. The specification's *Output link* and the
interface guide's `TX_UNDERRUN` entry state the rule. `lvds_rx` leaves the new
port unused.

## A larger V_TOTAL at an apply

`video_timing` ended a frame after line `V_TOTAL` − 1 or past it, with the
`V_TOTAL` in force at that moment. The apply comes at cycle 0 of line
*V*1 − 1 and the new settings arrive a few cycles later, so with a larger
*V*2 the counter ran on from line *V*1 − 1 to *V*2 − 1 with no frame start. The
reads of those lines reached `expo_align`, but `rccb_recon` passes rows only
from a frame start to the frame's end, so no output row was sent until row 0 of
the next frame. A smaller `V_TOTAL` already ended the frame at the apply line,
because the line counter was then at or past the new end. An ordinary apply
always meets the counter at exactly *V*1 − 1, and a restart moves it to the apply
point of the settings in force, so the counter is never past the old end.

The gap between two output rows was then *V*2 − `V_ACTIVE`1 + 1 lines instead of
*V*1 − `V_ACTIVE`1 + 1, the lines from the apply line on at the new `H_TOTAL`.
From the specification's frame timing:

| Change | Gap before | Gap now |
|---|---|---|
| 1080p, `V_TOTAL` 1,125 to 2,047 (largest 11-bit value) | 968 lines, 28.65 ms | 46 lines, 1.36 ms |
| `V_ACTIVE` 4 to 1,080 with `V_TOTAL` 2,047 (worst case) | 2,044 lines, 60.5 ms | the old frame's blanking |
| `r10_corrupt`: 18-line case frame (400 cycles) to the reset geometry, counter at line 17 | 6 case lines and 1,108 lines of 29.6 µs, about 32.8 ms (the case saw no row for 8.81 case frames, 0.63 ms, before it restarted the timing) | 111.974 µs to row 0 of the reset geometry |

The frame-sync pulse of the stretched frame came at the new `FSYNC_LINE` if that
line lay in the stretch, `FSYNC_LINE`2 − `FSYNC_LINE`1 lines after the previous
pulse, which a sensor still sending its frame ignores. Its rows then come on the
old schedule, ahead of their read points, and the next frame is gray with every
row counted in `DROPPED_ROWS`. The four outputs kept one master line either way,
so the skew requirement held, but an output that sends nothing for up to 60 ms
does not keep its timing.

`video_timing` now marks the apply line from its cycle 0 and ends the frame at
the end of that line, whatever `V_TOTAL` the apply brings in. That is one
flip-flop and one term of the frame-end compare. The frame that holds the apply
keeps its length and its pulse, and the next frame has every new setting from
line 0. With `FSYNC_LINE` at `V_TOTAL` − 3 in both settings, the pulse interval
across the change is exactly the new frame. The specification's *Settings apply
and frame length* gives the outcome at the ports.

## Results

Commands on this branch at 444b680 (RTL) and e259f33 and its successor (harness
and cases). "Previous RTL" is `rtl/` of abaaa16 with the same testbench, built
into `build/old` by the same Verilator command.

| Command | Previous RTL | Now |
|---|---|---|
| `make unit-tx` (rows cut by a core reset carry no underrun pulse, one pulse per late row) | 716 passed, 4 failed: three cut rows with a pulse each, 5 pulses for 2 late rows | 720 passed, 0 failed, 2 pulses |
| `make unit-tx-broken` (the excuse taken out) | | fails as required, 716 passed, 4 failed |
| `make unit-timing` | | 7,700 passed, 0 failed |
| `make unit-timing-mutants` | | 4 of 4 caught: restart ignored 396 failed, strobe 195, frame sync 2, apply line dropped (the previous frame end) 188 |
| `smoke` with `--underrun-expected 0` (`tb-restart-status`) | 151 passed, 1 failed: `FAIL TX_UNDERRUN f after the timing restart, expected 0` | 152 passed, 0 failed |
| `make tb-restart-status-broken` | | passes: `TX_UNDERRUN 0 after the timing restart`, `TX_UNDERRUN 2 at the end of the case`, the run 123 passed, 25 failed, all on camera 1's last pixel words |
| `frame_grow` (`make tb-frame_grow`) | 183 passed, 77 failed | 256 passed, 0 failed, 39 s |
| `r10_corrupt` (`make tb-ctrl-r10_corrupt`) | 242 passed, 4 failed: `last case row 11 at 12.69 lines after the load, no row of the reset geometry 634.553 us after it` on each camera | 246 passed, 0 failed, 292 s |

`frame_grow` on the previous RTL, every camera alike:

```
[    0.588619 ms] FAIL camera 0 frame sync 10.00 lines before the sensor frame ends
[    0.750827 ms] FAIL camera 0 frame-sync pulses: 2 of 18 lines, 1 of 24 or 24 lines, 1 others, longest interval 24.000 lines
[    0.750827 ms] FAIL camera 0 output rows: 48 on the line grid, 1 frames after the new blanking, widest gap 13.000 lines (51.997 us), 1 off the grid
[    0.840027 ms] FAIL camera 0 DROPPED_ROWS 12, expected 0
[    0.840027 ms] FAIL camera 0: 12 rows differ from the model (576 pixel words)
```

and now:

```
[    0.726828 ms] PASS camera 0 frame-sync pulses: 2 of 18 lines, 1 of 24 or 24 lines, 0 others, longest interval 24.000 lines
[    0.726828 ms] PASS camera 0 output rows: 48 on the line grid, 1 frames after the new blanking, widest gap 13.000 lines (51.997 us), 0 off the grid
```

The wording of the row check changed after these runs. `make tb-frame_grow` at
8416835 gave 256 passed, 0 failed again, with `PASS camera 0 output rows: 48 from
the case start, 0 off the line grid, 1 frames after the new blanking, widest gap
13.000 lines (51.997 us)`. `r10_corrupt` now expects the reset geometry right
after the first apply that follows the failed load:

```
[   17.222428 ms] PASS camera 0 last case row 11 at 12.69 lines after the load, row 0 of the reset geometry 111.974 us after it, then 18 rows in lines of 2960 cycles, 0 misses
[   17.259821 ms] control: camera 0 row 18 at 17242.463 us, fetched before the restart
[   17.513828 ms] PASS camera 0 sent 6 rows of 1920 x 1080 in lines of 2960 cycles from row 0 after the restart, 0 misses
```

The row fetched before the restart is the one that the specification's *Timing
restart* allows. The old check of `r10_corrupt` could not meet it, because no row
was sent at that restart before.

## Other checks

| Command | Result |
|---|---|
| `make lint` | no warning |
| `make unit-rx` (the FIFO with its new port) | every run passes, `rx_check: 80 passed, 0 failed` on the last |
| `make ooc-tx OOC_SEEDS=1` | `tx_sclk` 194.74 MHz against 200, `clk` 267.17 MHz. The miss is the block RAM output path of `runs/ooc-tx-1.md` (4.26 ns clock to data and 0.87 ns of routing into `landing`), 196.46 MHz on seed 1 there |
| `make ooc-tx-logic OOC_SEEDS=1` | `tx_sclk` 238.49 MHz (242.25 on seed 1 in `runs/ooc-tx-1.md`), `clk` 274.05 MHz, 414 LUT4, 24 CCU2C and 445 flip-flops after synthesis |
| `make ooc-timing OOC_SEEDS=1` | 204.33 MHz against 133 (219.49 on seed 1 in `runs/tb-9.md`), 53 flip-flops against 52 |
| `make docs-check` | 9 documents, 0 problems |

## tb-ci

`make -j3 tb-ci` at bfab8a9, with the testbench builds at `verilator -j 2`
(`TB_VERILATE` given on the command line), 3 min 16 s. `tb-ci` started its own
`make -j4`, because it did not see the job server. Every case passed: the
self-test (11), the cell check (19,996), `smoke` and `dropped_row` (146 each),
`restart_status` (148), `reset_rx` (296), `reset_pipeline` (199), `reset_tx` (198),
`reset_control` (405), `reset_device` (408), `first_cycle_rx` (299),
`first_cycle_pipeline` (251), `first_cycle_tx` (201), `loader_spi_write` (37),
`loader_corrupt` (171), `loader_boot` (211), and `tb-reset-negative` failed as it
must (81 passed, 77 failed).

`reset_control` gave 449 checks in `runs/tb-9.md` and `runs/tb-10.md`, and 449 on
the previous RTL here too. Its blank flash fails the load, so the first apply
after it takes the reset geometry while the case frame holds the apply. That
frame of 1,080 rows now starts at once, and the harness's timing restart cuts it,
so 11 rows of case frame 2 per camera are left out inside the case's window
instead of arriving gray, and the rows counted per camera fall from 96 to 85.
Every row that came still matched the model. The negative run changed the same
way (85 passed and 57 failed before).

## Other top-level cases

`make -k -j3 tb-cable_drop tb-staggered_reconnect tb-single_drop tb-events-negative
tb-full-line tb-stats tb-ctrl-r10_control_reset tb-ctrl-loader_reload
tb-ctrl-i2c_sensors` at dceacbc, 22 min 44 s:

| Case | Result |
|---|---|
| `single_drop` | 198 passed, 0 failed |
| `cable_drop` | 446 passed, 0 failed |
| `staggered_reconnect` | 930 passed, 0 failed |
| `tb-events-negative` | fails as required (camera 1: 11 unexpected gray rows) |
| `full_line` | 98 passed, 0 failed |
| `stats` | 153 passed, 0 failed |
| `r10_control_reset` | 1,049 passed, 0 failed, 279 s |
| `loader_reload` | 1,049 passed, 0 failed, 267 s |
| `i2c_sensors` | 999 passed, 0 failed, 235 s |

## Synthesis and four-state

`make synth` at b3f9c45 passes `check_synth`, in 5 min 25 s. The unit table of
`scripts/unit_resources.py` gives the transmitter and video timing 596 LUTs and
518 flip-flops per camera against 574 and 513 in `runs/pnr-8.md`, and the whole
design 41,700 LUTs and 54,418 flip-flops against 41,604 and 54,397.

`make sim-4state` passes: `absent` and `idle` 36 passed, 0 failed each, and the
broken copy is caught. The `qspi_io` failure that `runs/tb-9.md` lists did not
appear.

## Not run

- `make ci` as a whole, `make full`, and a clean-clone CI time. `ci-mutants`,
  packing and place and route of the whole design were not run.
- `r2_blanking`, `loader_boot` outside `tb-ci`, the netlist smoke run, line
  coverage and both full-length cases.
- Only seed 1 of the three out-of-context runs was made.
- A restart with the sensors streaming, and a `RESET.PIPELINE` of a live camera
  with its `TX_UNDERRUN` read afterwards. The unit test cuts rows with a core
  reset in three places, and `reset_pipeline` ends with the flag cleared by the
  harness, so the flag after a pipeline reset alone is not read at the top level.
- The margin between `read_flush` and the first missing word of a cut row is
  argued from the RTL above and has no assertion.
- `frame_grow` changes `V_TOTAL` with the same `V_ACTIVE` and `H_TOTAL`. A change
  that also grows `V_ACTIVE` is seen only in `r10_corrupt`, where every camera is
  gray, and a smaller `V_TOTAL` only in the unit test.
