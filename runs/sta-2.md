# Pin timing report 2: the routed pin paths of place and route 8 for the interface budgets

| Item | Value |
|---|---|
| Routed runs | the four seeds of run 8 (`runs/pnr-8.md`): netlist of RTL b148ac7, nextpnr-ecp5 0.11.1, with the `clocks.json` of its skew reports |
| Report | `make io-timing SEED=n` on copies of the run 8 folders, first at commit 5e50178, then at a4b7d97 with the MISO allowances split |
| Failure check | `make io-timing-bad SEED=1` |
| Release loop | `make sta-reports SEEDS="1 2"` with `flow/sta.mk` of commit 5e50178, which runs the report after the skew and crossing reports of each seed |
| FIFO trace | one run of `full_line` with a pointer trace added to a copy of `sim/tb/tb_top.v` (not kept), RTL of commit abaaa16 |

`scripts/io_timing.py` reads a routed run folder and writes `io_timing.md`: for
every link pin the ECLK arrival at its ODDRX2F or IDDRX2F (from the skew
report's `clocks.json`) and the routed delay between the gearbox and the pad, and
for every other pin the path from its launching flip-flop or to its first
flip-flop. The link figures are pip sums along the routing in `routed.json`, as
`scripts/path_report.py` forms them. The other figures are the arrivals of
nextpnr's `report.json`. Each one from a flip-flop must equal its clock to Q
plus the routed sum, and each one from a pad the routed sum, within 1 ps, so the
two sources are checked against each other. A routed figure over the allowance
of its budget fails the report. Each seed takes 7 to 9 s.

In `make sta-reports SEEDS="1 2"` the skew report of seed 2 failed on camera 1's
receive clock (149.32 MHz), the miss that `runs/pnr-8.md` records, and the loop
went on: the crossing report passed and the pin report passed on both seeds,
with the same figures as the runs on the copied clock delays. The `clocks.json`
that the skew report wrote is identical to that of run 8 on both seeds.

## The links show no skew in nextpnr's model

Every ODDRX2F of every seed has its ECLK at 0.350 ns and reaches its pad in
0.100 ns (two 50 ps pips), and every IDDRX2F has its ECLK 0.450 ns after the
clock pad and its data 0.150 ns after the data pad, through the DELAYF. The skew
within each camera is therefore 0 on both links:

```
| 0 | `cam0_tx_data[0]` | K6 | X0/Y38/IOLOGICA | 0 taps | 0.350 | 0.100 | 0.450 |
| 0 | `cam0_tx_clk` | N3 | X0/Y41/IOLOGICA | 0 taps | 0.350 | 0.100 | 0.450 |
| 0 | `cam0_rx_data[0]` | L7 | X0/Y41/IOLOGICC | X0/Y44/PIOC | 0.050 | 0.100 | 0.150 | 0.450 | 0.300 |
```

These figures count pips. The model has no delay through the I/O buffers, the
DELAYF, the ODDRX2F and IDDRX2F, the ECLKSYNCB or the edge clock buffer, so the
link budgets in `doc/specification.rst` carry those as assumed terms.

## The MISO path was over its allowance on seed 2

The first run of the report used the allowance of 4.0 ns for each SPI pin path
that the MISO budget in `doc/interface.rst` took from the control block placed
alone (`runs/ooc-ctrl-2.md`). Seed 2 failed:

```
io_timing: FAIL spi_miso MISO: 4.070 ns, over the allowance of 4.000 ns
io_timing: 16 output link pins, 12 input link pins, 29 control outputs and 15 input loads in 7 s, 1 over an allowance
```

In the whole design the MISO flop sits with the control block near the centre
of the device, 3.68 ns of routing from its pad on seed 2. The inputs reach their
synchronizers in at most 1.83 ns. The budget now allows 3.0 ns for the input
paths and 5.0 ns for the MISO path, so the sum of its terms (67.0 ns) and its
margin (18.0 ns) are unchanged, and so is the 32 ns of setup that the control
unit testbench checks. Every seed then passed.

| Path, most of seeds 1 to 4 | Routed (ns) | Allowance before (ns) | Allowance now (ns) |
|---|---|---|---|
| SPI pad to first synchronizer flop | 1.829 (`spi_cs_n`, seed 1) | 4.0 | 3.0 |
| MISO flop to pad, falling `clk_ctrl` edge | 4.070 (seed 2) | 4.0 | 5.0 |
| flash clock flop to `USRMCLK` | 1.758 (seed 4) | 4.0 | 4.0 |
| flash data pad to capture flop, with setup | 3.777 (`qspi_io[1]`, seed 2) | 4.5 | 4.5 |
| I2C pull-low enable to pad | 6.378 (`cam3_sda`, seed 4) | none | 20.0 |
| `cam<i>_fsync` to pad | 5.135 (seed 3) | none | 10.0 |
| `cam<i>_reset_n` to pad | 4.911 (seed 4) | none | 10.0 |

All four `cam<i>_fsync` pins are driven by one flip-flop
(`cam0_fsync_TRELLIS_FF_Q`), because synthesis merged the four registers of the
RTL. Their leading edges lie within 0.38 to 0.67 ns of each other on each seed.

## The tx FIFO's lowest level

The full-length runs left the tx FIFO's lowest level of 786 unexplained
(`runs/tb-full-1.md`). A trace of camera 0's FIFO pointers in `full_line` gave the
figures for the derivation now in `doc/specification.rst` (FIFO levels):

```
TRACE             91364000 line_start line 2 level 0
TRACE             92574000 first_valid cycle 121 level 0
TRACE            101603000 strobe cycle 1024 level 898
TRACE            111773000 valid_end cycle 2041 level 786 sending 1
TRACE            120362000 peaks tx 911 rx 0
```

The first pixel reaches `lvds_tx` at cycle 121 of the line, the level is 898 at
the strobe and 911 when the link starts taking pixels, and it falls to 786 at the
end of the row's input, as 1,915 − 9/8 × (121 + 1,920 − 1,024 − 13.3) = 785.9
predicts. The case passed (98 passed, 0 failed) with the harness's own figures
unchanged (rx FIFO peak 3 or 4, tx FIFO low 786). The trace's rx peak of 0 came
from a tap that did not work, and the rx derivation rests on the harness's
figure of 4.

## Failures seen

`make io-timing-bad SEED=1` runs the report on three bad copies of seed 1, and
each must fail with its own message:

```
io_timing: FAIL net cam1_tx_data[0]$TRELLIS_IO_OUT has no routing
io_timing: FAIL report build/top/seed1/broken_io/no_report/report.json is missing
io_timing: FAIL camera 2 output clock-to-data skew: 0.300 ns, over the allowance of 0.100 ns
io-timing-bad: the unrouted net, the missing report and the late clock failed as they must
```

## Not checked

- Every figure is nextpnr's model, with no I/O buffer, DELAYF, gearbox,
  ECLKSYNCB, DCCA or PLL delay and a global clock arriving at 0 ns. The link and
  pin budgets carry assumed terms for these, and none is measured.
- The report reads the ECLK arrivals from `clocks.json` and does not walk the
  clock routes itself, so a stale `clocks.json` would go unnoticed. `make
  sta-reports` writes it just before.
- The trace of `full_line` ran once, on camera 0, and was not committed. The
  full-length cases were not rerun.
- The allowances of 10 ns for the frame-sync and reset outputs and of 20 ns for
  the I2C, interrupt and flash enable paths are one clock period; no budget term
  needs them tighter.
