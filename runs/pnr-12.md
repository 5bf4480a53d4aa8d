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
