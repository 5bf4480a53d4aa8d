# Whole-design place and route 10: core clock margin and the placement report on every seed

| Item | Value |
|---|---|
| Netlist | RTL of commit 5cf3a95 (the release RTL with the LED-flicker ports tied off, the camera copies and frame-sync flip-flops kept apart), Yosys 0.69 `synth_ecp5 -nowidelut`, 41,880 LUTs and 54,560 flip-flops |
| Flow | `make pnr-seeds`: nextpnr-ecp5 0.11.1 `--placer static --seed 1..4 --pre-place flow/floorplan.py --pre-route flow/floorplan.py --post-route flow/route_clocks.py`, then `flow/route_clocks.py` into `routed.json`; the floorplan of commit 9b59a15 with the pre-route pass of commit 03ee801 |
| Reports | `make skew-report cdc-report io-timing placement-report SEED=1..4`, the four seeds side by side; `make placement-report-bad SEED=1` |
| Timing analysis | `scripts/path_report.py build/top/seedN --period 8.8` on the release seeds and on these |

The release netlist kept 4.9% on the core clock on seeds 1 and 2. Three causes
were fixed in this run.

The camera copies of `V_ACTIVE`, `H_ACTIVE`, `READ_ROW`, `WATCHDOG_ROWS` and
the line strobes were one register each. `keep` sat on the registers' wires, and
Yosys's `opt_merge` merges flip-flops with equal inputs regardless of a kept
wire, so camera 2's copy fed all four aligners. The attribute now sits on the
always block of the copies (and on one always block per frame-sync output),
which Yosys carries to the flip-flops. The netlist holds four copies of each
(`gen_camera[0..3].channel.v_active_TRELLIS_FF_Q...`, `cam0_fsync_TRELLIS_FF_Q`
to `cam3_fsync_TRELLIS_FF_Q`), 130 flip-flops more than the release.

Every multiplier is registered on both sides in the fabric, and only the
multiplier was held, in a camera region two DSP rows tall. On release seed 1,
camera 3's tone multiplier sat at X97/Y34 with its operand and product registers
around Y76, and `path_report.py` now names the slowest route of each path:

```
release seed 1  -0.732  ...tone_stage.gen_tone[2].step7 -> ...product8.M   1 level, routing 6.071 ns, longest 3.150 ns, X98/Y76 to X97/Y34
release seed 1  -0.633  gen_camera[2].channel.v_active -> gen_camera[3].channel.align.row_flush.M   11 levels, longest 1.619 ns, X55/Y50 to X78/Y52
```

Each unit's multipliers now take one DSP row, and the flip-flops on their
operands and products are held in a band around that row (`doc/floorplan.rst`,
*Multiplier rows*). The MULT18X18D's own input and output registers were not
used, because Yosys 0.69 maps the multipliers without them and the RTL of the
units that own the multipliers was not changed.

The STOP flip-flop outside its region on release seed 1 was moved there by
nextpnr's annealing refinement, whose swap does not test the region of the cell
it pushes out. The pre-route pass of `flow/floorplan.py` returned 60, 74, 72 and
88 held cells on seeds 1 to 4, 1 to 9 tiles outside their region (1 for most),
and moved each by at most 23 tiles. All were flip-flops of the multiplier bands
except camera 2's STOP flip-flop on seed 4 (X113/Y48, returned to X117/Y50).
None was left outside.

```
floorplan: 88 of 15982 held cells placed outside their region
floorplan: moved gen_camera[2].channel.tx_sequencer.eclk_stop_TRELLIS_FF_Q from X113/Y48/SLICED.FF0 into region tx_stop_right at X117/Y50/SLICEA.FF0
```

Every seed legalised at the first try, with 15,982 cells held, against 2,226 per
camera region before.

## Clocks

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100.01 | 115.55 | 117.05 | 119.08 | 111.86 |
| `clk_ctrl` | 50.00 | 66.72 | 65.32 | 67.34 | 63.88 |
| `gen_camera[0].channel.rx_sclk` | 150.01 | 186.36 | 198.77 | 193.05 | 194.74 |
| `gen_camera[1].channel.rx_sclk` | 150.01 | 185.63 | 187.58 | 194.02 | 196.62 |
| `gen_camera[2].channel.rx_sclk` | 150.01 | 191.79 | 197.82 | 198.77 | 191.02 |
| `gen_camera[3].channel.rx_sclk` | 150.01 | 185.94 | 185.46 | 189.61 | 201.73 |
| `tx_sclk[0]` | 150.01 | 191.53 | 195.69 | 195.12 | 195.69 |
| `tx_sclk[1]` | 150.01 | 193.95 | 197.78 | 190.19 | 195.69 |
| `tx_sclk[2]` | 150.01 | 178.70 | 180.77 | 190.91 | 174.46 |
| `tx_sclk[3]` | 150.01 | 194.02 | 195.01 | 193.84 | 194.33 |

