# panay-isp

FPGA image of a four-camera RCCB HDR processor on a Lattice LFE5U-85F-8BG756.
Each of four pipelines receives a split-pixel RCCB sensor over three LVDS lanes,
merges the large- and small-photodiode exposures into a 24-bit linear plane,
reconstructs RGB, applies a colour matrix and a loaded tone curve, and sends 8-bit
YUV 4:2:2 over three LVDS lanes, at 1080p30 with a 100 MHz core.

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
at the wrong time, and three calibration-loader cases), synthesizes the whole
design and packs it for the device. The stages run side by side within `CI_JOBS`
jobs (4 unless you set it), each into `build/ci/<stage>.log`.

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
guide, the statistics, control-plane, event and R2 cases with their negatives, the
four-state check and the model's accuracy report. The full-length cases take
about 2 hours 15 minutes side by side, which sets the wall time. `build/` may be a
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

## Status

Each figure names the run record that holds it. Records are in `runs/`.

### Met

| Item | Figure | Record |
|---|---|---|
| Four 1080p30 streams sustained at full length | two cases, 1,920 × 1,080 on all four cameras at the real line time, sensors at ±30 and ±100 ppm, a different moving scene per camera, three frames after every camera is live: 12,960 rows matched per case, no dropped, gray, repeated or late row, rx FIFO peak 4 of 512, tx FIFO at least 786 of 1,024 | `runs/tb-full-3.md` (RTL 1d6d68c), first run in `runs/tb-full-1.md`, `runs/tb-full-2.md` |
| Latency, sensor row to output row | 3.234 to 4.689 lines against 16, over both ends of the ring window | `runs/tb-full-3.md` |
| Skew between the four outputs | 0 ns (one transmit strobe) against one line | `runs/tb-full-3.md` |
| Line coverage of the RTL by the top-level testbench | 92.4% (2,440 of 2,640 lines) against 90%, `smoke`, `dropped_row`, `full_line` | `runs/tb-11.md` (RTL 1d6d68c) |
| Smoke case on the synthesized netlist | 146 passed, 0 failed | `runs/tb-11.md` |
| Bit-exact outputs in the CI cases | `smoke` and `dropped_row` 146 passed, 0 failed, on the merged tree | `runs/tb-10.md` (commit 1d6d68c) |
| Resets of every domain, alone in mid-traffic, with an access in the first cycle after each | `reset_rx` 296, `reset_pipeline` 199, `reset_tx` 198, `reset_control` 449, `reset_device` 408, `first_cycle_rx` 299, `first_cycle_pipeline` 251, `first_cycle_tx` 201 passed, 0 failed | `runs/tb-9.md`, `runs/tb-10.md` |
| Cable loss, relock within two frames, no valid row built from a missing one | `cable_drop` 446, `staggered_reconnect` 930 (one 64-line monitor retry in the state log), `single_drop` 198 passed, 0 failed; LIVE 54 to 98 µs after contact | `runs/tb-8.md` |
| Sensor I2C, calibration loader, R8 and R10 | `i2c_sensors` 999, `loader_boot` 211, `loader_corrupt` 171, `loader_spi_write` 37, `loader_reload` 1,049, `r10_control_reset` 1,049, `r10_corrupt` 246 passed, 0 failed | `runs/tb-6.md` |
| Statistics of every camera against the model after each frame | `tb-stats`: 222 entries per camera over three frames equal the model, entries 74 to 255 zero, 153 passed, 0 failed; a planted wrong value is found | `runs/tb-7.md` (commit 497f046) |
| Timing restart for short cases | CI cases 38 to 137 s instead of 8 to 10 min | `runs/tb-9.md` |
| Merge against the float reference, above 64 plane units | worst pixel 0.0315%, no scene or region over 0.1% | `runs/model-accuracy-2.md` (commit 1253d00) |
| Every clock on the committed seed and on at least one of three others, hold too | seeds 1, 3 and 4: core 107.89 to 110.11 MHz, control 61.78 to 62.89, rx SCLK 156.81 to 172.65, tx SCLK 179.57 to 198.57, no hold violation on any seed; seed 2 misses one receive clock by 0.031 ns | `runs/pnr-8.md` (RTL b148ac7) |
| Global clocks routed | `clk_core` and `clk_ctrl` on globals 15 and 14, every load routed | `runs/pnr-6.md`, `runs/pnr-8.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,652 crossing paths on each of seeds 1 to 4, each within the bound of its row of the specification's crossing table, none unmatched; `H_ACTIVE` open (known issue 7) | `runs/pnr-8.md` |
| ECLK to SCLK skew at every gearbox, transmit STOP window | −0.450 ns at each IDDRX2F and −0.100 ns at each ODDRX2F against ±0.833 ns; STOP release 1.49 to 2.32 ns after its ECLK edge against 0 to 3.33 ns, seeds 1 to 4 | `runs/pnr-8.md` |
| Bitstream | seed 1 packs for the LFE5U-85F CABGA756 | `runs/pnr-8.md` |
| Pins, banks and I/O standards | every port checked against the frozen plan `doc/pinout.csv` and the device database; a port moved to another pin of its bank fails the check | `make io-pinout io-pinout-moved`, in CI |
| Planted bugs | every active row caught, rows found by their text | `runs/tb-10.md` |
| Units out of context, a third above their clock | merge 165.5, reconstruction 149.2, tone 164.7, aligner 155.2, statistics 163.3, receiver 216.0 (rx), control 78.3 to 82.9 (aim 67) MHz | `runs/ooc-*.md` |

### Open

| Item | State | Record |
|---|---|---|
| Seed 2 of the committed netlist | camera 1's receive clock at 149.32 MHz, 0.031 ns short | `runs/pnr-8.md` |
| Full-length cases on the final RTL | run on RTL 1d6d68c; the aligner change after it is checked cycle for cycle in the unit testbench and the short cases only | `runs/tb-full-3.md` |

### Resources per unit

`scripts/unit_resources.py` on the netlist of `runs/pnr-8.md` (RTL b148ac7), which
`make synth` writes to `build/top/unit_resources.md`. LUTs count a LUT4 as one, a
carry cell as two and a 16 × 4 distributed RAM as six; the estimates are the
requirements'.

| Unit | Instances | LUTs each | Estimate | RAMs each | Estimate | Multipliers each | Estimate | FFs each |
|---|---|---|---|---|---|---|---|---|
| LVDS receiver, lane align, sync decode | 4 | 1,416 | 1,200 | 1 | 1 | 0 | 0 | 932 |
| Exposure alignment, black level, defects | 4 | 1,331 | 2,500 | 9 | 6 | 0 | 2 | 1,480 |
| HDR merge with motion weight and divide | 4 | 1,166 | 4,000 | 11 | 10 | 9 | 8 | 1,798 |
| RCCB reconstruction and color matrix | 4 | 3,159 | 3,500 | 15 | 12 | 18 | 14 | 4,553 |
| Tone curve, YUV, statistics | 4 | 1,786 | 1,200 | 5 | 6 | 5 | 4 | 1,839 |
| LVDS transmitter, video timing | 4 | 574 | 500 | 1 | 1 | 0 | 0 | 513 |
| Register bank, SPI host port, I2C, QSPI loader | 1 | 2,611 | 2,500 | 2 | 2 | 0 | 0 | 7,804 |
| Camera channel glue (settings copies, live flags) | 4 | 314 | - | 0 | - | 0 | - | 526 |
| Clocks and reset synchronizers | 1 | 6 | - | 0 | - | 0 | - | 27 |
| Whole design | | 41,604 | 54,100 | 170 | 146 | 128 | 112 | 54,397 |

## Known issues

Each entry stays until a run shows it resolved.

1. Seed 2 misses camera 1's receive clock by 0.031 ns on the DELAYF training
   counter's compare (`runs/pnr-8.md`); seeds 1, 3 and 4 meet every clock. The
   core clock keeps 7.9 to 10.1% and the receive clocks 4.5 to 8.4% on the seeds
   that meet, less than the third that the units keep out of context.
2. Only the receiver's logic can be held in the camera regions beside the block
   RAMs and multipliers: with the aligner, transmitter and link monitor as well,
   nextpnr 0.11's strict legaliser loops on every seed tried (`runs/pnr-6.md`).
   The transmit STOP flip-flops are held in regions of ten columns, because
   regions of two stalled it too.
3. The full-length runs are of RTL 1d6d68c (`runs/tb-full-3.md`). The aligner
   change of 55f5eb2 came after them; it is checked cycle for cycle against the
   old logic in the unit testbench, and the short cases gave the same results.
4. The IDDRX2F and ODDRX2F bit order (Q0 and D0 taken as the earliest bit) is not
   confirmed by Lattice documentation found here, and the simulation models share
   the assumption, so only a board loopback can confirm it (`doc/clocks.rst`).
5. The ECLK to SCLK skew at the gearboxes and the ECLKSYNCB STOP timing come from
   nextpnr's delay model (50 ps per clock pip, no delay through DCCA, ECLKSYNCB or
   CLKDIVF) and a behavioural model, not from silicon. The three PLLs other than
   the upper-left one take their reference over general routing, because nextpnr
   0.11 leaves a DCCA-driven PLL input unrouted; the added jitter is not
   estimated.
6. nextpnr 0.11 skips every global clock beyond the eighth with a block RAM load,
   without an error. `flow/route_clocks.py` routes the skipped clocks after routing;
   the bitstreams of runs 1 to 5 had no core or control clock.
7. The `H_ACTIVE` crossing to each transmitter has no proof or assertion that it
   is stable when read; it is bounded by the least `TX_CYCLE` (3,000 ns) in the
   crossing table.
8. Units over the requirements' estimates (the table above): the receiver 1,416
   LUTs against 1,200, tone with statistics 1,786 against 1,200 (the statistics
   alone take 849 logic cells, `runs/ooc-stats-1.md`), the control block 2,611
   against 2,500 after its counters moved into block RAM (`runs/ooc-ctrl-4.md`),
   the transmitter 574 against 500, the aligner's 9 and the reconstruction's 15
   block RAMs against 6 and 12, and multipliers 128 against 112 in all. The
   whole design uses 41,604 LUTs against the estimate of 54,100 and 170 block
   RAMs against 146, of the device's 208.
9. `lvds_tx` misses its out-of-context target of 200 MHz at 194.10 MHz, because
   Yosys maps the FIFO's block RAM without its output register
   (`runs/ooc-tx-1.md`). The whole design meets 150 MHz on every transmit clock.
10. DELAYF training takes up to 0.3 ms while full-size rows arrive, because taps
   are scored only in the idle gaps. The relock budget in the specification
   allows for it.
11. A timing restart resets every pipeline and can set `TX_UNDERRUN` on every
   camera at the first restart (`runs/tb-9.md`). A normal apply that makes
   `V_TOTAL` larger mid-frame lets the frame run on, with no output row for at
   least 0.7 ms (seen in `r10_corrupt`, not analysed); change the geometry with
   `COMMAND.RESTART_TIMING`.
12. The I2C masters run at 323 to 357 kHz, below the 400 kHz of fast mode, to keep
   every fast-mode setup and hold time with margin; the unit testbench checks a
   data hold of 0 ns and only the top-level case checks 300 ns.
13. The flash read assumes a quad-enable bit already set and no continuous-read
   mode, and its timing budget rests on assumed buffer and board figures
   (`doc/interface.rst`).
14. The LED-flicker mode of the merge weights, due after the first release, is
   not started.
