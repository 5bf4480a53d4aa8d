# Planted bugs in the LED-flicker RTL

The table's eight rows were all drawn before the LED-flicker mode, so none of its RTL carried a
fault. `draw.py` could only draw from every RTL file at once, and it stopped before drawing
anything, because `rtl/common/delay_line.v` and `rtl/stats/*.v` had no check named. The script
now names `unit-merge unit-recon` for `delay_line`, `unit-stats` for the statistics,
`unit-flicker` for `flicker_tiles`, `unit-merge unit-flicker` for `hdr_merge` and `tb-smoke`
for `camera_channel`, and takes `--files` and `--since`, which limit the RTL rows to some files
and to the lines that `git diff` shows added or changed after a commit. The seed and the stream
are unchanged.

The draw at commit 7b17a39, committed alone as 67aca7d before any run:

```
make mutants-draw DRAW_RTL=6 DRAW_FLOW=0 DRAW_SINCE=5919701 \
    DRAW_FILES="rtl/merge/flicker_tiles.v rtl/merge/hdr_merge.v rtl/top/camera_channel.v"
draw: 100 RTL lines and 129 constraint and flow lines can take a fault
draw: M9 rtl/merge/flicker_tiles.v:253 constant, checked by unit-flicker
draw: M10 rtl/top/camera_channel.v:410 logic-swap, checked by tb-smoke
draw: M11 rtl/merge/flicker_tiles.v:59 logic-swap, checked by unit-flicker
draw: M12 rtl/top/camera_channel.v:433 constant, checked by tb-smoke
draw: M13 rtl/merge/flicker_tiles.v:125 logic-swap, checked by unit-flicker
draw: M14 rtl/merge/flicker_tiles.v:225 logic-swap, checked by unit-flicker
```

Commit 5919701 is release 1.0. Of the 100 lines, 76 are in `flicker_tiles`, 16 in `hdr_merge`
and 8 in `camera_channel`. No `hdr_merge` line was drawn.

## Results

`make mutants MUTANT_JOBS=3` at de930c1 (Verilator 5.046, load about 14) caught the four tile
map faults and missed both camera channel faults:

```
mutants: M9: caught after 167 s, unit-flicker failed: 5 passed, 17466 failed
mutants: M11: caught after 276 s, unit-flicker failed: 30750 passed, 115 failed
mutants: M12: MISSED after 293 s, tb-smoke passed with the fault planted
mutants: M10: MISSED after 330 s, tb-smoke passed with the fault planted
11 passed, 2 failed
```

| Row | Line | Fault | Check | Result |
|---|---|---|---|---|
| M9 | `flicker_tiles.v:253` | the walk never starts | `unit-flicker` | caught, one tile: 17,466 failed |
| M10 | `camera_channel.v:410` | the map clears only on a timing restart and a relock together | `tb-smoke` | missed |
| M11 | `flicker_tiles.v:59` | a frame counts whenever no clear is requested | `unit-flicker` | caught, three tiles: 115 failed from frame 17, whose sof comes inside the clear |
| M12 | `camera_channel.v:433` | the tile count starts at 1 | `tb-smoke` | missed |
| M13 | `flicker_tiles.v:125` | a walk starts at every tracked site | `unit-flicker` | caught, one tile: 22,797 failed |
| M14 | `flicker_tiles.v:225` | a walk writes no history or ACTIVE | `unit-flicker` | caught, one tile: 17,463 failed |

Neither miss is an equivalent fault. M10 keeps the tile history of another geometry or cable
session after a timing restart or a relock, and M12 makes `ACTIVE_TILES` read one more than the
count, and 1 with the mode off. `tb-smoke` runs the mode off and never reads `FLICKER_STATUS`,
`unit-ctrl` drives the count from a stand-in, and no top-level case runs the mode yet. Both rows
are marked `outside-ci` (a6df59d) with that reason, and stay listed until a top-level case with
the mode on catches them.

`run.py` let every clean check start at once whatever `--jobs` said, seven make runs at the
start of a full run. Since de930c1 every make run, clean or planted, takes one job.

`make mutants MUTANT_JOBS=3` at a6df59d, with M10 and M12 listed and not run:

```
mutants: 11 faults from tests/mutations.csv, copies of HEAD in .../build/mutants, 3 at a time
mutants: report in /work/wt/mutation/build/mutants/report.csv, 299 s in all
11 passed, 0 failed
```

| Figure | Before (8840da3, 5358872) | This run (a6df59d) |
|---|---|---|
| Rows in the table | 8 | 14 |
| Active rows caught | 7 of 7 | 11 of 11 |
| Rows in LED-flicker RTL | 0 | 6, 4 active |
| Listed outside CI | 0 | 2 (M10, M12) |
| Wall time of `make mutants` | 148 s, 12 jobs | 299 s, 3 jobs |

CI runs the rows one make run at a time (`CI_MUTANT_JOBS=1`). `make ci-mutants MUTANT_JOBS=1`
at a6df59d passed the lookup check and caught 11 of 11 in 678 s, against 150 to 205 s for the
seven rows before (`runs/tb-9.md`). The four `unit-flicker` rows and its clean run take about
80 s each, most of it the 2,046-site case, and the clean checks no longer run beside the first
fault. The stage stays shorter than `tb-ci` (973 s at three jobs, `runs/tb-19.md`), but CI as a
whole was not run here.

## Not checked

No `hdr_merge` line was drawn, so the flicker lines of the merge carry no planted fault. The
rows of `camera_channel` are caught by no check. `flicker-report`, the model tests of the mode
and the top-level flicker cases are not in the repository yet and were not run here.
