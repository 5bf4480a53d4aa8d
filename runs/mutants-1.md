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

Commit 5919701 is release 1.0. Of the 100 lines, 79 are in `flicker_tiles`, 13 in `hdr_merge`
and 8 in `camera_channel`. No `hdr_merge` line was drawn, so a further draw of two rows from
its 13 lines followed at a1b8516, committed alone as 085af96:

```
make mutants-draw DRAW_RTL=2 DRAW_FLOW=0 DRAW_FILES=rtl/merge/hdr_merge.v DRAW_SINCE=5919701
draw: M15 rtl/merge/hdr_merge.v:460 concat-swap, checked by unit-merge unit-flicker
draw: M16 rtl/merge/hdr_merge.v:356 constant, checked by unit-merge unit-flicker
```

## Results

`make mutants MUTANT_JOBS=3` at de930c1 (Verilator 5.046, load about 14) caught the four tile
map faults and missed both camera channel faults, and `run.py --only M15 M16 --jobs 3` at
085af96 caught M15 and missed M16:

```
mutants: M9: caught after 167 s, unit-flicker failed: 5 passed, 17466 failed
mutants: M11: caught after 276 s, unit-flicker failed: 30750 passed, 115 failed
mutants: M12: MISSED after 293 s, tb-smoke passed with the fault planted
mutants: M10: MISSED after 330 s, tb-smoke passed with the fault planted
11 passed, 2 failed
mutants: M15: caught after 132 s, unit-merge unit-flicker failed: 7340 passed, 9828 failed
1 passed, 1 failed
```

| Row | Line | Fault | Check | Result |
|---|---|---|---|---|
| M9 | `flicker_tiles.v:253` | the walk never starts | `unit-flicker` | caught, one tile: 17,466 failed |
| M10 | `camera_channel.v:410` | the map clears only on a timing restart and a relock together | `tb-smoke` | missed |
| M11 | `flicker_tiles.v:59` | a frame counts whenever no clear is requested | `unit-flicker` | caught, three tiles: 115 failed from frame 17, whose sof comes inside the clear |
| M12 | `camera_channel.v:433` | the tile count starts at 1 | `tb-smoke` | missed |
| M13 | `flicker_tiles.v:125` | a walk starts at every tracked site | `unit-flicker` | caught, one tile: 22,797 failed |
| M14 | `flicker_tiles.v:225` | neither a walk nor a clear writes the history and ACTIVE | `unit-flicker` | caught, one tile: 17,463 failed |
| M15 | `hdr_merge.v:460` | the saturated and floored bits swapped out of the weights ring | `unit-merge unit-flicker` | caught, `unit-merge`: 9,828 failed |
| M16 | `hdr_merge.v:356` | a quiet site's mantissa is 1, not 0 | `unit-merge unit-flicker` | missed |

No miss is an equivalent fault. M10 keeps the tile history of another geometry or cable
session after a timing restart or a relock, and M12 makes `ACTIVE_TILES` read one more than the
count, and 1 with the mode off. `tb-smoke` runs the mode off and never reads `FLICKER_STATUS`,
`unit-ctrl` drives the count from a stand-in, and no top-level case runs the mode yet. Both rows
are marked `outside-ci` (a6df59d) with that reason, and stay listed until a top-level case with
the mode on catches them. M16 gives a quiet site an index of at most 4,095 instead of 0, so its
`MARGIN` compare changes at a `MARGIN` of 1 to 15 alone. The merge-level test of `unit-flicker`
runs `MARGIN` 0, which every site reaches, `unit-merge` runs the mode off, and the reset value is
16. M16 is marked `outside-ci` too (6bd94c6), until a merge test with quiet sites at a `MARGIN`
below 16 catches it.

`run.py` let every clean check start at once whatever `--jobs` said, seven make runs at the
start of a full run. Since de930c1 every make run, clean or planted, takes one job.

`make mutants MUTANT_JOBS=3` caught 11 of 11 in 299 s at a6df59d, with M10 and M12 listed and
not run, and at 6bd94c6, with M16 listed too:

```
mutants: 12 faults from tests/mutations.csv, copies of HEAD in .../build/mutants, 3 at a time
mutants: M15: caught after 182 s, unit-merge unit-flicker failed: 7340 passed, 9828 failed
mutants: report in .../build/mutants/report.csv, 308 s in all
12 passed, 0 failed
```

