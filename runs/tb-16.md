# Bring-up with 888 lines of vertical blanking

The case `bringup_long_blanking` is the bring-up case of `runs/tb-15.md` with the
geometry of its first run: 48 × 12 active pixels in 900 lines of 400 core cycles
(4 µs a line, 3.6 ms a frame), so 888 lines of vertical blanking. The cable of
camera 2 drops in case frame 1 row 4 and is connected again in frame 2 row 3, as
in that first run. Everything else is the bring-up case: the sequence, the
calibration image, the statistics windows, the sensor clocks and the checks.
`make tb-bringup-long-blanking` runs it, and `make full` runs it as a stage.

It fails, and it stays in as a listed miss of the requirement that a lost camera
relocks within two frames of reconnection. It is not a negative test: the target
runs the case as it is, and it will pass once the RTL meets the requirement for
this geometry.

## Runs

| Run | Simulator | Checks | Wall time |
|---|---|---|---|
| `make tb-bringup-long-blanking` at 19c6bdb | `build/tbctrl`, built with `verilator -j 3` | 369 passed, 25 failed | 1,767 s (29 min 28 s with make) |
| the same case with the link monitor state probe | the `tbctrl` build plus `-DTB_LINK_STATE` | 372 passed, 25 failed | 1,796 s |
| `make tb-bringup` at 19c6bdb, for comparison | `build/tbctrl` | 17,350 passed, 4 failed | 1,527 s |

The second run used the RTL and harness of 19c6bdb, built by hand with the
command of `$(TBC_SIM)` and `-DTB_LINK_STATE -CFLAGS -DTB_LINK_STATE` added, and
the plan and control file that `run_control_case.sh` writes. Its three extra
checks are the probe's own (cameras 0, 1 and 3 stayed `LIVE` once every camera was
live). It has no make target. Both runs were made side by side on the shared
machine at 1.17 and 1.15 ms per wall minute.

## Result

Of the 25 failures, 21 come from the relock and 4 do not:

| Check | Failures | Cause |
|---|---|---|
| camera 2 rows of case frame 4, each gray with camera valid clear | 12 | not live two frames after the reconnection |
| rows that differ from the model, unexpected gray rows (totals of the above) | 2 | the same |
| camera 2 live again after the reconnection | 1 | the same |
| `RELOCKED` interrupt of camera 2, and its `CAM_STATUS` | 2 | the same |
| `CAM_STATUS` of camera 2 live and not lost at the end (0x14b) | 1 | the same |
| statistics of camera 2 in case frames 3 and 4, and their total | 3 | the same |
| `H_ACTIVE` held 3,000 ns before each row start, cameras 0 to 3 | 4 | one read 2,986 ns after the geometry write at 2.4676 ms, before any video |

The deadline of the two frames was 31.273480 ms. The first row read after it,
row 0 of case frame 4, went out gray:

```
[   24.073480 ms] camera 2 cable reconnects in frame 2 row 3
[   24.073480 ms] camera 2 must be live on every row sent after 31273.480 us (0 lines and two frames after the contact)
[   31.278920 ms] FAIL camera 2 frame 4 row 0: 48 pixel words differ, status, CRC, unexpected gray row
[   34.440482 ms] FAIL camera 2 live and not lost at the end (CAM_STATUS 0000014b)
[   34.470182 ms] FAIL camera 2 live again from case frame -1 row -1, 0 gray rows after that
[   34.470182 ms] FAIL camera 2: 0 RELOCKED interrupt, irq_n low -24073.5 us (-6.687 frames) after the reconnection, served -24073.5 us after it
369 passed, 25 failed
```

The frame 3 statistics of camera 2 are judged against the model because the
bring-up case expects the camera live from frame 3. That is stricter than the
requirement, which allows gray rows up to frame 4 row 3, so only frame 4's
failures are misses of the requirement itself.

