# Timing registers at other line lengths and widths

The specification's *Timing registers at other geometries* derives
`FSYNC_LINE`, `FSYNC_CYCLE`, `FSYNC_WIDTH` and `TX_CYCLE` for any geometry, and
the interface guide's *Timing for another geometry* gives them with two worked
examples. No committed case had a line longer than 2,960 cycles or a width
other than 48, 66 and 1,920 pixels. Ten short cases ran the rules at the line
lengths of the worked examples, at the least line and `TX_CYCLE` of a width of
1,278 pixels, past rule G4, and on both sides of each end of the ring window.

Each case was written with `model.vectors.build_case` from the `full_line` case
(four cameras at +100, −100, 0 and +50 ppm against an oscillator at +30 ppm, two
frames of 6 rows in 12 lines) with the geometry below, `FSYNC_LINE` at
`V_TOTAL` − 3, `FSYNC_CYCLE` at 0.4 × `H_TOTAL` unless the ring table below
sets both, and `FSYNC_WIDTH` at 1,000. It
ran on the RTL testbench build (`build/tb/rtl/tb_sim`, with the probes) of the
RTL, testbench and model of 5ed98cc (commits 2afc43c to 9eb5198 change documents
only), with
`case_plan.py --restart-timing --underrun-expected 0`. The script that wrote
the cases is not kept. For the cases past G4 or outside the ring window the case
writer's checks were bypassed, and the failing ring cases ran with `--limit-ms 4`.

| Case | Active | `H_TOTAL` | `TX_CYCLE` | `FSYNC_CYCLE` | Checks | tx FIFO low | Derived low |
|---|---|---|---|---|---|---|---|
| line of the 720-row example | 1,278 × 6 | 4,000 | 1,024 | 1,600 | 108 passed, 0 failed | 866 | 866.1 |
| line of the 15 fps example | 1,920 × 6 | 4,000 | 1,024 | 1,600 | 108 passed, 0 failed | 786 | 785.9 |
| least line and `TX_CYCLE` at 1,278 | 1,278 × 6 | 1,756 | 442 | 702 | 108 passed, 0 failed | 211 | 211.4 |
| past G4 at 1,278 | 1,278 × 6 | 1,756 | 1,024 | 702 | 108 passed, 0 failed | 292 | not derived |
| past G4 at 1,920 | 1,920 × 6 | 2,612 | 1,024 | 1,045 | 108 passed, 0 failed | 7 | not derived |

```
 camera  matched  DROPPED_ROWS  not sent  gray  repeated  late  rx FIFO peak  tx FIFO low
      0       12             0         0     0         0     0             4          211
[    1.046670 ms] PASS camera 0 H_ACTIVE held 2946 ns before and one tx SCLK after each of 27 row starts (0 misses, least time held before a read 57023 ns)
108 passed, 0 failed
```

Every row of every camera matched the model, with no gray, late or dropped row
and `TX_UNDERRUN` 0 after the restart and at the end. Within G4 the lowest tx
FIFO level equals the specification's formula at both widths and both ends of
the `TX_CYCLE` range.

Past G4 the row runs into the next line, and every row was still sent whole and
in time, because G3 already makes the line longer than an output row. The
testbench's tx level probe then samples while the core writes one row and the
link sends the one before, so the lowest level that it shows (7 and 292) is the
tail of the old row plus the head of the new one, not the margin of either. Its
check of more than 3 entries could fail there with no underrun, so the guide
keeps G4.

The ring window was bracketed at 1,278 × 6 with `H_TOTAL` 4,000 and `TX_CYCLE`
1,024. *D* is the time from a sensor row's start to its read, and *S* = 1,740 the
time for its two rows. With `FSYNC_LINE` at `V_TOTAL` − 4, row *r* + 3 starts
`FSYNC_CYCLE` cycles after the read of row *r* starts.

| `FSYNC_LINE` | `FSYNC_CYCLE` | Position | Checks |
|---|---|---|---|
| `V_TOTAL` − 2 | 2,300 | *D* = *S* − 42 | 40 passed, 10 failed: no camera live, 0 of 12 rows received by the 4 ms limit |
| `V_TOTAL` − 2 | 2,200 | *D* = *S* + 57 | 108 passed, 0 failed |
| `V_TOTAL` − 4 | 1,200 | 76 cycles past the rules' upper end | 108 passed, 0 failed |
| `V_TOTAL` − 4 | 500 | row *r* + 3 500 cycles after the read | 108 passed, 0 failed |
| `V_TOTAL` − 4 | 300 | row *r* + 3 300 cycles after the read | 64 passed, 44 failed: rows 0 to 4 of both frames differ on every camera |

```
[    1.750610 ms] FAIL camera 0 frame 1 row 0: 300 pixel words differ, CRC
[    1.790608 ms] FAIL camera 0 frame 1 row 1: 296 pixel words differ, CRC
[    1.270634 ms] FAIL camera 3 frame 0 row 0: 290 pixel words differ, CRC
```

The late end lies between *S* − 42 and *S* + 57, so the rules' *S* + *w* + *δ* +
*j* (*S* + 41 here) is close. The early end is far looser than the rules' 3 ×
`H_TOTAL` − `H_ACTIVE`. Row *r* + 3 fills the slot at 1.5 pixels a cycle against
the read's one, so the read meets new data from pixel 3 × (300 + *w*) on. The
299, 298 and 290 wrong words of cameras 0, 1 and 3 give *w* of 26 to 29 cycles
from the sensor link to the ring. Camera 2's smooth `sky` scene hides some of
its wrong words (183). The specification takes *w* as 30 and keeps the
conservative early end.

Not run: the worked examples at their full height, any vertical blanking longer
than 51 lines (the relock limit of G6), an odd `H_TOTAL`, and a sensor whose row
0 starts other than one line after the frame-sync edge.
