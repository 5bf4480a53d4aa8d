# panay-isp

FPGA image of a four-camera RCCB HDR processor on a Lattice LFE5U-85F-8BG756.
Each of four pipelines receives a split-pixel RCCB sensor over three LVDS lanes,
merges the large- and small-photodiode exposures into a 24-bit linear plane,
reconstructs RGB, applies a colour matrix and a loaded tone curve, and sends 8-bit
YUV 4:2:2 over three LVDS lanes, at 1080p30 with a 100 MHz core. In the
LED-flicker mode (release 2.0) the merge finds 64 × 64 tiles where the two
exposures disagree periodically, as a PWM-driven LED makes them, and takes the
small-photodiode exposure alone there.

| Document | Contents |
|---|---|
| `doc/specification.rst` | Units, link formats, clocks and crossings, frame timing, arithmetic, resets |
| `doc/interface.rst` | Bring-up, SPI protocol, register map, tables, I2C, calibration image, pin timing budgets |
| `doc/registers.rst` | Generated register tables |
| `doc/pinout.rst` | Pin and bank plan |
| `doc/clocks.rst` | Clock and reset plan, gearbox bit order parameters |
| `doc/floorplan.rst` | Camera and STOP regions, hard-block sites, measured placement |
| `doc/design_review.rst` | Review findings and what covers each one |
| `doc/model.rst` | Bit-exact model, scenes and accuracy report |
| `doc/verification.rst` | Test plan |
| `runs/` | Records of the runs that decided something |

## Build and test

You need Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus 13 and
Python 3.11 with numpy, pytest and Pillow. `.ci/run` installs what is missing and
runs the test command:

```
make ci
```

It lints the RTL, checks the documents, the register map, the tables and the
frozen pin plan, runs the model tests, every unit testbench with its planted
faults, the four-state reset check, the planted bugs, the top-level testbench on
the CI cases (smoke, dropped row, a reset of every domain with an access in the
first cycle after it, the timing restart's status, the gearbox bit order flipped
in the design and the primitives, copies that change `H_ACTIVE` or write a table
at the wrong time, the `H_ACTIVE` check at the least `TX_CYCLE` with a window
3.33 ns too wide, tx FIFO copies whose flush lags by 3 and 4 cycles, three
calibration-loader cases, the LED-flicker mode across a pipeline reset and
a cable drop with active tiles, row losses at `WATCHDOG` 2 and 1, the data pairs
dropped with the clock pair kept, and a row with a bad start code in both
gearbox orders), checks that the merge unit keeps its growth
limit, synthesizes the whole
design and packs it for the device. The stages run side by side within `CI_JOBS`
jobs (4 unless you set it), each into `build/ci/<stage>.log`. From a clean
clone with an empty HOME, `.ci/run` took 1,032 s (17 min 12 s) at commit
cf48769 with all 8 stages passed, while two simulations of the release 2.1 run
shared the machine (`runs/release-3.md`). The top-level stage `tb-ci` sets that
time (1,031 s), and `test` follows at 729 s. At fc37ff7, on the machine of
release 2.0, it took 1,290 s alone.

Full-size results are one target, outside CI:

```
make full
```

It builds the simulators that several stages share and the netlist, then runs
every stage side by side within `FULL_JOBS` jobs (12 unless you set it), each
into `build/full/<stage>.log`, and writes each stage's result and wall time to
`build/full/summary.md`. The stages are both full-length 1080p cases, place and
route of the whole design on seeds 1 to 4 with the skew, crossing, pin timing and
placement reports of each seed, the reports' bad inputs and the bitstream, the
netlist smoke case, line coverage, the bring-up case written from the interface
guide and its copy at the least `TX_CYCLE` of 302, the statistics, control-plane,
event and R2 cases with their negatives, the four-state check, the model's
accuracy report, the LED-flicker report, the other two LED-flicker cases and the
copy without the relock clear, the merge unit testbench at 1080p with the mode
on, `COUNT` 1 written to an active and an idle tile, `TX_UNDERRUN` over a
transmitter reset, every kind of single broken row, the copies with the release
2.0 faults planted back, and the planted bugs that are too slow for CI. The full-length
cases take about 70 minutes side by side, which sets the wall time: the release
2.1 run took 1 h 11 min (`runs/release-3.md`). `build/` may be a
link to a cache folder; stages rerun when the content of their inputs changes.