Every other check passed: cameras 0, 1 and 3 matched the model in all 60 rows,
had no `LOST` or `RELOCKED` interrupt and read `DROPPED_ROWS` 0, the `LOST`
service of camera 2 came 3.01 lines after the drop, and the I2C, flash, SPI and
output link checks had no violation.

The four `H_ACTIVE` failures are not from the blanking. The geometry write
before the timing restart changes `H_ACTIVE` 2,986.52 ns before a row start reads
it, 13 ns short of the 3,000 ns that the crossing check requires. `make
tb-bringup` on the same build fails the same four checks and no other, with camera
2 live again from case frame 3 row 0, so the bring-up case no longer passes as in
`runs/tb-15.md`, whose run 2 was made on a tree without this check (it came with
b5ac744 on another branch).

## Cause

The state log shows camera 2 restarting its training every 64 lines through the
blanking, 28 times between the reconnection and the lock:

```
[   24.075135 ms] link monitor camera 2: NOCLOCK -> RESTART
[   24.075795 ms] link monitor camera 2: RESTART -> TRAIN
[   24.331472 ms] link monitor camera 2: TRAIN -> RESTART
[   24.332132 ms] link monitor camera 2: RESTART -> TRAIN
...
[   27.403318 ms] link monitor camera 2: TRAIN -> RESTART
[   27.403978 ms] link monitor camera 2: RESTART -> TRAIN
[   27.659305 ms] link monitor camera 2: TRAIN -> RESTART
[   27.659965 ms] link monitor camera 2: RESTART -> TRAIN
[   27.915293 ms] link monitor camera 2: TRAIN -> RESTART
...
[   31.243126 ms] link monitor camera 2: TRAIN -> RESTART
[   31.243786 ms] link monitor camera 2: RESTART -> TRAIN
[   31.289324 ms] link monitor camera 2: TRAIN -> WAIT
```

In `link_monitor.v` the retry counts every master line start from the entry to
`TRAIN`, in blanking too, and leaves for `RESTART` at the 64th:

```
    wire      retry_expired = lines == RETRY_LINES;
        if (line_start && !retry_expired)
            lines <= lines + 7'd1;
                TRAIN:
                    if (rx_locked) begin
                        state <= WAIT;
                    end else if (retry_expired) begin
```

`rx_locked` comes only after a complete good row (`row_good` of `rx_row_decode.v`
moves `lvds_rx` to `STATE_LOCKED`), and `WAIT` goes to `LIVE` only at a master
frame start after a complete row 0. A retry starts 0.66 µs after a line start
(the four 16-cycle steps of `rx_clock_seq.v`), so the retries repeat every
64 lines, and because 900 = 14 × 64 + 4, each frame's first retry near the rows
starts 4 lines earlier than the one of the frame before. The sensor rows of each
frame begin one line after the frame-sync pulse.

| Case frame | Row 0 starts (ms) | Retry that reaches the rows starts | Outcome |
|---|---|---|---|
| 2, reconnection in row 3 | 24.061065 | 24.075795, in row 3 | 29.8 µs to the last SPD row of the frame, too short for a training, expired |
| 3 | 27.660885 | 27.659965, 0.23 lines before row 0 | all 12 rows arrive during the training, which has not ended when the last SPD row starts 45.4 µs after the entry, expired |
| 4 | 31.260705 | 31.243786, 4.2 lines before row 0 | locked on row 7, in `WAIT` for row 0 of frame 5 |

The retry before frame 3's ended 27.659305 ms, 1.58 µs before row 0 started. A
lock in frame 3 would have made the camera live at the frame 4 start, before the
deadline. The lock in frame 4 makes it live at the frame 5 start (about 34.87 ms,
3.0 frames after the reconnection), which the case does not reach. At bring-up
the same pattern cost a frame: the first training began 1.6 µs before row 0 of
the sensors' first frame and expired, 14 retries followed, and the cameras locked
at 9.6824 to 9.6864 ms in the next frame and went live at 13.268005 ms.

