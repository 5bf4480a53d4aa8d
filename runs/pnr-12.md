# Whole-design place and route 12: SPI pin holds and a full STOP region

| Item | Value |
|---|---|
| Netlist | RTL of commit 41ca325, unchanged since, as in `runs/pnr-11.md` (42,488 LUTs, 55,435 flip-flops) |
| Flow | `make place-and-route` in a fresh clone with an empty `build/`, nextpnr-ecp5 0.11.1 `--placer static --seed 1..4`, `flow/floorplan.py` before placement and before routing |
| Attempts | 97577d8, cf02afb and 1c6cad1 (failed, below), f93971f (the result) |
| Timing analysis | `scripts/path_report.py build/top/seedN --period 8.1` and `--period 8.45` |

Run 11 failed two seed reports. This run holds the first flip-flop of each SPI
input next to its pad, and lets a STOP flip-flop that finds its region full
take the site of a free cell there (`doc/floorplan.rst`).

## Changes

- `PIN_REGIONS` in `flow/floorplan.py` holds the flip-flop that each of
  `spi_sclk`, `spi_cs_n` and `spi_mosi` feeds in a box of 23 × 11 tiles beside
  the pads at X96 to X98 on the bottom edge. Run 11 had placed the `spi_sclk`
  flip-flop 32 columns and 28 rows away (3.152 ns against 3.0).
- When no free legal site is left in a held cell's region, the pre-route pass
  moves a flip-flop that is not held and not packed with the LUT beside it out
  of the region, into the nearest wholly free slice, and puts the held cell in
  its place.

## Failed attempts

| Commit | Seeds 1 to 3 | Seed 4 |
|---|---|---|
| 97577d8 | routed, reports pass | the pre-route pass moved camera 2's STOP flip-flop into the right STOP region by displacing `gen_camera[2].channel.monitor.seq_restart` to X115/Y54, and the router found no route to that flip-flop's data input |
| cf02afb | the same | the displaced flip-flop went to a wholly free slice and still had no route |
| 1c6cad1 | stopped | every seed stopped in the pre-route pass on a flip-flop without a `DI` port |

```
floorplan: moved gen_camera[2].channel.monitor.seq_restart_TRELLIS_FF_Q from X117/Y52/SLICEA.FF0 to X115/Y54/SLICEA.FF0 to free a site
Warning: Failed to find a route for arc 0 of net gen_camera[2].channel.monitor.seq_restart_TRELLIS_FF_Q_DI.
ERROR: Routing design failed.
```

The displaced flip-flop has `SD` = 1: nextpnr packed it with the LUT beside it,
and its data input is wired to that LUT's output alone, so it cannot move by
itself. The pass now leaves such flip-flops in place (19,489 of the 55,435 in
seed 1 are packed so) and reads a flip-flop without a `DI` port, fed through
its `M` input, as free to move. The release run of `runs/release-2.md` placed
and routed commit 97577d8 and failed on seed 4 for this cause.

Seeds 1 to 3 take no displaced cell, so their results are the same at every
commit: `report.json` of each is byte-identical at 97577d8, at cf02afb and in
the release run.

## Result at f93971f

Every clock with no hold violation on seeds 1, 3 and 4, and every clock but one
on seed 2, where camera 0's transmit clock misses by 0.35%:

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100.01 | 121.20 | 116.73 | 122.67 | 110.58 |
| `clk_ctrl` | 50.00 | 63.25 | 65.57 | 57.68 | 58.07 |
| receive SCLK, worst camera | 150.01 | 178.54 | 183.92 | 183.18 | 182.08 |
| transmit SCLK, worst camera | 150.01 | 155.62 | **149.66** (`tx_sclk[0]`) | 175.07 | 168.95 |

| Figure | Run 11 (41ca325) | Run 12 (f93971f) |
|---|---|---|
| `clk_core`, seeds 1 to 4 (MHz) | 111.26, 109.43, 118.09, 116.50 | 121.20, 116.73, 122.67, 110.58 |
| `clk_core` margin, worst seed | 9.4% | 10.6% |
| `spi_sclk`, `spi_cs_n`, `spi_mosi` pad to flip-flop, worst seed (ns) | 3.152, 1.923, 1.981 | 1.404, 1.300, 1.316 |
| placement report | fails on seed 2 | passes on seeds 1 to 4 |
| transmit SCLK, worst seed (MHz) | 159.92 | 149.66 |

Seed 2's transmit path runs from camera 0's header flag through the row-begin
and pixel-count logic, which placement spread over 26 columns:

```
Info:   clk-to-q  0.40  0.40 Source gen_camera[0].channel.transmitter.head_header_TRELLIS_FF_Q.Q
Info:    routing  2.33  3.69 Net gen_camera[0].channel.transmitter.idle_LUT4_A_Z_LUT4_D_B[0] (8,27) -> (30,45)
Info:    routing  1.50  5.37 Net gen_camera[0].channel.transmitter.pixels_remain_next_LUT4_Z_D[3] (30,45) -> (20,35)
Info: 1.12 ns logic, 5.57 ns routing
ERROR: Max frequency for clock                    '$glbnet$tx_sclk[0]': 149.66 MHz (FAIL at 150.01 MHz)
```

The transmitter's logic is not held (`doc/floorplan.rst`, *What is left free*).
nextpnr exits with an error on the miss, so `make pnr-seeds` stops before the
timing summaries, which were then run by hand for each seed. The worst core
paths are the aligner's compares within one camera, as in run 10:

```
seed 1  -0.151 at 8.1 ns   gen_camera[2].channel.h_active -> ...align.centre_in_row.DI   10 levels, routing 5.553 ns
seed 2  -0.117 at 8.45 ns  gen_camera[1].channel.v_active -> ...align.row_flush.DI       11 levels, routing 5.724 ns
```

## Reports

| Seed | STOP release, cameras 0 to 3 (ns) | Skew | Crossings | Pin timing | Placement |
|---|---|---|---|---|---|
| 1 | 1.959, 2.257, 2.257, 2.084 | 0 missed | 2,772 paths, 0 over | 0 over | PASS |
| 2 | 1.715, 2.045, 2.270, 1.801 | **2 missed**: `tx_sclk[0]` and the log's error | 2,772 paths, 0 over | 0 over | PASS |
| 3 | 2.094, 1.792, 2.042, 2.021 | 0 missed | 2,772 paths, 0 over | 0 over | PASS |
| 4 | 2.100, 2.030, 2.085, 2.183 | 0 missed | 2,772 paths, 0 over | 0 over | PASS |

The pre-route pass returned 96, 96, 70 and 73 held cells. On seed 4 it placed
camera 2's STOP flip-flop by displacing one that was not packed:

```
floorplan: moved settings_crossing.holding_TRELLIS_FF_Q_1305 from X119/Y53/SLICED.FF0 to X118/Y55/SLICED.FF0 to free a site
```

The reports' bad inputs failed as they must on seed 1, and `make bitstream`
packs seed 1 (`ecppack --compress`, 1,554,979 bytes).

![Seed 1 placement with the camera and STOP regions](pnr-12.png)

## Not run

No seed beyond 4. No simulation was run on these routed results, and the
transmit miss on seed 2 was left: holding the transmitter's logic is the
likely fix, but with more held units nextpnr 0.11's legaliser has stalled
(`runs/pnr-6.md`).