### Building a calibration image

You describe a calibration in a JSON file and turn it into the flash image with
`python3 -m model.calib calibration.json --out calibration.bin`. The description
lists `registers`, each by `name` (with `camera` for a camera register) or by
`address`, with a `value` or with `fields` over the reset value, and `tables`,
each with its `camera`, table `name`, `first` entry and `entries`, or `"default"`
for the built-in table. The command writes the image of `doc/interface.rst`
(magic, version, record length, records and CRC-32) for flash offset 0x400000,
as raw bytes for a `.bin` name and hex words for any other. It refuses any
record that would make the image invalid. `--check FILE` compares an image with
a fresh generation, and `--flip WORD:BIT` writes a copy with one bit flipped.
`tests/cases/calibration/image_a.json` is a complete example.

## Releases

A release is named by its commit, because the repository carries no tags.

| Release | Commit | Release run | Contents |
|---|---|---|---|
| 2.1 | 62fa27a | `runs/release-3.md`, `make full` in a fresh clone of 62fa27a with `build/` empty | four faults of release 2.0 mended: the row watchdog above 1, one bad row taking a camera out of `LIVE`, `FLICKER_CTRL.COUNT` 1, `TX_UNDERRUN` after a transmitter reset; a new layout (`runs/pnr-13.md`) |
| 2.0 | 3bf9a35 | `runs/release-2.md`, `make full` in a fresh clone of 3bf9a35 with `build/` empty | the LED-flicker mode, relock at any vertical blanking, the core margin and placement fixes, the geometry rules |
| 1.0 | 5919701 | `runs/release-1.md`, `make full` in a fresh clone of dae29a3 | the four-camera pipeline |

The commits after 62fa27a change only documents and run records. The hand-off
set is `doc/pinout.rst` with `doc/pinout.csv`, `doc/clocks.rst`,
`doc/floorplan.rst` and `doc/interface.rst` with its bring-up section. Each of
their routed figures, like those of the specification's budgets, names its run:
the pin path tables are the release 1.0 run's, and every pin path of every seed
of the release 2.1 run is within its allowance. The pinout is the frozen plan of
release 1.0. Release 2.1 was laid out by a new run of the whole flow, so no ECO
script or patch belongs to it.

## Status

Each figure names the run record that holds it. Records are in `runs/`. Figures
without another record are from the release 2.1 run (`runs/release-3.md`).

### Met

