# Floorplan report 1: run 8 against its regions

| Item | Value |
|---|---|
| Input | `routed.json` of seeds 1 to 4 of `runs/pnr-8.md` (RTL b148ac7, the floorplan of 9fd0763), copied into `build/top/seed<n>` |
| Command | `make placement-report SEED=n` for n = 1 to 4, `make placement-report-bad SEED=1`, then `make sta-reports` with `report.json` and `pnr.log` of run 8 copied beside each `routed.json` |
| Sites | nextpnr-ecp5 0.11.1 BEL list (`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --run scripts/placement_report.py`) |
| Time | about 8 s per seed (2 s in nextpnr, 6 s in the report), 75 to 83 s for the bad inputs, 9 min 14 s for `make sta-reports` on four seeds |

No run had measured how much of each camera sits on its own side. The report
passes on all four seeds: every held cell is in its region, every carry
feed-through cell is in a chain with a named cell (871 chains, none shared by
two units), and every transmit STOP flip-flop is in its STOP region.

```
placement_report: 99980 cells
placement_report: 871 carry chains, 0 of them shared by more than one unit (their feed-through cells go to the unit with most cells in the chain)
placement_report: camera 0 on its own side: LUT 98.6%, FF 99.0%, DP16KD 100.0%, MULT18X18D 100.0%
placement_report: camera 1 on its own side: LUT 98.2%, FF 99.0%, DP16KD 100.0%, MULT18X18D 100.0%
placement_report: camera 2 on its own side: LUT 97.4%, FF 97.4%, DP16KD 100.0%, MULT18X18D 100.0%
placement_report: camera 3 on its own side: LUT 92.5%, FF 94.3%, DP16KD 100.0%, MULT18X18D 100.0%
placement_report: PASS
```

## Sites

The same on every seed, from `build/top/seed1/placement.md`:

```
| Region | Columns | Rows | DP16KD sites | DP16KD of its camera | MULT18X18D sites | MULT18X18D of its camera | LUT sites |
| camera0 | 0 to 62 | 0 to 48 | 54 | 42 | 54 | 32 | 20984 |
| camera1 | 0 to 62 | 30 to 94 | 81 | 42 | 54 | 32 | 28792 |
| camera2 | 63 to 125 | 0 to 48 | 50 | 42 | 50 | 32 | 21328 |
| camera3 | 63 to 125 | 30 to 94 | 75 | 42 | 50 | 32 | 29264 |
| X ≤ 62 | 0, 1 | 108 | 27 | 84 | 77.8% | 81 | 27 | 64 | 79.0% |
| X ≥ 63 | 2, 3 | 100 | 25 | 84 | 84.0% | 75 | 25 | 64 | 85.3% |
```

`runs/pnr-1.md` counted 84 multiplier sites left of X63 and 72 right of it, and
the specification's resource budget repeats the 72. nextpnr's BEL list puts 81
and 75 there, one site per row fewer on the left and one more on the right.

## Shares on the own side

LUT and FF cells of each camera on its own side, then inside its region:

| Camera | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 0, LUT / FF on side | 98.6 / 99.0% | 97.6 / 97.6% | 97.8 / 98.6% | 98.5 / 98.7% |
| 1, LUT / FF on side | 98.2 / 99.0% | 98.7 / 99.4% | 99.5 / 99.4% | 98.4 / 99.2% |
| 2, LUT / FF on side | 97.4 / 97.4% | 98.2 / 98.1% | 96.3 / 96.5% | 97.4 / 97.8% |
| 3, LUT / FF on side | 92.5 / 94.3% | 99.5 / 99.7% | 98.4 / 98.5% | 100.0 / 99.9% |
| 0, LUT / FF in region | 95.5 / 97.3% | 93.5 / 95.1% | 95.2 / 97.3% | 94.2 / 96.2% |
| 1, LUT / FF in region | 98.2 / 99.0% | 98.7 / 99.4% | 99.5 / 99.4% | 98.4 / 99.1% |
| 2, LUT / FF in region | 96.8 / 96.1% | 96.7 / 96.1% | 95.1 / 95.2% | 96.1 / 96.9% |
| 3, LUT / FF in region | 92.5 / 94.3% | 99.1 / 99.5% | 98.4 / 98.5% | 100.0 / 99.9% |

Block RAMs and multipliers are 100% on their side and in their region on every
seed. The free units that stray most, least share of one camera's logic on its
own side:

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `recon` | 81.6% (camera 3) | 96.4% (camera 2) | 91.5% (camera 2) | 94.7% (camera 2) |
| `align` | 96.3% (camera 0) | 88.0% (camera 0) | 98.0% (camera 2) | 94.5% (camera 0) |
| `stats` | 89.2% (camera 1) | 91.5% (camera 1) | 82.0% (camera 0) | 88.1% (camera 1) |
| channel registers | 89.7% (camera 0) | 86.3% (camera 0) | 85.7% (camera 0) | 87.4% (camera 0) |

The receiver, held, is 100% in its region, and the merge and tone stage keep at
least 98.6% on their side on every seed. The control block has 62.8 to 79.0% of
its cells right of X62 (mean column 65 to 69), the master timing sits in
columns X53 to X70, and the control block's two block RAMs at X55 to X78 on Y46
or Y70.

![placement](floorplan-1.png)

Seed 1, drawn with `python3 scripts/io_placement_png.py build/top/seed1/routed.json
runs/floorplan-1.png flow/floorplan.py`. The camera 3 cells in the lower left
are its reconstruction logic.

## Bad inputs

`make placement-report-bad SEED=1` gives the report a missing design and three
edited copies of seed 1's design with four planted faults between them. Each
fault fails with its own message, and the target passed:

```
placement_report: FAIL placed design build/top/seed1/missing.json not found
placement_report: FAIL 1 cells have no placement, first gen_camera[2].channel.align.base_TRELLIS_FF_Q
placement_report: FAIL camera 3 has no cells
placement_report: FAIL camera 7 has cells but no region in the floorplan
placement_report: FAIL camera 0 DP16KD gen_camera[0].channel.align.defects.list.0.0 at X116/Y70 is outside its region
placement_report: FAIL STOP flip-flop gen_camera[1].channel.tx_sequencer.eclk_stop_TRELLIS_FF_Q at X30/Y47 is outside the left STOP region
placement-report-bad: the missing design, the unplaced cell, the empty camera and the two moved cells failed as they must
```

A floorplan script that does not parse and one whose `REGIONS` holds a name
instead of a number also failed, by hand, with `does not parse` and
`REGIONS is not a literal`.

## The reports of every seed

`make sta-reports` ran the skew, crossing and placement reports on each seed and
went on after a failure. The placement and crossing reports passed on all four
seeds. The skew report failed on seed 2 only, as in `runs/pnr-8.md`, because
that seed misses camera 1's receive clock:

```
$glbnet$gen_camera[1].channel.rx_sclk   150.01   149.32  MISS
io_check_report: MISS the log holds an ERROR
make: *** [flow/sta.mk:23: sta-reports] Error 1
```

## Not run

No place and route was run, so the report has not yet read a release run. The
shares are figures, with no pass mark, because the specification gives none. Whether the
stray reconstruction logic of seed 1 costs timing was not analysed; seed 1 meets
every clock (`runs/pnr-8.md`).