After `main` was merged (764c66e), the same command caught 12 of 12 again in 219 s.

| Figure | Before (5358872) | After (6bd94c6) |
|---|---|---|
| Rows in the table | 8 | 16 |
| Active rows caught | 7 of 7 | 12 of 12 |
| Rows in LED-flicker RTL | 0 | 8, 5 active |
| Listed outside CI | 0 | 3 (M10, M12, M16) |
| Wall time of `make mutants` | 148 s, 12 jobs | 308 s, 3 jobs |

CI runs the rows one make run at a time (`CI_MUTANT_JOBS=1`). `make ci-mutants MUTANT_JOBS=1`
passed the lookup check and caught 11 of 11 in 678 s at a6df59d and 12 of 12 in 591 s at
6bd94c6, with the machine shared, against 150 to 205 s for the seven rows before
(`runs/tb-9.md`). Each `unit-flicker` run takes about 80 s, nearly all of it building its four
testbenches (their runs take 8.4 s), and the clean checks no longer run beside the first fault.
The stage stays shorter than `tb-ci` (973 s at three jobs, `runs/tb-19.md`), but CI as a whole
was not run here.

## Not checked

M10, M12 and M16 are caught by no check. The top-level flicker cases and a merge test against
the model on flicker scenes are not in the repository yet. The flicker report and the model
tests of the mode were not run here.

# Camera channel faults on the LED-flicker cases, and M16 in the merge

Four top-level LED-flicker cases now exist (`runs/tb-22.md`), and each reads
`FLICKER_STATUS` of every camera in every frame. M10 now names
`tb-flicker_relock`, in which camera 2 relocks with an active tile, and M12
names `tb-flicker_reset` (5ea4562). Any case that reads the status catches M12,
because its count reads one more from the first frame on. `tb-flicker_reset`
also takes the count's reset through a pipeline reset.

`python3 scripts/mutation/run.py --only M10 M12 --jobs 4` at 5ea4562 (Verilator
5.046, load 9 to 17 when sampled) caught both in 801 s:

```
mutants: clean copy: tb-flicker_reset passed in 336 s
mutants: clean copy: tb-flicker_relock passed in 387 s
mutants: M12: caught after 711 s, tb-flicker_reset failed: [    1.346593 ms] FAIL camera 2 frame 0 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 0 (32d reads 00000001)
mutants: M10: caught after 800 s, tb-flicker_relock failed: [    4.370431 ms] FAIL camera 2 frame 9 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 0 (32d reads 00000001)
2 passed, 0 failed
```

M10 fails as `tb-flicker-relock-broken` does (4,776 passed, 47 failed). Camera
2 keeps its tile through the gray frames, its reads of frames 9 to 14 return 1,
and 40 rows of frames 11 and 14 differ (995 pixel words). No check of another
camera fails. M12 fails the 60 `ACTIVE_TILES` reads (4 cameras, 15
frames) and nothing else (3,967 passed, 60 failed). The planted make runs took
413 s and 375 s, each a testbench build and the case.

While that run was going, a first start of `make ci-mutants` used the same
`build/mutants` folder and removed the clean copy's folder (and the logs of
its two checks) before it was stopped. Both clean checks had passed a few
seconds before, and the planted copies were not touched. The run above is
therefore kept, and its clean logs are lost. `ci-mutants` was then run with
`MUTANT_BUILD=build/mutants-ci`.

## Where the two rows run

Run one at a time as CI runs the planted bugs, the two rows need both clean
checks and both faults, 336 + 387 + 375 + 413 = 1,511 s. CI aims at 20 minutes
in all, with its stages side by side in four jobs, `tb-ci` for about 15 minutes
and `ci-mutants` for about 10, so another 25 minutes of make runs cannot fit. No
shorter case catches M10, which needs an active tile before the relock (frame 5)
and the read of the first live frame (frame 9). M12 shows at the first status
read, so a short case that reads it would do, but the faults would still cost a
top-level build and run each, which CI has no room for either.

The table gained a status `full`. `run.py --status full` runs those rows, and a
run of the active rows lists them with their reason and does not run them.
`make full-mutants` runs them with up to four make runs (`FULL_MUTANT_JOBS`) in
`build/mutants-full` and is a stage of `make full`. `draw.py --mark-full` marks
a row. M10 and M12 are marked `full` (e29a3f8), with the run time as the reason.