Two trainings that began in the blanking and overlapped the first rows give the
training time with these 48-pixel rows. Each locked on an LPD row, so its training
ended after the SPD row before it had started and before that LPD row started,
which puts each training at 41.4 to 44.9 µs (10.4 to 11.2 lines):

| Training | Entry | Row 0 | `TRAIN -> WAIT` | Locked on |
|---|---|---|---|---|
| bring-up, camera 2 | 9.640866 | 9.661785 | 9.686404 | row 6 LPD |
| after the reconnection | 31.243786 | 31.260705 | 31.289324 | row 7 LPD |

## Limit on the vertical blanking

A training locks on the first complete LPD or SPD row that starts after it ends,
and the retry expires at the 64th line start after the entry. A retry therefore
lasts more than 63 lines (64 lines less 0.66 µs in a run of retries). The worst
case for one training is an end just after the SPD row of the last active row has
started. The next row that it can lock on is the LPD row 0 of the next frame,
which ends *B* + 1 lines later, where *B* is `V_TOTAL` − `V_ACTIVE`. Every
training, whatever its phase, therefore locks within its retry when

*T* + (*B* + 1) × *L* < 63 × *L*,

with *T* the training time and *L* the line time. The synchronizers to the core
domain add about 0.12 µs, and ±100 ppm of sensor clock move the rows by less than
0.01 lines, both below the rounding.

| Geometry | *L* | *T* | Largest *B* |
|---|---|---|---|
| 1080p defaults | 29.6 µs | up to 0.3 ms while full-size rows arrive (the specification's *Cable loss and relock*), 10.14 lines | 51 lines |
| this case, 48-pixel rows | 4.0 µs | more than 45.4 µs (11.4 lines) when all 12 rows arrive during it | at most 50 lines |

With every training locking, the relock takes at most 1.7 µs of clock-present
detection and 0.66 µs of restart, one retry of 64 lines, one frame until a row 0
and 1.6 lines to the master frame start. That is within two frames for any frame
of more than 66 lines. The defaults (45 lines) and the bring-up case (40 lines) are
inside the limit. The interface guide asked for under 64 lines, which did not
allow for the training, so its step 5 and the paragraph after the bring-up table
now give 51 lines.

For the case geometry the figure is an upper bound only, because the training
time with 48-pixel rows was not measured beyond what the runs show. A blanking
above the limit does not always fail. The training that reaches the rows of a
frame also locks if enough rows remain after it ends, which by the same terms
needs about `V_ACTIVE` ≥ 3 + *T* / *L* rows (14 at 1080p), so a geometry with many
active rows relocks within two frames with any blanking. That follows from the
RTL and was not run.

## RTL fix, not made

The retry should not run while nothing can arrive. Two changes would do it, each
in `link_monitor.v`:

- Count only the line starts of the master active window (`active_row`, which
  the monitor already forms for the row watchdog). A training that ends in the
  blanking then waits for the rows with its count held. In a frame with fewer
  than 64 active rows a failed training would retry only after several frames,
  which `staggered_reconnect` (12 active rows in 18 lines, lane 2 80 lines late)
  would have to show still relocking in two frames.
- Count only while the receiver trains, and once `RX_STATE` shows `ALIGN`, count
  only active lines. This keeps the 64-line retry for a training that finds no eye
  (a lane still open) and lets a trained link wait out any blanking. The monitor
  needs `rx_state` of `lvds_rx` as an input.

Either fix must be run against `bringup_long_blanking`, which should then pass,
the event cases `cable_drop`, `staggered_reconnect` and `reset_rx`, and the
bring-up case.

## Not run or not checked

- No RTL was changed and no fix was tried.
- The case was run once with each build. It was not run from a clean clone.
- The training time at 1080p is the specification's bound, not a figure from
  this run, and no case with a blanking between 41 and 887 lines was run, so the
  limit of 51 lines rests on the arithmetic above.
- The `H_ACTIVE` failures of both bring-up cases were not analysed beyond the log
  line, and no fix was tried.
