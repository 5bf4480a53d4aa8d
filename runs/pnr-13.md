# Whole-design place and route 13: the four mends of release 2.1

| Item | Value |
|---|---|
| Netlist | RTL of commit 29cf619, unchanged at 62fa27a (42,583 LUTs, 55,479 flip-flops, 174 block RAMs, 128 multipliers) |
| Flow | a new run of the whole flow: `make place-and-route` (the stage of `make full`), nextpnr-ecp5 0.11.1 `--placer static --seed 1..4`, `flow/floorplan.py` before placement and before routing |
| Attempts | layouts of a50b7f1, 5ce15f9 and bb2f5a2 (below), 29cf619 (the result) |
| Result | the release 2.1 run, `make full` in a fresh clone of 62fa27a (`runs/release-3.md`) |

The four mends of release 2.1 change the link monitor, the receiver, the
LED-flicker tile walk and the camera channel's underrun toggle (specification,
*Sensor link*, *Cable loss and relock* and *Tile map*). They were laid out by a
new run of the whole flow, not by an ECO, so no ECO script or patch belongs to
this layout.

## Attempts

The logs of the first, second and fourth layouts were on a machine that has
since been replaced. The figures below are those that the commit messages hold,
and each decided the next change.

| Layout | RTL | Figure | Change that followed |
|---|---|---|---|
| 1 | a50b7f1 | longest receive path 157.04 MHz (6.37 ns) on seed 3 camera 3, through the FIFO pop decode in front of the receiver's row boundary | 5ce15f9: take the boundary from the heads' SOR and EOR flags |
| 2 | 5ce15f9 | `clk_core` 105.81 MHz on seed 1: the tile walk's registered threshold select hung a 4.26 ns block RAM output and a 3.64 ns route on one cycle | 29cf619: select the threshold from the captured history bit |
| 3 | 29cf619 | every clock with no hold violation on seeds 1 to 4; camera 2's receive clock on seed 3 at 150.81 MHz, 0.5% over its constraint | bb2f5a2: register the counted row error |
| 4 | bb2f5a2 | nextpnr 0.11's strict legaliser ran for over 11 minutes on seed 4 (65,424 cells) without ending; seeds 1 to 3 placed with estimates of 118 to 126 MHz core and 169 MHz receive | 62fa27a: take bb2f5a2 back and keep layout 3 |

## Result at 62fa27a

Every clock with no hold violation on seeds 1 to 4:

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100.01 | 124.84 | 121.74 | 112.25 | 111.33 |
| `clk_ctrl` | 50.00 | 71.60 | 68.56 | 69.09 | 65.19 |
| receive SCLK, worst camera | 150.01 | 174.40 | 156.47 | **150.81** (camera 2) | 178.35 |
| transmit SCLK, worst camera | 150.01 | 178.95 | 185.87 | 168.61 | 187.30 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

| Figure | Run 12 (f93971f) | Run 13 (62fa27a) |
|---|---|---|
| `clk_core`, seeds 1 to 4 (MHz) | 121.20, 116.73, 122.67, 110.58 | 124.84, 121.74, 112.25, 111.33 |
| `clk_core` margin, worst seed | 10.6% | 11.3% |
| receive SCLK, worst seed (MHz) | 178.54 | 150.81 |
| transmit SCLK, worst seed (MHz) | 149.66 (miss) | 168.61 |
| `spi_sclk`, `spi_cs_n`, `spi_mosi` pad to flip-flop, worst seed (ns) | 1.404, 1.300, 1.316 | 1.518, 1.370, 1.540 |

Seed 2's transmit miss of run 12 is gone: its worst transmit clock is now
185.87 MHz. The transmitter's RTL did not change, so this is placement.

Camera 2's receive path on seed 3 starts at the new row-count flip-flop, which
placement put 37 columns and 35 rows from the receiver's sequencer:

```
Info:   clk-to-q  0.40  0.40 Source gen_camera[2].channel.receiver.row_counted_TRELLIS_FF_Q.Q
Info:    routing  3.42  3.82 Net gen_camera[2].channel.receiver.row_counted (82,8) -> (119,43)
Info:      setup  0.00  6.63 Source gen_camera[2].channel.receiver.state_TRELLIS_FF_Q_1.CE
Info: 1.48 ns logic, 5.16 ns routing
```

The receiver's cells are held in their camera's region (`doc/floorplan.rst`),
which for camera 2 spans X63 to X125 and Y0 to Y48, so the hold does not keep
the flip-flop near the sequencer.
Out of context the receiver keeps 7.2% above its aim of 200.02 MHz
(`runs/ooc-rx-4.md`). Registering the count moved the path into the sequencer
but stalled the legaliser (layout 4).

The worst core paths lie in the aligner within one camera, as in run 12: on
seeds 3 and 4 from `read_index` into `row_gray` of cameras 2 and 1 (2.19 ns
logic and 6.71 ns routing, 2.02 ns and 6.97 ns).

## Reports

| Seed | STOP release, cameras 0 to 3 (ns) | Skew | Crossings | Pin timing | Placement | Held cells returned |
|---|---|---|---|---|---|---|
| 1 | 1.983, 2.163, 1.819, 1.747 | 0 missed | 2,772 paths, 0 over | 0 over | PASS | 51 |
| 2 | 2.162, 1.806, 1.958, 1.970 | 0 missed | 2,772 paths, 0 over | 0 over | PASS | 87 |
| 3 | 1.921, 1.778, 2.134, 2.196 | 0 missed | 2,772 paths, 0 over | 0 over | PASS | 99 |
| 4 | 1.799, 1.806, 2.128, 2.112 | 0 missed | 2,772 paths, 0 over | 0 over | PASS | 133 |

Every ECLK arrives 0.450 ns before its SCLK at each IDDRX2F and 0.100 ns before
it at each ODDRX2F, against ±0.833 ns. No STOP flip-flop had to displace another
cell on any seed.

```
io_check_report: 0 missed
cdc_report: 2772 crossing paths, 0 over their bound, 0 unmatched, 27 output pin paths, 0 open, done in 20 s
io_timing: 16 output link pins, 12 input link pins, 29 control outputs and 15 input loads in 4 s, 0 over an allowance
placement_report: PASS
place-and-route: synth 0, seeds 0, reports 0, bad inputs 0, bitstream 0 (0 passed)
```

The reports' bad inputs failed as they must on seed 1, and `make bitstream`
packs seed 1 (`ecppack --compress`, 1,554,543 bytes).

![Seed 3 placement with the camera and STOP regions](pnr-13.png)

Seed 3, drawn with `python3 scripts/io_placement_png.py build/top/seed3/routed.json
runs/pnr-13.png flow/floorplan.py`. The row-count flip-flop of the path above
sits at X82/Y8 in camera 2's region, top right.

## Not run

No seed beyond 4, and no simulation on the routed results. The receive margin
of 0.5% on seed 3 was left: holding the receiver's row count beside its
sequencer, or registering it, are the likely fixes, and the second stalled
nextpnr 0.11's legaliser (README known issues).