No seed has a hold violation, and `timing_summary.py` passes on each.

| Figure | Release, run 9 | Run 10 |
|---|---|---|
| `clk_core`, seeds 1 to 4 (MHz) | 104.91, 105.05, 108.98, 108.98 | 115.55, 117.05, 119.08, 111.86 |
| `clk_core` margin, worst seed | 4.9% | 11.8% |
| core endpoints failing at 8.8 ns, seeds 1 to 4 | 6, 9, 1, 6 | 0, 0, 0, 1 |
| receive SCLK, worst camera (MHz) | 167.93 | 185.46 |
| transmit SCLK, worst camera (MHz) | 157.98 | 174.46 |
| `clk_ctrl`, worst seed (MHz) | 61.68 | 63.88 |
| STOP release, seeds 1 to 4 (ns, window 0 to 3.333) | 1.772 to 2.365 | 1.553 to 2.262 |
| placement report | fails on seed 1 | passes on seeds 1 to 4 |
| LUTs of each camera on its own side, seed 1 | 90.8 to 99.1% | 99.1 to 100% |

The worst core paths left are the aligner's compares, within one camera and
mostly logic:

```
seed 4  -0.140 at 8.8 ns  gen_camera[0].channel.v_active -> ...align.row_flush.DI   11 levels, routing 6.097 ns, longest 0.853 ns, X39/Y48 to X38/Y47
seed 2  -0.043 at 8.5 ns  gen_camera[1].channel.align.read_index -> ...align.row_gray.DI   8 levels, longest 2.186 ns, X44/Y50 to X19/Y65
```

## Reports

| Seed | STOP release, cameras 0 to 3 (ns) | Skew | Crossings | Pin timing | Placement |
|---|---|---|---|---|---|
| 1 | 2.141, 2.247, 1.915, 1.553 | 0 missed | 2,652 paths, 0 over, 0 open | 0 over an allowance | PASS |
| 2 | 1.799, 1.806, 1.786, 1.881 | 0 missed | 2,652 paths, 0 over, 0 open | 0 over an allowance | PASS |
| 3 | 2.115, 1.778, 1.962, 1.925 | 0 missed | 2,652 paths, 0 over, 0 open | 0 over an allowance | PASS |
| 4 | 2.262, 2.157, 2.136, 2.134 | 0 missed | 2,652 paths, 0 over, 0 open | 0 over an allowance | PASS |

Every ECLK still arrives 0.450 ns before its SCLK at each IDDRX2F and 0.100 ns
before it at each ODDRX2F. Every STOP flip-flop lies inside its STOP region on
every seed (camera 2 at X116/Y52, X118/Y52, X115/Y52 and X117/Y50).
`make placement-report-bad SEED=1` failed each planted fault as it must:

```
placement-report-bad: the seed itself has 0 failure lines
placement-report-bad: the missing design, the unplaced cell, the empty camera and the three moved cells failed as they must
```

The same target on a copy of release seed 1, which fails the new floorplan on
thousands of band flip-flops and on the STOP flip-flop, also caught each planted
fault, so the bad inputs no longer depend on the seed's own result.

![Seed 1 placement with the camera and STOP regions](pnr-10.png)

## Simulation

`make tb-ci` on the RTL of this run passed: smoke 154, dropped row 154, restart
status 156, flipped bit order 154, `reset_rx` 304, `reset_pipeline` 207,
`reset_tx` 206, `reset_control` 413, `reset_device` 416, `first_cycle_rx` 307,
`first_cycle_pipeline` 259, `first_cycle_tx` 209, and the three loader cases
219, 179 and 45 passed with 0 failed, the same counts as the release run. The
`H_ACTIVE` copy and the events negatives failed as they must.

`make tb-netlist` (the smoke case on a netlist synthesized from the same RTL
with `flow/synth.tcl`) passed 146 checks with 0 failed, as at the release.

`make bitstream SEED=1` packs seed 1 (`ecppack --compress`, 1,528,233 bytes).

## Not run

No seed beyond 4. The full-length cases, coverage and the other `make full`
stages were not run on this RTL. The aligner's compare paths above were left,
because the aligner is not part of this change.
