# Link monitor retry held to the active window

`runs/tb-16.md` found that the link monitor restarted every training 64 lines
after its entry, in the vertical blanking too, so a receiver that had trained in
a long blanking was restarted again and again while no row could arrive. With
888 lines of blanking camera 2 of `bringup_long_blanking` was not live two frames
after its reconnection, and the interface guide limited the blanking to 51 lines.

## Fix

`link_monitor.v` still counts every line start from the entry to `TRAIN`, but
takes an expired retry only while the master timing reads an active row
(`read_row < v_active`, the compare that the row watchdog already uses, now also
registered into `active_line`):

```
                    end else if (retry_expired && active_line) begin
```

A retry that expires in the blanking waits for master row 0. Sensor row 0 leads
its read by 1.6 lines, so a receiver that trained in the blanking has locked on
it by then and is in `WAIT`. The specification's *Relock budget* derives the
bounds at any `V_TOTAL`: (`V_TOTAL` + 1.6) lines, the training and 2.4 µs when
every pair connects at once, and 64 + *B* lines more after a retry. At 1080p
with 1,080 active rows and `V_TOTAL` 2,047 these are 61.0 and 91.5 ms against
two frames of 121.2 ms. A relock that needs a retry stays within two frames only
with 76 active rows or more at the 1080p line time.

Counting only active lines, the other rule considered, would stretch a retry
over several short frames (64 lines are 5.3 frames of 12 active rows), which
`staggered_reconnect` and its `retry` check would not meet.

Out of context, `link_monitor` grows from 76 to 80 LUT4 and 37 to 38
flip-flops, and nextpnr gives 262.05 and 252.97 MHz on seed 1 (both with the
critical path from `present` through the state logic, not the compare). The whole
design at c7bd509 (`make build/top/seed1/routed.config build/top/seed2/routed.config`,
37 min 49 s) meets every clock with no hold violation on the two seeds with the
least core margin in `runs/pnr-9.md`:

| Clock | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| `clk_core` (100.01 MHz) | 104.91 | 113.47 | 105.05 | 109.23 |
| `clk_ctrl` (50.00 MHz) | 61.68 | 61.56 | 62.87 | 60.74 |
| worst receive SCLK (150.01 MHz) | 178.22 | 169.66 | 179.47 | 178.44 |
| worst transmit SCLK (150.01 MHz) | 194.48 | 190.22 | 167.31 | 196.97 |

The core gain is the placer's, since a change of one flip-flop moves the whole
placement. `timing_summary.py` passes on both seeds.

## Runs

The top-level runs are at 708fcc1, which holds the RTL change and the case, with
the make targets of c7bd509 not yet committed. The unit runs are at c7bd509. The
event and control builds used `verilator -j 4`. The machine was shared, at a
load of about 36, so the simulators ran at 0.35 to 0.76 ms per wall minute,
against about 1.2 in `runs/tb-16.md`.

| Target | Result | Wall time |
|---|---|---|
| `make tb-bringup-long-blanking` | 394 passed, 0 failed | 2,824 s run, 48 min 13 s with make |
| `make tb-relock-long-frame` | 161 passed, 0 failed, 0 restarts and 1 lock of camera 2 after the contact | 3,938 s run, 65 min 40 s with make |
| `make tb-relock-long-frame-broken` | 151 passed, 10 failed, 80 restarts and no lock, caught | 4,590 s run, 77 min 38 s with the build |
| `make tb-cable_drop` | 454 passed, 0 failed | 93 s run |
| `make tb-staggered_reconnect` | 938 passed, 0 failed | 312 s run |
| `make tb-single_drop` | 206 passed, 0 failed | 103 s run |
| `make unit-rx` | every case passed, `rx_check` 81 passed, 0 failed on the last | 1 min 18 s |
| `make unit-link` | 320 passed, 0 failed (64 per geometry) | 1 min 39 s |
| `make unit-link-broken` | 28 passed, 36 failed (2,047 lines, 6 active), 34 passed, 30 failed (900 lines, 12 active), caught | 53 s |
| `make sim-4state` | `absent` and `idle` 36 passed, 0 failed each, the broken copy caught | 2 min 23 s |
| `make lint` | passes | 11 s |

The three event cases keep their 6 lines of blanking, within the 45 of the
specification's 1080p frame, and give the check counts of `runs/release-1.md`. In `staggered_reconnect` the retry that lane 2's late
contact needs expired at master line 14 of case frame 9, in the blanking, and was
taken at master row 0 of frame 10, 4 lines later and 45.8 µs before the `retry`
check:

```
[    1.151011 ms] link monitor camera 3: TRAIN -> RESTART
[    1.196803 ms] PASS camera 3 link monitor went from TRAIN to RESTART 1 times between 877.013 and 1196.803 us: camera 3 retried its training while lane 2 was open
[    1.799979 ms] PASS camera 3 live again from case frame 12 row 0, 0 gray rows after that
```

