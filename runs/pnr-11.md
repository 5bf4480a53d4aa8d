# Whole-design place and route 11: the LED-flicker mode in the whole design

| Item | Value |
|---|---|
| Netlist | RTL of commit 41ca325 (the LED-flicker mode with the site class of `runs/flicker-2.md`), Yosys 0.69 `synth_ecp5 -nowidelut`, 42,488 LUTs, 55,435 flip-flops, 174 block RAMs, 128 multipliers |
| Flow | `make place-and-route` in a clone of 41ca325: nextpnr-ecp5 0.11.1 `--placer static --seed 1..4` with the floorplan of run 10, the seed reports, their bad inputs and the bitstream |
| Wall time | about 25 min for the four seeds side by side, on a machine shared with other runs |
| Timing analysis | `scripts/path_report.py build/top/seedN --period 9.5` and `--period 9.0` |

This is the first run with the LED-flicker mode in the merge, the active-tile
count in each camera channel and `FLICKER_CTRL` and `FLICKER_STATUS` in the
control block. Every clock met on every seed with no hold violation, but three
checks failed, which `runs/pnr-12.md` fixes.

## Resources

`scripts/unit_resources.py` on this netlist and on the netlist of run 10 (commit
5cf3a95, synthesized again here), per instance:

| Unit | Run 10 LUTs / FFs / EBR | Run 11 LUTs / FFs / EBR | Change |
|---|---|---|---|
| HDR merge | 1,164 / 1,798 / 11 | 1,277 / 1,902 / 12 | +113 LUTs (limit 1,281), +104 FFs, +1 EBR |
| Camera channel glue | 326 / 557 / 0 | 343 / 601 / 0 | +17 LUTs, +44 FFs (active-tile count and flicker clear) |
| Register bank, SPI, I2C, QSPI | 2,602 / 7,804 / 2 | 2,651 / 8,074 / 2 | +49 LUTs, +270 FFs (`FLICKER_CTRL` of four cameras, status crossing) |
| Whole design | 41,880 / 54,560 / 170 | 42,488 / 55,435 / 174 | +608 LUTs, +875 FFs, +4 EBR |

The other units moved by −6 to +39 LUTs with unchanged RTL, which is the spread
of ABC's mapping between netlists.

## Clocks

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100.01 | 111.26 | 109.43 | 118.09 | 116.50 |
| `clk_ctrl` | 50.00 | 61.65 | 70.44 | 66.40 | 64.97 |
| receive SCLK, worst camera | 150.01 | 175.72 | 182.38 | 169.18 | 168.12 |
| transmit SCLK, worst camera | 150.01 | 168.83 | 176.03 | 180.83 | 159.92 |

No seed has a hold violation. The merge is not the limit: at 9.5 ns its least
slack is 1.925 to 2.444 ns on the four seeds. Seed 2's worst core path is the
master timing's read start, 11 levels from a settings register:

```
seed 2  -0.138 at 9.0 ns  settings_crossing.core_settings_TRELLIS_FF_Q_139 -> timing.read_start.DI  11 levels, logic 2.843 ns, routing 6.295 ns
```

## Reports

| Seed | STOP release, cameras 0 to 3 (ns) | Skew | Crossings | Pin timing | Placement |
|---|---|---|---|---|---|
| 1 | 1.971, 2.005, 1.786, 1.777 | 0 missed | 2,772 paths, 0 over | **1 over**: `spi_sclk` 3.152 ns against 3.0 | PASS |
| 2 | 1.963, 2.246, 2.266, 1.950 | 0 missed | 2,772 paths, 0 over | 0 over | **FAIL**: camera 3's STOP flip-flop at X121/Y54 |
| 3 | 1.716, 1.778, 2.013, 1.863 | 0 missed | 2,772 paths, 0 over | 0 over | PASS |
| 4 | 2.044, 2.238, 2.129, 2.203 | 0 missed | 2,772 paths, 0 over | 0 over | PASS |

The crossing count grew from 2,652 to 2,772 with the active-tile count's
crossing to the control block, which is within its 40 ns bound on every seed.

```
io_timing: FAIL spi_sclk to control.spi.sclk_sync_TRELLIS_FF_Q_1: 3.152 ns, over the allowance of 3.000 ns
floorplan: ERROR no free legal site for gen_camera[3].channel.tx_sequencer.eclk_stop_TRELLIS_FF_Q in region tx_stop_right, left at X121/Y54/SLICEA.FF0
placement_report: FAIL STOP flip-flop gen_camera[3].channel.tx_sequencer.eclk_stop_TRELLIS_FF_Q at X121/Y54 is outside the right STOP region
```

## Causes

- The first `spi_sclk` synchronizer flip-flop was placed at X64/Y67, 32 columns
  and 28 rows from its pad at X96/Y95, because nothing holds the control block.
  The other two SPI inputs landed within 31 columns on the pad's row.
- On seed 2 the annealer pushed camera 3's STOP flip-flop one row below the
  right STOP region, and the pre-route pass of `flow/floorplan.py` found no free
  flip-flop site in the region where the flip-flop is legal with its slice
  neighbour. The camera logic fills the region. The STOP release was still
  1.950 ns, within its window, but the floorplan's rule was broken.
- `make cdc-report-bad` scales every bound by 0.2 and required the line strobe
  row in particular to go over. On seed 1 every line strobe path is within a
  fifth of its 6.67 ns bound, so that row failed only on the table's stated
  bound, the target's grep found no match and the target failed, although the
  report caught nine other rows over their bound. It now requires any row over
  its bound.

![Seed 2 placement with the camera and STOP regions](pnr-11.png)

## Not run

No simulation was run on this netlist. The bitstream of seed 1 packed.
