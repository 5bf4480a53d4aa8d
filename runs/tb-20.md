# A 1,278-pixel frame set from the interface guide

The case `geometry` sets the image up at a frame other than 1080p with every
timing register taken from the interface guide's *Timing for another geometry*,
*Bring-up* and register tables, not from the RTL or the specification. The frame
is 1,278 × 30 active pixels in 75 lines of 2,200 core cycles (22 µs a line,
1.65 ms a frame), the width of the guide's 1,280 × 720 example cropped to 30 rows
so that it keeps the relock limits and runs in minutes. The four sensors run at
−100, +30, +100 and −30 ppm against the oscillator at +30 ppm, for two case
frames. `model/control_cases.py --case geometry` derives the registers, refuses a
frame that breaks an allowed range or a relock limit, and writes the case through
`model/vectors.py`. The RTL testbench build plays it with `--sensor-start standby
--restart-timing --underrun-expected 0 --check-bringup`.

## Register values from the guide's rules

*S* = 4 × (9 + 1,278 / 3) = 1,740 and *R* = ⌈8/3 × (11 + 426)⌉ = 1,166.

| Register | Rule of the guide | Value |
|---|---|---|
| `H_ACTIVE` | a multiple of 6 from 12 to 1,920 | 1,278 |
| `V_ACTIVE` | 4 to `V_TOTAL` − 4 | 30 |
| `H_TOTAL` | even, ≤ 4,094, ≥ 1,478, ≥ *S* + 16 = 1,756, ≥ `TX_CYCLE` + *R* + 16 = 2,200, relock limit ≥ *S* + 364 = 2,104 | 2,200 |
| `V_TOTAL` | `V_ACTIVE` + 4 to 2,047, relock limits ≥ 75 and blanking ≤ 51 | 75 (45 lines of blanking) |
| `FSYNC_LINE` | `V_TOTAL` − 3 | 72 |
| `FSYNC_CYCLE` | 0.4 × `H_TOTAL`, rounded. *δ* = 0.00013 × 33 × 2,200 = 9.4, so the range is 0 to 2,199 (upper formula 2,615, lower −907) | 880 |
| `FSYNC_WIDTH` | 1,000 on a line longer than 1,000 cycles, within 100 to 2,199 | 1,000 |
| `TX_CYCLE` | the highest allowed: 442 to 1,024 and at most 2,200 − 1,166 − 16 = 1,018 | 1,018 |

`make geometry-rules-check` (in `make test`) runs the same rules on the guide's
1080p30 column and its two worked examples, which give the guide's values, and on
six frames that break one rule each, which are refused:

```
control_cases: PASS (1920, 1080, 2960, 1125) gives FSYNC_LINE, FSYNC_CYCLE, FSYNC_WIDTH and TX_CYCLE (1122, 1184, 1000, 1024) and FSYNC_CYCLE [0, 2871], the guide (1122, 1184, 1000, 1024) and [0, 2871]
control_cases: PASS (1278, 30, 2100, 75) refused for H_TOTAL at least S + 364: the geometry breaks the guide's rules: H_TOTAL at least S + 364
control_cases: PASS the geometry rules give the guide's 3 examples and refuse 6 broken frames
```

`TX_CYCLE` is set by the line, not by the 1,024 cap, so the case also runs the
`H_TOTAL` − *R* − 16 bound. The specification's tx FIFO formula gives a low level
of 1,273 − 9/8 × (121 + 1,278 − 1,018 − 13.3) = 859.3, and every camera showed 859.

## Checks added

`--check-bringup` is a harness option in `sim/tb/tb_main.cpp`. It times the first
frame-sync pulse of every camera from the end of the SPI frame that writes
`RESTART_TIMING` (within 1 µs of `FSYNC_LINE` + 1 lines and `FSYNC_CYCLE`
cycles), checks each later pulse a frame after the one before (within 100 ns) and
`FSYNC_WIDTH` cycles long (within 20 ns), and requires every camera to read live
by the frame start 2 × `V_TOTAL` + 1 lines after the restart, with 200 µs for the
status poll. Every row is compared with the model as in every case.

## Runs

| Run | Commit | Checks | Wall time | Result |
|---|---|---|---|---|
| 1, with the pulse interval allowed 20 ns | uncommitted, before d039d2c | 305 passed, 4 failed | 368 s | fails the pulse interval on every camera |
| `make tb-geometry` | d039d2c | 309 passed, 0 failed | 356 s (348 s simulating 7.554 ms) | passes |
| `make tb-geometry` | 551d0c5 | 309 passed, 0 failed | 393 s (386 s simulating 7.554 ms) | passes, the same figures |
| `make tb-geometry-negative` | d039d2c | 48 passed, 11 failed | 175 s | passes: fails the first live frame |
| `make tb-geometry-fsync-broken` | d039d2c | 41 passed, 18 failed | 288 s with the build | passes: fails the first pulse and the width of every camera |