## Before and after

| Case | Before (`runs/tb-16.md`) | After |
|---|---|---|
| `bringup_long_blanking` | 369 passed, 25 failed; camera 2 restarted 28 times, not live two frames after the contact | 394 passed, 0 failed; camera 2 live again from case frame 3 row 0, 3.61 ms (1.0 frame) after the contact |
| `relock_long_frame` (6 active rows in 2,047 lines), on the copy with the old rule before | 151 passed, 10 failed; camera 2 restarted 80 times and was not live 20.6 ms (2.5 frames) after the contact | 161 passed, 0 failed; one training of 1,027.5 lines, live again from case frame 1 row 0, 4.12 ms (0.50 frame) after the contact |
| `unit-link`, 2,047 lines, 6 active | 36 misses, up to 213 restarts and 6.69 frames for one reconnection | 0 misses, no restart with every pair, worst 1.004 frames |

`tb-bringup-long-blanking` also passes its four `H_ACTIVE` checks, which
`runs/tb-17.md` fixed on another branch. `RELOCKED` of camera 2 came at
24.077545 ms, and the case's statistics of 20 of 20 frames were as expected:

```
[   20.473660 ms] camera 2 cable reconnects in frame 2 row 3
[   20.473660 ms] camera 2 must be live on every row sent after 27673.660 us (0 lines and two frames after the contact)
[   24.077545 ms] control: camera 2 RELOCKED interrupt
[   24.079280 ms] camera 2 live again from frame 3 row 0, 23 gray rows after the event
394 passed, 0 failed
```

## The 2,047-line case

`relock_long_frame` keeps the 48-pixel rows and 4 µs lines of the event cases,
with 6 active rows in 2,047 lines, so the model and the run stay short and the
blanking is the largest that `V_TOTAL` allows (2,041 lines). Camera 2 loses its
cable in case frame 0 row 2 and regains it in line 1,019, 1,028 lines before the
next row 0. With the fix its training runs to the row without a restart:

```
[   28.775430 ms] camera 2 cable reconnects in frame 0 line 1019 (vertical blanking)
[   28.775430 ms] camera 2 must be live on every row sent after 45151.430 us (0 lines and two frames after the contact)
[   28.777759 ms] link monitor camera 2: RESTART -> TRAIN
[   32.887624 ms] link monitor camera 2: TRAIN -> WAIT
[   32.893404 ms] link monitor camera 2: WAIT -> LIVE
[   32.905219 ms] camera 2 live again from frame 1 row 0, 6 gray rows after the event
tb: camera 2 after its reconnection: 0 restarts, 1 locks; 161 passed, 0 failed
```

The contact line is chosen so that the old rule's retries, every 64 lines from the
entry to `TRAIN`, start just before row 0, where a training (11.4 lines with
these rows) cannot end before the last row has started. The frame is one line
short of 32 retries, so the start moves a line later in each frame. In the run on
the copy they started 3.27, 2.31 and 1.35 lines before row 0 of case frames 1 to 3
(row 0 taken 2.1 lines before the drop, in frames of 8.18775 ms), and camera 2
never locked:

```
[   36.963011 ms] camera 2 must be live on every row sent after 53339.011 us (0 lines and two frames after the contact)
[   57.467991 ms] FAIL camera 2 frame 3 row 0: 48 pixel words differ, status, CRC, unexpected gray row
[   57.547490 ms] FAIL camera 2 live and not lost (CAM_STATUS 0000013a)
[   57.577190 ms] FAIL camera 2 live again from case frame -1 row -1, 0 gray rows after that
tb: camera 2 after its reconnection: 80 restarts, 0 locks; 151 passed, 10 failed
```

The 10 failures are the six rows of case frame 3, the two totals, the final
`CAM_STATUS` and the relock check, all of camera 2. Its gray rows of frames 1 and
2 fall before the deadline. The copy also needed one more frame for the first
lock after power-on (all cameras live at 24.76 ms against 16.59 ms), so its case
started a frame later. At most phases the old rule locks within two frames even
at 2,047 lines (`unit-link-broken` misses the two frames in 4 of 32 phases), so the
case shows the rule through its chosen phase and through the count of restarts.

## Not run or not checked

- Seeds 3 and 4, the skew, crossing, pin timing and placement reports and the
  bitstream were not run with the change.
- No top-level case runs a relock that needs a retry in a long blanking. Only
  `unit-link` covers it, against a model of the receiver.
- The training time at 1080p is the specification's bound (0.3 ms), not a
  measured figure. `unit-link` takes it as a fixed time.
- `tb-bringup`, `reset_rx`, the rest of `make full` and `make ci` were not run.
- Every case was run once, from the worktree, not from a clean clone.
