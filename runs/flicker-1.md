# LED-flicker report, runs 1 and 2: the specification's defaults on every scene

Command `python3 -m model.flicker_report --margin 16 --count 16 --sweep --jobs 6`
at commit 265647d, 900 s on six processes (load average 13 to 20). MARGIN and
COUNT are the specification's defaults. The register map on this commit still
resets COUNT to 32, so the values were given on the command line. `--sweep`
also ran MARGIN 8, 16 and 32 against COUNT 8, 16, 32 and 64 on the same frames.

The run exits 1 with 20 misses. Every LED judged within the mode's reach
activates within seven frames of appearing except three, and the mode off equals release 1.0's
merge (commit 5919701) in plane and select on every frame of every scene.

```
flicker-report: MISS led_100 (20.0 ms), LED unsaturated: tile 35 inactive at frame 8, 22 late tile-frames in all
flicker-report: MISS led_100 (20.0 ms), LED edge: tile 99 inactive at frame 8, 44 late tile-frames in all
flicker-report: MISS led_2000 (20.0 ms), LED 50%: tile 37 inactive at frame 8, 22 late tile-frames in all
flicker-report: MISS edge_10 (20.0 ms): 12 of 510 tiles active with moving edges
flicker-report: MISS object (20.0 ms): 26 of 510 tiles active with moving edges
flicker-report: wrote build/model/flicker/report.md in 900 s, 20 misses
```

## Causes

The unsaturated 16 x 16 LED of review row L1 never activates at any COUNT below
32. In the frames where the LPD catches it, the two columns on either side of the
LED see one LED site in their three-site motion sum, so their index passes
MARGIN and their own sign is set by noise. That leaves 25 to 35 dark sites in
the tile in every lit frame (frames 0 to 5 counted with `arith.merge` and
`flicker.dark_sites`, 256 inside the LED in its dark frames), the frame bit is
set in every frame, and the history never holds a recurrence. At COUNT 32 and
above the LED activates by frame 9, but every 4 x 4 LED is then lost. No COUNT
serves both, so this is a limit of the site class and not of the default.

The 4 x 4 LED across a vertical tile edge has 8 dark sites and about 3 fringe
sites in each of its two tiles in a dark frame, which COUNT 8 counts and COUNT 16
does not. The specification's reach names this case. The 2,000 Hz LED at 50%
is dark only in part of its rows in most frames (pattern `PPLDL`) and activates
at frame 9 with COUNT 8 and never with COUNT 16. The edge at 10 sites per frame
sets broken runs of frame bits where its trailing band meets COUNT 16 in some
frames and not in others, and 12 tiles go active.

The release 1.0 scene `object` wraps its disc back every 4.4 frames (216 sites
per frame over half the frame), a periodic disagreement that the recurrence test
takes for flicker at every setting of the sweep (15 to 29 tiles). `edge` wraps
every 8 frames and gives none at the defaults.

Every merge-accuracy miss, mode on and off, is a pixel below 500 plane units,
where half a unit of rounding is more than 0.1%: 153 and 199 in `led_100` at
20 ms, 7,890 and 12,074 in `object`. The release 1.0 report, in its own
setting, had none.

## COUNT 8 against COUNT 16 (MARGIN 16, 20 ms SPD)

| Figure | COUNT 8 | COUNT 16 |
|---|---|---|
| Unsaturated 16 x 16 LED (L1) | never | never |
| 4 x 4 LED across a tile edge | frame 4 | never |
| 2,000 Hz 4 x 4 LED at 50% | frame 9 | never |
| 2,000 Hz 4 x 4 LED at 10% and 25% | frames 4 and 4 | frames 4 and 7 |
| Every other LED within reach | frames 3 to 13 (13: switched on at 10) | the same |
| Most false tiles, `edge_2`, `edge_5`, `edge_10`, `edge_20` | 0, 0, 0, 6 | 4, 0, 12, 4 |
| False tiles, static release 1.0 scenes | 0 | 0 |

At MARGIN 8 and COUNT 8 the edges set 64 to 82 false tiles and every LED scene
6 to 14, so MARGIN 16 stays. COUNT 8 meets the bars on more scenes than 16, and
the unsaturated LED needs a change of the site class, for example a dark site
that also requires its own difference to pass the threshold.

## Run 2: the frame bit's dead band

The model then gave the frame bit a dead band (kept down to half of COUNT after
a set bit), classed PS = PL as dark and reset COUNT to 16 in the register map.
Command `python3 -m model.flicker_report --sweep --jobs 6` at commit 9ba4914,
1,154 s on six processes (load average 16 to 18), MARGIN 16 and COUNT 16 from
the register map. It exits 1 with 19 misses.

| Figure (20 ms SPD) | Run 1 | Run 2 |
|---|---|---|
| LEDs within reach that never activate | unsaturated, edge, 2,000 Hz 50% | the same |
| Other LEDs within reach, activation | frames 3 to 13 | the same |
| Most false tiles, `edge_2`, `edge_5`, `edge_10`, `edge_20` | 4, 0, 12, 4 | 0, 0, 0, 1 |
| Most false tiles, `object` | 26 | 26 |
| Static release 1.0 scenes, false tiles | 0 | 0 |
| Unsaturated LED first active, COUNT 32 / 64 | 9 / 6 | never / 9 |
| Edge LED and 2,000 Hz 50% LED at COUNT 8 | 4 and 9 | 4 and 9 |
| Edges at COUNT 8, most false tiles | 0, 0, 0, 6 | 0, 0, 0, 0 |
| Merge-accuracy misses, mode on and off, all below 500 units | 21,013 | 21,013 |
| Mode off equal to release 1.0 | every frame | every frame |

The dead band removes the edge misses but keeps the fringe's frame bit set through
the unsaturated LED's lit frames down to half of COUNT, so that LED now needs
COUNT 64. COUNT 8 with the dead band meets the activation and false-tile bars on
every scene except the unsaturated LED, the 2,000 Hz LED at 50% (active from
frame 9, one frame late) and `object`.

## Trial before this run

A trial at 960 x 540 in a first setting (1 ms LPD, a provisional detector
written to the same tile rules before `model/flicker.py` existed) activated 12 of
135 tiles on `sky`. Its lit windows are two or three sites wide at that size, and
the dynamic defect correction removed single windows from the LPD and not from the
SPD. At 1,920 x 1,080 the first two frames have 103 and 96 dark sites in all, so
the release 1.0 scenes run at full size.

## Not checked

The report drives `arith.merge` and `flicker.TileMap` directly, not
`pipeline.run_frame` with its `FlickerDetector`, and its scenes have no gray row
or clear, which only `tests/model/test_flicker.py` covers. The 11.1 ms SPD is not
held to the variation bar. LEDs outside the reach (nearly locked, bands, a
missed start phase, a tile corner, moving) are reported and not judged. The
12 frames at 1,920 x 1,080 for the merge testbench were not written here.