| Item | Figure | Record |
|---|---|---|
| Four 1080p30 streams sustained at full length | two cases, 1,920 × 1,080 on all four cameras at the real line time, sensors at ±30 and ±100 ppm, a different scene per camera, the LED-flicker mode on in cameras 1 and 3, three frames after every camera is live: 12,960 rows matched per case (13,059 checks passed, 0 failed), no dropped, gray, repeated or late row, `TX_UNDERRUN` 0, rx FIFO peak 4 of 512, tx FIFO at least 786 of 1,024, as derived in the specification's *FIFO levels* | `runs/release-3.md` |
| Latency, sensor row to output row | 3.234 to 4.689 lines against 16, over both ends of the ring window | `runs/release-3.md` |
| Skew between the four outputs | 0 lines (one transmit strobe) against one line | `runs/release-3.md` |
| Every clock with hold on seeds 1 to 4 | core 111.33 to 124.84 MHz, control 65.19 to 71.60, receive SCLK 150.81 to 202.68, transmit SCLK 168.61 to 197.01, no hold violation; the committed seed is 1; the receive margin of seed 3 is in the Open table | `runs/pnr-13.md`, `runs/release-3.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,772 crossing paths on each seed, each within the bound of its row of the specification's crossing table, none unmatched, every static crossing with its testbench check | `runs/release-3.md`, `runs/tb-14.md`, `runs/tb-17.md` |
| ECLK to SCLK skew at every gearbox, transmit STOP window | −0.450 ns at each IDDRX2F and −0.100 ns at each ODDRX2F against ±0.833 ns; STOP release 1.747 to 2.196 ns against 0 to 3.333 ns, seeds 1 to 4 | `runs/pnr-13.md` |
| Timing budget for every external interface | sensor and output LVDS links, frame sync and sensor reset, SPI, I2C and QSPI, assumed figures marked, every pin path of every seed within its allowance (SPI inputs 0.835 to 1.540 ns against 3.0) | `doc/specification.rst`, `doc/interface.rst`, `runs/pnr-13.md` |
| Placement report on every seed | seeds 1 to 4 pass, every held cell and STOP flip-flop in its region after the pre-route pass (51 to 133 returned) | `runs/pnr-13.md` |
| Bitstream | seed 1 packs for the LFE5U-85F CABGA756, 1,554,543 bytes, with the global clock routes | `runs/pnr-13.md` |
| Line coverage of the RTL by the top-level testbench | 93.0% (2,626 of 2,825 lines) against 90%, the LED-flicker tile map 114 of 114; `smoke`, `dropped_row`, `full_line`, `flicker_reset` | `runs/release-3.md` |
| Smoke case on the synthesized netlist | 146 passed, 0 failed | `runs/release-3.md` |
| No unknown control output after reset (Icarus, four-state) | `absent` and `idle` 36 passed, 0 failed; a broken copy caught | `runs/release-3.md`, `runs/fourstate-2.md` |
| Resets of every domain, alone in mid-traffic, with an access in the first cycle after each | `reset_rx` 308, `reset_pipeline` 211, `reset_tx` 210, `reset_control` 417, `reset_device` 420, `first_cycle_rx` 311, `first_cycle_pipeline` 263, `first_cycle_tx` 213 passed, 0 failed | `runs/release-3.md` |
| Cable loss, relock within two frames, no valid row built from a missing one | `cable_drop` 458, `staggered_reconnect` 942, `single_drop` 210 passed, 0 failed, at the specification's 1080p blanking | `runs/release-3.md`, `runs/tb-18.md` |
| Row loss at every `WATCHDOG` | `row_loss` (`WATCHDOG` 2) 276, `row_loss_single` (1) 276, `data_drop` (data pairs open, clock kept) 278 passed, 0 failed: `LOST` at the `WATCHDOG`-th missing row, gray rows with camera valid clear, relock; the release 2.0 count caught by `tb-link-broken` | `runs/tb-23.md`, `runs/release-3.md` |
| One bad row costs that row alone | start code 0x801 on one lane in both gearbox orders 217 and 213, six kinds of broken row (`bad_rows`) 732 passed, 0 failed: the row gray, `DROPPED_ROWS` + 1, the camera live; the receiver holds its lock through nine single bad rows and realigns after a bad pair (`unit-rx` 68 passed); the release 2.0 event count caught at both levels | `runs/tb-23.md`, `runs/tb-25.md`, `runs/release-3.md` |
| Relock within two frames at any vertical blanking | the retry is taken in the active window only: `tb-bringup-long-blanking` 398 passed, 0 failed (888 lines of blanking), `relock_long_frame` 165 passed, 0 failed (2,041 lines, one training); bound with every pair at once 61.0 ms against 121.2 ms at `V_TOTAL` 2,047; the old rule caught by `tb-relock-long-frame-broken` and `unit-link-broken` | `runs/release-3.md`, `runs/tb-18.md` |
| Bring-up from the interface guide | calibration load, sensor set-up over I2C, geometry, live video, statistics on every frame-done interrupt, a cable drop and its relock: 17,358 passed, 0 failed, and the same at the least `TX_CYCLE` of 302 | `runs/release-3.md`, `runs/tb-19.md` |
| Timing at another geometry from the guide alone | `tb-geometry` 313 passed, 0 failed; its negative and the moved frame-sync pulse fail as they must | `runs/release-3.md`, `runs/tb-20.md` |
| Status flags | a timing restart and a `RESET.TX` of every camera leave `TX_UNDERRUN` 0 after odd and even counts of underrun rows (`tx_underrun_reset` 51 passed, 0 failed), a planted underrun sets it on its camera alone; a larger `V_TOTAL` at an apply keeps every frame whole (`frame_grow` 268 passed); the release 2.0 toggle reset caught by `tb-mode-broken` | `runs/tb-12.md`, `runs/tb-24.md`, `runs/release-3.md` |
| Sensor I2C, calibration loader, R8 and R10 | `i2c_sensors` 1,011, `loader_boot` 223, `loader_corrupt` 183, `loader_spi_write` 49, `loader_reload` 1,061, `r10_control_reset` 1,061, `r10_corrupt` 258 passed, 0 failed | `runs/release-3.md` |
| Statistics of every camera against the model after each frame | 165 passed, 0 failed; a planted wrong value is found | `runs/release-3.md` |
| Merge against the float reference, above 64 plane units, release 1.0 exposures | worst pixel 0.0315%, no scene or region over 0.1% | `runs/release-3.md`, `runs/model-accuracy-2.md` |
| LED-flicker mode: merge growth | 1,274 to 1,278 LUTs, 1,902 flip-flops, 12 block RAMs and 9 multipliers per instance against 1,281, 1,977, 12 and 9; `make synth` fails above them (`synth-limit-bad`) | *Resources per unit*, `runs/release-3.md` |
| LED-flicker mode: activation, output, false tiles, mode off | every LED within reach active by frame 8 but one (Open); from activation every judged LED within 0.6% of the frame's float *PS* with the 20 ms SPD and 1.2% with 11.1 ms; at most 3.3% frame-to-frame with the 20 ms SPD against 44% or more with the mode off; no false tile on any scene; mode off equal to release 1.0 in plane and select on every frame of every scene | `runs/flicker-2.md`, `runs/release-3.md` |
| LED-flicker mode at the top level | mode on in two cameras and off in two, enabled in mid-stream, a pipeline reset and a cable drop with active tiles: every output word and `ACTIVE_TILES` read against the model (7,985, 4,292, 4,027 and 4,823 passed, 0 failed), `COUNT` 1 written to an active and an idle tile (4,291 passed, 0 failed, the release 2.0 walk caught by `tb-mode-broken` and `unit-flicker-count-one-broken`); the copy without the relock clear fails | `runs/tb-22.md`, `runs/tb-24.md`, `runs/release-3.md` |
| LED-flicker merge unit testbench at 1,920 × 1,080 | 12 frames of `led_100`, 30 × 17 tiles, the last row partial: 24,941,580 passed, 0 failed | `runs/tb-21.md`, `runs/release-3.md` |
| Gearbox bit order | one parameter per direction; the smoke case passes with the order flipped in the design and the primitives, and fails with it flipped in the primitives alone | `runs/tb-13.md`, `runs/release-3.md` |
| Pins, banks and I/O standards | every port checked against the frozen plan `doc/pinout.csv` and the device database, each clock input constrained at its fastest (sensors 300.03 MHz, oscillator 25.00075 MHz) | `make io-pinout io-pinout-moved`, in CI |
| Planted bugs | 13 of 13 active rows caught in CI, four of them in the LED-flicker tile map and two in the merge; M10 and M12 in the camera channel's LED-flicker clear and tile count caught by `make full-mutants`; each release 2.0 fault planted back caught by its case | `make ci-mutants`, `runs/mutants-1.md`, `runs/release-3.md` |
| Units out of context, a third above their clock | merge 166.3 (with the LED-flicker mode), reconstruction 149.2, tone 164.7, aligner 145.8, statistics 163.3, receiver 214.4 (rx, worst of three seeds), control 78.3 to 82.9 (aim 67) MHz | `runs/ooc-*.md`, `runs/ooc-flicker-3.md`, `runs/ooc-rx-4.md`, `runs/ooc-align-3.md` |
| CI from a clean clone within its 20-minute aim | 8 of 8 stages passed in 1,032 s at cf48769, `tb-ci` 1,031 s at four jobs, on a machine shared with two full-length simulations | `runs/release-3.md` |

### Open

| Item | State | Record |
|---|---|---|
| Receive clock margin on seed 3 | camera 2's receive clock 150.81 MHz against 150.01 (+0.5%), from the receiver's row-count flip-flop placed 37 columns from its sequencer; every clock of every seed met with no hold violation (known issue 19) | `runs/pnr-13.md` |
| LED-flicker report | exits 1 with 14 misses: the 2,000 Hz LED at 50% active from frame 9, one late, at both SPD exposures, and merge-accuracy misses below 500 plane units on 6 scene runs (known issue 15) | `runs/flicker-2.md`, `runs/release-3.md` |
| Relock after a training retry with few active rows | within two frames at 1080p for any `V_TOTAL` (91.5 ms against 121.2 ms at 2,047 lines), longer with fewer than 76 active rows (2.06 frames at 12 active rows in 900 lines in `unit-link`) | `runs/tb-18.md` |
| Core clock margin | 11.3% on seed 4 (12.2 to 24.8% on the others), against the third that the units keep out of context; release 2.0 kept 10.6% (known issue 2) | `runs/pnr-13.md` |
| Merge size margin | 1,274 to 1,278 LUTs per instance in the whole design against 1,281; out of context 1,369 against the 1,367 that `make ooc-merge` derives, so that target fails (known issue 20) | `runs/ooc-flicker-3.md`, `runs/release-3.md` |
| Receiver row length rule | `unit-rx-length` (62 passed, 2 failed) holds the earlier wording, under which a lane a word short or long counts toward `ERROR_LIMIT`; kept out of `make test` as a listed miss (known issue 21) | `runs/tb-25.md` |

### Resources per unit

`scripts/unit_resources.py` on the release 2.1 netlist (RTL of commit 29cf619,
unchanged at 62fa27a), which `make synth` writes to `build/top/unit_resources.md`.
LUTs count a LUT4 as one, a carry cell as two and a 16 × 4 distributed RAM as
six; the estimates are the requirements'. The merge row gives the mean of its
four instances (1,274 to 1,278).

| Unit | Instances | LUTs each | Estimate | RAMs each | Estimate | Multipliers each | Estimate | FFs each |
|---|---|---|---|---|---|---|---|---|
| LVDS receiver, lane align, sync decode | 4 | 1,418 | 1,200 | 1 | 1 | 0 | 0 | 938 |
| Exposure alignment, black level, defects | 4 | 1,380 | 2,500 | 9 | 6 | 0 | 2 | 1,482 |
| HDR merge with motion weight, divide and LED-flicker tiles | 4 | 1,277 | 4,000 | 12 | 10 | 9 | 8 | 1,902 |
| RCCB reconstruction and color matrix | 4 | 3,129 | 3,500 | 15 | 12 | 18 | 14 | 4,553 |
| Tone curve, YUV, statistics | 4 | 1,826 | 1,200 | 5 | 6 | 5 | 4 | 1,839 |
| LVDS transmitter, video timing | 4 | 600 | 500 | 1 | 1 | 0 | 0 | 520 |
| Register bank, SPI host port, I2C, QSPI loader | 1 | 2,684 | 2,500 | 2 | 2 | 0 | 0 | 8,074 |
| Camera channel glue (settings copies, live flags, active-tile count) | 4 | 343 | - | 0 | - | 0 | - | 609 |
| Clocks and reset synchronizers | 1 | 6 | - | 0 | - | 0 | - | 34 |
| Whole design | | 42,583 | 54,100 | 174 | 146 | 128 | 112 | 55,479 |

The LED-flicker mode's growth, against the netlist of place and route 10
(commit 5cf3a95, the release 1.0 RTL with the closure changes), per instance
(`runs/pnr-11.md`, `runs/release-3.md`):

| Unit | Release 1.0 | Release 2.0 | Release 2.1 | Growth in 2.1 | Limit |
|---|---|---|---|---|---|
| HDR merge, LUTs | 1,165 (release 1.0 run), 1,164 (run 10) | 1,277 | 1,274 to 1,278 | +110 to +114, up to 9.8% | 1,281 |
| HDR merge, flip-flops | 1,798 | 1,902 | 1,902 | +104, 5.8% | 1,977 |
| HDR merge, block RAMs and multipliers | 11 and 9 | 12 and 9 | 12 and 9 | +1 and 0 | 12 and 9 |
| Camera channel glue, outside the merge | 326 LUTs, 557 FFs | 343 LUTs, 601 FFs | 343 LUTs, 609 FFs | +17 LUTs, +52 FFs | |
| Control block, outside the merge | 2,602 LUTs, 7,804 FFs | 2,651 LUTs, 8,074 FFs | 2,684 LUTs, 8,074 FFs | +82 LUTs, +270 FFs | |

## Known issues

Each entry stays until a run shows it resolved.

1. A relock that needs a training retry (a clock pair connected before a data
   pair, or a contact bounce) can take longer than two frames when fewer than 76
   rows are active at the 1080p line time (75.7 + 240 / `H_TOTAL` rows at any
   line, rule G7 of the specification's *Timing registers at other geometries*):
   the retry lasts 64 lines, and one that expires in the vertical blanking also
   waits for the next active row. `unit-link` shows 2.06 frames with 12 active
   rows in 900 lines, and 5.28 with 12 in 18 as before the change. Every other
   relock is within two frames at any geometry that keeps rule G6, whatever the
   blanking (specification's *Relock budget*, `runs/tb-18.md`). No top-level
   case runs a retry in a long blanking.
2. The core clock keeps 11.3 to 24.8% (111.33 to 124.84 MHz on seeds 1 to 4,
   `runs/pnr-13.md`), less than the third that the units keep out of context.
   Release 1.0 kept 4.9 to 9.0%, because the four cameras' copies of `V_ACTIVE`
   and `H_ACTIVE` were merged into one register each and the multipliers' registers
   sat a DSP row away from them. Both are fixed (`keep` on the copies' always
   block, and DSP row bands in `doc/floorplan.rst`). The paths nearest the limit
   are now the aligner's own row decision within one camera (`read_index` into
   `row_gray`, 11 and 10 LUT levels on seeds 3 and 4), which only a change to the aligner would
   shorten. The LED-flicker merge is not among them (at least 1.9 ns of slack at
   9.5 ns on every seed of `runs/pnr-11.md`).
3. nextpnr 0.11's annealing refinement swaps cells without testing the region of
   the cell it pushes out, so held cells can end outside their region without a
   warning (51 to 133 per seed in `runs/pnr-13.md`). `flow/floorplan.py` runs again before routing and
   returns each one to the nearest free legal site in its region, and where the
   camera logic fills a STOP region it displaces a free flip-flop there into the
   nearest empty slice. A flip-flop that nextpnr packed with its LUT is never
   moved, because its data input is wired to that LUT alone (`runs/pnr-12.md`);
   a held cell left without a site fails the placement report. The report passes
   on seeds 1 to 4 (`runs/pnr-13.md`). Of the free logic only the receiver, the multipliers'
   registers and the SPI input flip-flops are held: with more units, nextpnr
   0.11's strict legaliser loops (`runs/pnr-6.md`, `doc/floorplan.rst`).
4. The IDDRX2F and ODDRX2F bit order (Q0 and D0 taken as the earliest bit) is not
   confirmed by Lattice documentation found here, and the simulation models share
   the assumption. Each gearbox's order is one parameter, and bring-up needs only
   that change (`doc/clocks.rst`, `runs/tb-13.md`).
5. The ECLK to SCLK skew, the STOP timing and every routed pin figure come from
   nextpnr's delay model (50 ps per clock pip, no delay through DCCA, ECLKSYNCB,
   CLKDIVF, DELAYF or the I/O buffers) and behavioural models, not from silicon.
   Every device figure in the interface budgets is assumed, because no data sheet
   is among the project's documents. The three PLLs other than the upper-left one
   take their reference over general routing, because nextpnr 0.11 leaves a
   DCCA-driven PLL input unrouted; the added jitter is not estimated.
6. nextpnr 0.11 skips every global clock beyond the eighth with a block RAM load,
   without an error. `flow/route_clocks.py` routes the skipped clocks after routing.
7. Units over the requirements' estimates (the table above): the receiver 1,418
   LUTs against 1,200, tone with statistics 1,826 against 1,200, the control
   block 2,684 against 2,500, the transmitter 600 against 500, the aligner's 9,
   the merge's 12 and the reconstruction's 15 block RAMs against 6, 10 and 12, and
   multipliers 128 against 112 in all. The whole design uses 42,583 LUTs against
   the estimate of 54,100 and 174 block RAMs against 146, of the device's 208.
8. `lvds_tx` misses its out-of-context target of 200 MHz at 194.74 MHz, because
   Yosys maps the FIFO's block RAM without its output register (`runs/tb-12.md`,
   `runs/ooc-tx-1.md`). The whole design meets 150 MHz on every transmit clock
   of seeds 1 to 4, at 168.61 MHz or more (`runs/pnr-13.md`).
9. DELAYF training takes up to 0.3 ms while full-size rows arrive, because taps
   are scored only in the idle gaps. The relock budget in the specification
   allows for it.
10. The I2C masters run at 323 to 357 kHz, below the 400 kHz of fast mode, to keep
   every fast-mode setup and hold time with margin.
11. The flash read assumes a quad-enable bit already set and no continuous-read
   mode, and its timing budget rests on assumed buffer and board figures
   (`doc/interface.rst`).
12. The statistics double-buffer, tone address, static crossing and flush margin
   checks do not run in the netlist build, which lacks their probes. The flush
   margin has been measured only in the tx unit test, because no top-level case
   reads the last word written ahead of a reset before the flush discards it
   (`runs/tb-19.md`).
13. The rules for `FSYNC_LINE`, `FSYNC_CYCLE`, `FSYNC_WIDTH` and `TX_CYCLE` at
   any geometry are derived in the specification (*Timing registers at other
   geometries*) and given with two worked examples in the interface guide
   (*Timing for another geometry*). Short cases of 6 rows at the examples' line
   of 4,000 cycles and at the least line of 1,278 pixels pass, and cases on
   both sides of each end of the ring window bound it (`runs/geometry-1.md`),
   but neither example has run at its full height, and
   the claim that the DELAYF training takes at most 10.1 lines wherever the idle
   gap after the SPD row is at least 364 core cycles is argued from the RTL alone.
   Past the test rule `H_TOTAL` ≥ `TX_CYCLE` + *R* + 16 every row is still sent,
   but the testbench's tx FIFO level probe then mixes two rows, so the guide
   keeps the rule.
14. The statistics case (21 min), the bring-up case (22 min) and its copy at the
   least `TX_CYCLE` (22 min) are too slow for CI and run in `make full` only
   (`runs/release-3.md`), and so are `tb-bad_rows`, `tb-flicker_count_one`,
   `tb-tx-underrun-reset` and the copies with the release 2.0 faults planted
   back, 1,014 s of stage time in all (`runs/release-3.md`).
15. The LED-flicker report (`make flicker-report`, `runs/flicker-2.md`) exits 1
   with two kinds of miss. The 2,000 Hz LED at 50% duty of scene `led_2000` is
   active from frame 9, one frame after the bar, because its LPD is dark in
   every row in one frame of five, and the first recurrence needs two of them;
   the specification gives this LED active by frame 8 from 98% of start phases
   and by frame 10 from all. Every merge-accuracy miss of the flicker scenes lies
   between 64 and 500 plane units (12,074 in `object` with the mode off), where
   half a unit of rounding of the 1/16-code plane is more than 0.1% by itself;
   with the 20 ms SPD larger than the LPD the plane's low values come from the
   scaled SPD. The release 1.0 scenes in their own exposures have none.
   Further, the 11.1 ms SPD is not held to the variation bar (the SPD itself
   varies by up to 48% there), the mode's reach excludes PWM locked or nearly
   locked to the frame rate, bands that fill a tile, a 4 × 4 LED at a tile
   corner and moving LEDs (specification, *LED-flicker mode*, *Reach*), and the
   release 1.0 scene `object`, whose disc returns every 4.4 frames, activates
   29 tiles on its path as periodic motion.
16. Some geometries cannot be set. `H_ACTIVE` must be a multiple of 6 up to
   1,920, so a 1,280-pixel row is not possible and the guide's 720-row example
   uses 1,278. `V_TOTAL` holds at most 2,047 lines and `H_TOTAL` at most 4,094
   cycles, so the slowest frame is 83.8 ms (11.9 frames per second), and 60.59 ms
   (16.5 frames per second) at the default line. 15 frames per second at 1,080
   rows therefore need a line of 3,258 cycles or more instead of the 2,252 lines
   that the default line would take. The blanking does not limit the relock
   (known issue 1), so every rate down to 11.9 keeps it within two frames at
   1,080 or 720 rows, but the guide's examples at 15 and 30 frames per second
   have not run at full height (known issue 13).
17. The planted faults M10 and M12 in the camera channel's LED-flicker clear and
   active-tile count are caught only by top-level LED-flicker cases, which take 6
   to 8 minutes for the clean copy and again for each fault, so they run in
   `make full` (`full-mutants`) and not in CI (`tests/mutations.csv`,
   `runs/mutants-1.md`).
18. The two full-length cases turn the LED-flicker mode on in cameras 1 and 3,
   but run three frames after every camera is live, too few for a recurrence,
   so no tile becomes active in a top-level case at 1,920 × 1,080. The
   selection of *PS* alone at full size is shown by the merge unit testbench at
   1080p (`unit-merge-flicker-full`) and at the top level only on 126 × 64
   crops (`runs/tb-22.md`). No top-level case requests a clear inside a frame
   or restarts the timing while the mode is on.
19. Camera 2's receive clock on seed 3 keeps 0.5% (150.81 MHz against 150.01).
   The path starts at the receiver's row-count flip-flop, which placement put 37
   columns and 35 rows from the sequencer that it feeds; the receiver's cells
   are held in the camera's region, which does not keep them together.
   Registering the count (bb2f5a2) stalled nextpnr 0.11's strict legaliser on
   seed 4 for over 11 minutes, and was taken back; a smaller region for the
   receiver was not tried (`runs/pnr-13.md`). Out of context the receiver keeps
   214.36 MHz against 200.02 (`runs/ooc-rx-4.md`).
20. The merge is 1,274 to 1,278 LUTs per instance against its limit of 1,281,
   and unchanged logic has moved by up to 8 LUTs between forms
   (`runs/ooc-flicker-2.md`), so the next change to the merge must count again;
   `make synth` fails above the limit in CI. Out of context it is 1,369 LUTs
   against the 1,367 that `flow/merge.mk` derives from release 1.0, so
   `make ooc-merge` fails (1,377 on the release 2.0 RTL). That target is in
   neither CI nor `make full`, and its timing (166.25 MHz or more against 133)
   was run with the limit raised (`runs/ooc-flicker-3.md`).
21. The specification's *Sensor link* gives a row whose lanes end as a row of
   another length as a good row to the receiver, which has no `H_ACTIVE`, and
   the aligner rejects it. `unit-rx-length` holds the earlier wording, under
   which a lane one word short or long counts toward `ERROR_LIMIT`, and fails
   (62 passed, 2 failed). It stays in the tree as a listed miss, outside
   `make test` (`runs/tb-25.md`). At the top level such a row costs that row
   alone (`tb-bad_rows`).
22. The fault cases of release 2.0 leave gaps (`doc/verification.rst`, *Fault
   cases of release 2.0*). `tx_underrun_reset` runs with the cameras disabled,
   so underruns of live rows and a `RESET.TX` of one camera alone are not run,
   and it needs one round with an odd count of underrun rows, which depends on
   where the SPI frames place the second restart. The receiver's return to word
   alignment after a bad pair is shown by `unit-rx` only, because with the
   monitor kept in `LIVE` it costs no further row at the top level.
   `tb-bad_sor-flipped` runs on a build without the state probe, so the status
   reads stand in for the state log. The read that requires the camera live
   after `WATCHDOG` − 1 missing rows samples about 2.4 µs before the loss
   (`runs/tb-23.md`, `runs/tb-24.md`).
