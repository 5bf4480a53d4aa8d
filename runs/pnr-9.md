# Whole-design place and route 9: every clock on all four seeds

| Item | Value |
|---|---|
| Netlist | RTL of commit 70f138a (the receiver's registered compares, the underrun rule, the apply-line rule, the gearbox bit order parameters at their defaults), Yosys 0.69 `synth_ecp5 -nowidelut` |
| Flow | `make pnr-seeds`: nextpnr-ecp5 0.11.1 `--placer static --seed 1..4 --pre-place flow/floorplan.py --post-route flow/route_clocks.py`, then `flow/route_clocks.py` into `routed.json` |
| Constraints | sensor clocks at 300.03 MHz and the oscillator at 25.00075 MHz, their fastest within tolerance (commit f62ccf5) |
| Reports | `make sta-reports` on seeds 1 to 4: skew, crossing, pin timing and placement |

Run 8 missed camera 1's receive clock on seed 2 by 0.031 ns, on the training
counter's eight-level compare. `rx_train` now registers every count compare a
cycle ahead and decodes its status flags from the registered state, and
`lvds_rx` gives the trainer, sequencer, FIFO write side and decoder their own
registered reset (`runs/ooc-rx-3.md`). The receive clocks gained 11 to 29 MHz
on their worst camera, and every seed meets every clock with no hold violation.

Raising the sensor clock constraint from 300 to 300.03 MHz alone moved no
figure: the same netlist on the same seeds gave run 8's results to the
hundredth of a MHz, because nextpnr keeps the period in whole picoseconds
(3.333 ns either way) and prints 150.01 MHz for both receive SCLK constraints.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 100.01 | 104.91 | 105.05 | 108.98 | 108.98 |
| `clk_ctrl` | 50.00 | 61.68 | 62.87 | 61.99 | 61.90 |
| `gen_camera[0].channel.rx_sclk` | 150.01 | 190.73 | 179.47 | 168.44 | 167.93 |
| `gen_camera[1].channel.rx_sclk` | 150.01 | 178.22 | 183.52 | 186.99 | 191.13 |
| `gen_camera[2].channel.rx_sclk` | 150.01 | 190.66 | 184.88 | 192.05 | 201.21 |
| `gen_camera[3].channel.rx_sclk` | 150.01 | 191.46 | 187.76 | 179.05 | 181.00 |
| `tx_sclk[0]` | 150.01 | 195.69 | 190.08 | 196.31 | 193.69 |
| `tx_sclk[1]` | 150.01 | 194.48 | 194.86 | 183.35 | 197.24 |
| `tx_sclk[2]` | 150.01 | 197.24 | 187.16 | 184.71 | 180.93 |
| `tx_sclk[3]` | 150.01 | 195.50 | 167.31 | 157.98 | 197.36 |

| Clock, worst of the seeds that met | Run 8 (seeds 1, 3, 4) | Run 9 (seeds 1 to 4) |
|---|---|---|
| `clk_core` | 107.89 | 104.91 |
| receive, worst camera | 156.81 | 167.93 |
| transmit, worst camera | 179.57 | 157.98 |
| seeds meeting every clock | 3 of 4 | 4 of 4 |

The core clock keeps only 4.9% on seeds 1 and 2. `scripts/path_report.py` on
those seeds at a 9.4 ns period shows two kinds of path near the limit:

```
seed 1  -0.132  gen_camera[3].channel.tone_stage.gen_tone[2].step7 -> ...product8.M   1 level, routing 6.071 ns
seed 1  -0.033  gen_camera[2].channel.v_active -> gen_camera[3].channel.align.row_flush.M   11 levels, routing 6.590 ns
seed 2  -0.119  gen_camera[3].channel.merge.factor_s38 -> ...low_product_s39.M   1 level, routing 6.058 ns
seed 2  -0.045  gen_camera[2].channel.v_active -> gen_camera[2].channel.align.row_flush.M   11 levels, routing 6.602 ns
```

A multiplier held in its camera region feeds flip-flops that the placer left
outside it, and Yosys merges the four cameras' copies of `V_ACTIVE` into one
register (the `keep` attribute sits on the wire, not on the flip-flop), so camera
2's copy reaches camera 3's aligner across the device through an 11-level compare.
Neither is fixed in this run.

## Reports

| Seed | STOP release, cameras 0 to 3 (ns, window 0 to 3.333) | Skew report | Crossing report | Pin timing | Placement report |
|---|---|---|---|---|---|
| 1 | 2.116, 2.000, 2.365, 1.799 | 0 missed | 2,652 paths, 0 over, 0 open | 0 over an allowance | **FAIL** |
| 2 | 1.923, 1.880, 1.878, 2.116 | 0 missed | 2,652 paths, 0 over, 0 open | 0 over an allowance | PASS |
| 3 | 1.940, 1.942, 2.159, 1.884 | 0 missed | 2,652 paths, 0 over, 0 open | 0 over an allowance | PASS |
| 4 | 1.772, 2.175, 2.282, 1.816 | 0 missed | 2,652 paths, 0 over, 0 open | 0 over an allowance | PASS |

Every ECLK arrives 0.450 ns before its SCLK at each IDDRX2F and 0.100 ns before
it at each ODDRX2F, as in run 8. The placement report fails seed 1:

```
placement_report: FAIL STOP flip-flop gen_camera[2].channel.tx_sequencer.eclk_stop_TRELLIS_FF_Q at X114/Y51 is outside the right STOP region
```

`flow/floorplan.py` holds that flip-flop in the region X115 to X124, Y40 to Y53,
and its log says so, but nextpnr placed it at X114/Y51/SLICED.FF1, one column
outside, without a warning. Its STOP release still lands 2.365 ns after the ECLK
edge, inside the window. The other three STOP flip-flops of seed 1 and all four
on seeds 2 to 4 are inside their regions. Seed 1's camera shares on their own
side are 90.8% (camera 3) to 99.1% of the LUTs and 100% of the block RAMs and
multipliers.

![Seed 1 placement with the camera and STOP regions](pnr-9.png)

## Not run

The bitstream of this run was not packed; the release run packs seed 1 of the
same netlist. No seed beyond 4. The two core paths above have no fix yet.