`make full-mutants` at e29a3f8 (four jobs, with nothing else of this work
running) passed the lookup check and caught both rows in 751 s (752 s for the
target), with the same failures as the run above:

```
mutants: clean copy: tb-flicker_reset passed in 343 s
mutants: clean copy: tb-flicker_relock passed in 413 s
mutants: M12: caught after 645 s, tb-flicker_reset failed: [    1.346593 ms] FAIL camera 2 frame 0 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 0 (32d reads 00000001)
mutants: M10: caught after 751 s, tb-flicker_relock failed: [    4.370431 ms] FAIL camera 2 frame 9 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 0 (32d reads 00000001)
2 passed, 0 failed
```

`mutants-lookup` now also requires that `--status full` takes the `full` row of
its table alone, that a run of the active rows lists it without running it,
and that `--status full` fails on a table with no such row. With `run.py`
changed to take both statuses in every run, those three checks failed:

```
mutants-lookup: FAIL --status full takes the full row alone
mutants-lookup: FAIL a run of the active rows lists the full row and does not run it
mutants-lookup: FAIL --status full fails with no full row
mutants-lookup: FAIL, 3 failed
```

## M16

The merge-level flicker test of `unit-flicker` runs with the noise table left
empty, so every index is 0 and `MARGIN` 0 is the only margin it can test. It now
runs a second time at `MARGIN` 2 with the default noise table (3c05d84). The SPD
code of 48 takes entry 3 (*T* of 1,887), the lit tile has PS 500 codes from PL,
above it in frames 0 and 2 and below it in frame 3, and the rows from 64 on
have PS one code above PL in frames 0, 2 and 3. By the specification those rows
are quiet, their index is 0 and below the margin, so tiles (0, 1) and (1, 1)
must stay clear and none of their sites may take PS alone. With M16 a quiet
site's index is 555 (whole part 2), so they do both:

```
flicker-merge: 4864 sites took PS alone, 4096 expected
flicker-merge: tile (0, 1) word 21600, tile (1, 1) word 21600, quiet sites counted as dark at margin 2
37248 passed, 770 failed
```

On the tree committed as 3c05d84, `make unit-flicker` passed in 61 s (the new
run 38,016 passed, 0 failed), and `make unit-flicker-sign-bad`, which builds the
test at its default `MARGIN` 0, still failed on its striped tile as it must.

M16 is active with `unit-flicker` as its check. `unit-merge` was dropped from its
check, because it runs the mode off and cannot see the fault. With the default
table's largest inverse (35,564) a quiet site under M16 reaches a whole part of
2 at most, so a test on that table can catch it at a `MARGIN` of 1 or 2 only.

## CI run

`make ci-mutants MUTANT_JOBS=1 MUTANT_BUILD=build/mutants-ci` at e29a3f8 passed
the lookup check and caught 13 of 13 active rows in 631 s (632 s for the
target), for its first 7 minutes beside the two top-level faults above:

```
mutants: M10: listed for make full and not run here (Checked by tb-flicker_relock, ...)
mutants: M12: listed for make full and not run here (Checked by tb-flicker_reset, ...)
mutants: M15: caught after 451 s, unit-merge unit-flicker failed: 7340 passed, 9828 failed
mutants: M16: caught after 631 s, unit-flicker failed: 37248 passed, 770 failed
13 passed, 0 failed
```

M15 is caught at its new line (485) with the same 9,828 failures as before.
Each `unit-flicker` run now builds one more testbench. Its clean run took 59 s
here against about 80 s in the earlier runs, so the load hides the added cost.

| Figure | Before | After (e29a3f8) |
|---|---|---|
| Active rows caught in CI | 12 of 12 (764c66e) | 13 of 13 |
| Rows run in `make full` | none | 2 (M10, M12), both caught, 751 s at four jobs |
| Listed outside CI, caught by no check | 3 (M10, M12, M16) | none |
| Wall time of `ci-mutants`, one job | 591 s (6bd94c6) | 631 s |

## Not run

- `make ci` and `make full` as a whole (`full-mutants` ran alone). The CI time with one more `unit-flicker`
  testbench was measured in `ci-mutants` alone, and `make test` did not run as
  a whole.
- A quiet site at a `MARGIN` of 3 to 15, which needs a noise table with a
  smaller *T* than the default gives.
- The clean logs of the first `--only M10 M12` run, which were removed as
  described above.