Run 1 flagged every interval between pulses, although the log showed each one
1.0000 frames after the one before. The simulated clocks are whole picoseconds,
so the core clock runs about 20 ppm faster than the oscillator's +30 ppm gives,
and a frame of 1.65 ms came 33 ns short. The interval is now allowed 100 ns, far
below a line of 22 µs. Commits 3e9ac26 and 551d0c5 add the rules check and change
how the target prints its progress, and the second run of `tb-geometry` confirms
them. The negative targets were not rerun after d039d2c, because the harness, the
RTL and the case they run are unchanged since. The runs were made side by side on
the shared machine (load average 30 to 40 on 15 cores).

```
[    1.753761 ms] PASS camera 0 first frame-sync pulse 73.3868 lines after the timing restart, FSYNC_LINE + 1 lines and FSYNC_CYCLE cycles are 73.4000 (-291 ns)
[    3.544500 ms] PASS every camera live 154.786 lines after the timing restart, seen by the status poll, by the frame start 2 x V_TOTAL + 1 = 151 lines after it (+83.3 us)
[    7.553744 ms] PASS camera 0 frame-sync pulses after the restart: 4, 0 not a frame after the one before (widest error 33 ns), 0 not FSYNC_WIDTH 1000 cycles long (widest error 0 ns)
 camera  matched  DROPPED_ROWS  not sent  gray  repeated  late  rx FIFO peak  tx FIFO low
      0       60             0         0     0         0     0             4          859
```

Every row of every camera matched the model (60 each), with no gray, late or
dropped row, latency 4.06 lines and `TX_UNDERRUN` 0 after the restart and at the
end. The first pulse came 291 ns before the time taken from the end of the restart
frame, of which 33 ns is the clock rounding and the rest lies between the 48th bit
and the end of the frame. The sensors left standby at that pulse, 1.614 ms after
the restart, and the status poll saw all four cameras live 83 µs after the frame
start 151 lines after the restart, the second frame start after the pulse.

`tb-geometry-negative` writes `FSYNC_LINE` as 73, one line later than the guide
allows. The pulse followed the register (74.3868 lines), each sensor row then
started 0.6 lines before its read, less than its 1,740 cycles, and no camera was
live by 4 ms:

```
[    3.693900 ms] FAIL every camera live 161.578 lines after the timing restart, not yet, by the frame start 2 x V_TOTAL + 1 = 151 lines after it (+232.7 us)
```

`tb-geometry-fsync-broken` runs the case on a copy of `rtl/` whose pulse starts
200 cycles late and lasts 10 cycles more. It failed the first pulse (+1,709 ns)
and the width (100 ns) on every camera, and passed the first live frame.

## Gaps in the guide and their fixes

| Gap | Fix in `doc/interface.rst` | Confirmed by |
|---|---|---|
| 1. Bring-up step 8 put the first pulse `FSYNC_LINE` + 1 lines after the restart, while *Timing restart* adds `FSYNC_CYCLE` cycles | step 8 adds the `FSYNC_CYCLE` cycles | 73.3868 lines against 73.4 |
| 2. Step 9 named the event that makes a camera live but no time, so a user cannot tell a slow bring-up from a fault | step 9: with the sensors started at the first pulse, every camera is live by the frame start 2 × `V_TOTAL` + 1 lines after the restart, since the pulse comes `V_TOTAL` − 2 lines after the restart and, within the relock limits, the training locks before the second row 0 | 154.8 lines, seen 83 µs after that frame start |
| 3. Step 5 kept only the blanking of 51 lines, while the relock limits also need `H_TOTAL` ≥ *S* + 364 and `V_TOTAL` ≥ 75 | step 5 refers to the relock limits | the case's own frame, chosen to keep all three |
| 4. `FSYNC_WIDTH` "1,000, or less than `H_TOTAL` on a shorter line" left the value open on a short line, and the sensor's pulse of 1,000 ns read like the value 1,000 | the value is `H_TOTAL` − 1 on a line of 1,000 cycles or less, and the 1,000 ns pulse is named as `FSYNC_WIDTH` 100 | the register table gives core cycles. A short line was not run |

The case writer's own `make_geometry` scales `FSYNC_WIDTH` with the line (743 at
2,200 cycles) instead of writing the guide's 1,000. The case replaces it, and
`model/vectors.py` is left as it is.

## Not run or not checked

- The guide's examples at full height (720 or 1,080 rows), and any frame that
  breaks a relock limit. The case is 30 rows high.
- A line of 1,000 cycles or less, so fix 4 rests on the register table.
- The bound of gap 2 was seen at one geometry only. A training that ended before
  the sensor's first row 0 would give a live camera one frame earlier, which the
  check allows.
- The sensor's I2C set-up (slave mode, window, line and frame) is not modelled.
  The sensor models take the frame-sync pulse and the plan's geometry.
- The case is not in `tb-ci`: at about 6 minutes of wall time on the shared
  machine it is over the 3 minutes that the CI stage allows a case, so it runs in
  `make full` with its two negative targets.
