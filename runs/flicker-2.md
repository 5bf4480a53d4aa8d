# LED-flicker report, run 3: the dark sign of the neighbours and COUNT 8

Command `python3 -m model.flicker_report --sweep --jobs 6` at commit d6762d3,
493 s on six processes (load average 10 to 12). MARGIN 16 and COUNT 8 are the
register map's reset values. `--sweep` also ran MARGIN 8, 16 and 32 against COUNT
8, 16, 32 and 64 on the same frames. `make flicker-report` at commit 41ca325 (the
same model) gave the same tables in 438 s.

A site is now dark only where *PS* ≥ *PL* at the site and at each same-channel
neighbour whose difference entered its motion sum (specification, *Site class*).
In run 2 the sites beside an unsaturated LED passed MARGIN through the one LED
site in their sum and took the background's sign, so half of them were dark in
the frames in which the LPD caught the LED. A site beside a caught LED now has a
neighbour with *PS* < *PL*, so it is never dark, and the LED's caught frames
leave its frame bit clear.

The run exits 1 with 14 misses. Every LED judged within reach activates within
eight frames of appearing except the 2,000 Hz LED at 50% duty, one frame late at
both SPD exposures. The other twelve are merge-accuracy misses below 500 plane
units, and the mode off equals release 1.0's merge (commit 5919701) in plane and
select on every frame of every scene.

```
flicker-report: MISS led_2000 (20.0 ms), LED 50%: tile 37 inactive at frame 8, 1 late tile-frames in all
flicker-report: MISS led_2000 (11.1 ms), LED 50%: tile 37 inactive at frame 8, 1 late tile-frames in all
flicker-report: MISS object (20.0 ms): 7421 merge misses against the float reference with the mode on, 7421 of them below 500 plane units
flicker-report: wrote build/model/flicker-sweep/report.md in 493 s, 14 misses
```

## Results against run 2

| Figure (MARGIN 16, 20 ms SPD) | Run 2 (9ba4914, COUNT 16) | Run 3 (d6762d3, COUNT 8) |
|---|---|---|
| Unsaturated 16 x 16 LED (review row L1) | never active | active from frame 6 |
| 4 x 4 LED across a tile edge | never | frame 4 |
| 2,000 Hz 4 x 4 LED at 50% | never | frame 9, one late |
| Other LEDs within reach, first active frame | 3 to 13 | 3 to 13 (13: switched on at 10) |
| Most false tiles, `edge_2`, `edge_5`, `edge_10`, `edge_20` | 0, 0, 0, 1 | 0, 0, 0, 0 |
| The same without the dead band | 4, 0, 12, 4 (run 1) | 0, 0, 0, 0 |
| `object`, active tiles | 26, judged false | 29, all on the paths of its shapes, 0 off them |
| Static release 1.0 scenes, false tiles | 0 | 0 |
| Largest LED error against the frame's float *PS*, mode on | | 0.6% (20 ms), 1.2% (11.1 ms) |
| Largest frame-to-frame variation with the mode on, 20 ms | | 3.3% (`led_100` edge), SPD alone 3.3% |
| Least frame-to-frame variation with the mode off, judged LEDs, 20 ms | | 44.1% (`led_2000` 50%) |
| Merge-accuracy misses, all below 500 units, `led_100` mode on / off | 153 / 199 | 89 / 199 |
| Mode off equal to release 1.0 | every frame | every frame |

The dead band no longer changes any figure of these scenes at MARGIN 16 and
COUNT 8. It stays, because the walk's compare costs one carry chain and the
edge figures of run 1 show what a count near `COUNT` does without it.

## MARGIN and COUNT

| Setting (MARGIN / COUNT) | Edge LED | 2,000 Hz 25% / 50% | 4 x 4 at 400 Hz | Most false tiles, edge scenes |
|---|---|---|---|---|
| 8 / 8 | 4 | 7 / 9 | 14 | 61 to 73 |
| 16 / 8 (reset values) | 4 | 4 / 9 | 5 | 0 |
| 16 / 16 | never | 7 / never | 5 | 0 |
| 16 / 32 | never | never / never | never | 0 |

MARGIN 8 lets noise and the edges' trailing bands through, and every COUNT above
8 at MARGIN 16 loses the LED at the tile edge and the 2,000 Hz LEDs. The
specification's choice of 16 and 8 (*Registers and defaults*) is the only
setting of the sweep that meets the activation and false-tile bars on every
scene but one LED.

## Misses and their causes

The 2,000 Hz LED at 50% duty is dark in every row of the LPD in one frame of its
five-frame cycle and partly dark in two (pattern `PPLDL`). The partly dark frames
leave fewer than COUNT dark sites, so the first recurrence takes the dark frames
3 and 8 and the tile is active from frame 9. The specification's activation
table gives this LED active by frame 8 from 98% of the start phases and by frame
10 from all; the scene's start phase is one of the other 2%. It stays a miss.

Every merge-accuracy miss lies between 64 and 500 plane units, where half a unit
of rounding of the 1/16-code plane is more than 0.1% by itself (89 and 199 in
`led_100` at 20 ms with the mode on and off, 175 and 366 at 11.1 ms, 21 and 13 in
`led_2000`, 1 in `edge_5`, 7,421 and 12,074 in `object`). The release 1.0 merge
report, in its own exposures, had none. In the flicker setting the SPD's 20 ms
makes it the larger exposure, so the plane's low values come from the SPD scaled
by the ratio and rounded, where in the release setting they come from the LPD
exactly. The report counts these apart and does not excuse them.

## Not checked

The report drives `arith.merge` and `flicker.TileMap` directly, not
`pipeline.run_frame`, and its scenes have no gray row or clear, which
`tests/model/test_flicker.py` and the top-level cases of `runs/tb-22.md` cover.
The 11.1 ms SPD is not held to the variation bar. LEDs outside the reach
(nearly locked, bands, a missed start phase, a tile corner, moving) are reported
and not judged.
