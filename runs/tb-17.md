# H_ACTIVE static time after a timing restart

`make tb-bringup` failed the `H_ACTIVE` row start check of `runs/tb-14.md` once
per camera (`runs/tb-16.md`):

```
tb_top: camera 0 H_ACTIVE read at a row start at 2467.631 us, 2986.52 ns after it changed
[   34.262193 ms] FAIL camera 0 H_ACTIVE held 3000 ns before and one tx SCLK after each of 7708 row starts (1 misses, least time held before a read 2986 ns)
```

The check's window was the specification's bound for the crossing, the least
`TX_CYCLE` of 300 core cycles (3,000 ns), which assumed that after a timing
restart the value is static for `TX_CYCLE` cycles before the first row start.
It is not: the settings copy lands some cycles after the restart, and the row
start reads the value some tx cycles after the strobe. The routed crossing delay
is under 11 ns on every seed (table below), so the design was never at risk. The bound and the check were
not exact.

## Cause

The transmitter of the bring-up case still holds a row fetched before the
restart, and begins it at the first line strobe after it. Counted from the core
edge that takes the restart (edge 0), the RTL gives:

| Step | Register | Edge |
|---|---|---|
| position set to the apply point | `video_timing` `cycle`, `line` | core 0 |
| apply | `video_timing.apply` | core 1 |
| copy requested | `settings_cdc.request` | core 2 |
| request synchronized | `request_sync` | control edges at core 4 and 6 |
| holding register loaded, acknowledge toggled | `holding`, `acknowledge` | control edge at core 8 |
| acknowledge synchronized | `acknowledge_sync` | core 9 and 10 |
| settings copied | `core_settings` | core 11 |
| `H_ACTIVE` changes at the transmitter input | `camera_channel.h_active` | core 12 |
| line strobe toggled | `video_timing.line_toggle` | core `TX_CYCLE` + 1 |
| strobe at the camera | `camera_channel.line_toggle` | core `TX_CYCLE` + 2 |
| strobe synchronized | `lvds_tx` `line_sync` | first and second tx edges after it |
| row start flagged | `header_sink` | third tx edge |
| row start reads `H_ACTIVE` | `row_begin`, `pixels_left <= h_active` | fourth tx edge |

Core, control and tx SCLK edges coincide every 20 ns (all three PLL outputs are
at zero phase to the 25 MHz reference). Edge 0 is one of those instants, because
the restart toggle is launched on `clk_ctrl` and `sync_pulse` registers its pulse
three core edges later, so `video_timing` jumps on the fourth. A flop whose edge
coincides with the launching edge takes the old value, which is why the request
of core edge 2 waits for the control edge at core 4 and the acknowledge of core
edge 8 for core edge 9.

With *d* the time from the strobe's core edge to the first tx edge after it
(6.67 ns for an even `TX_CYCLE`, 3.33 ns for an odd one), the time the value is
static before the read is

    (TX_CYCLE + 2 − 12) × 10 ns + d + 3 × 6.67 ns = (TX_CYCLE − 8) × 10 ns + d
                                                = ⌊1.5 × TX_CYCLE⌋ − 11 tx SCLK periods.

| `TX_CYCLE` | tx SCLK periods | ns | Note |
|---|---|---|---|
| 300 | 439 | 2,926.67 | the old table figure, below the geometry rules |
| 302 | 442 | 2,946.67 | least that the geometry rules allow |
| 303 | 443 | 2,953.33 | |
| 306 | 448 | 2,986.67 | `bringup` |

The least `TX_CYCLE` is rule 2 of the test case geometry in `doc/model.rst`,
300 + ⌈`H_ACTIVE` / 9⌉, with the least `H_ACTIVE` of 12 in the specification's
*Core stream*, so 302.

At 306 the derivation gives 2,986.67 ns, 73.33 ns less than `TX_CYCLE` × 10 ns.
The run showed 2,986.52 ns, 73.48 ns less. The 0.15 ns is the simulated clocks'
rate: the PLL model takes the period of the 64th reference edge as its reference,
and with the case's +30 ppm oscillator placed to 1 ps that period is 39.998 ns
(computed from the harness's edge formula), so every PLL output runs 50 ppm fast
and 2,986.67 × 0.99995 = 2,986.52 ns.

Two variants of the bring-up case, made by hand and not committed, check both
parities and the least `TX_CYCLE`. Each was written with `model.control_cases`
from the bring-up case with the change in the table, run on a testbench build whose window was
raised to 3,000 ns so that the restart row start is printed, and stopped after
6 ms of simulated time:

| Variant | `TX_CYCLE` | Derived (ns) | Derived × 0.99995 (ns) | Simulated (ns) |
|---|---|---|---|---|
| `tx_cycle` 307 | 307 | 2,993.33 | 2,993.18 | 2,993.18 |
| `active` (18, 860), every statistics window at its default | 302 | 2,946.67 | 2,946.52 | 2,946.52 |

```
tb_top: camera 0 H_ACTIVE read at a row start at 2467.638 us, 2993.18 ns after it changed
tb_top: camera 0 H_ACTIVE read at a row start at 2408.094 us, 2946.52 ns after it changed
```

Every camera showed the same figure in both.

## Fix

The window of the check, `H_ACTIVE_STATIC_NS` in `sim/tb/tb_top.v`, is now
2,946 ns, the least static time at `TX_CYCLE` 302 rounded down to whole ns, and it
is the one source of the figure. The harness prints it from a new probe
(`probe_h_active_window`), so the check's line reads `H_ACTIVE held 2946 ns
before and one tx SCLK after each of ... row starts`. `scripts/cdc_report.py`
reads it from `tb_top.v` as the routed bound of the `H_ACTIVE` crossing (rule
`H_ACTIVE check window`, replacing `least TX_CYCLE`) and in its evidence text,
and fails when the testbench is missing or holds no single definition. Its
existing comparison of each bound with the figure that the specification's table
states makes the table and the testbench agree. `make cdc-report-bad` now also
runs the report with a testbench copy whose window is 3,000 ns, which must fail
on that comparison.

The specification's crossing row and the paragraph after the table of checks
now carry the derivation above, with the bound of 2,946 ns. The window figure in
`doc/verification.rst` and `doc/design_review.rst` (row R21, its fix column) changed
from 3,000 ns to 2,946 ns with it. No RTL changed.

## Runs

All runs were made on the tree of this change. The Verilator builds ran with
`-j 3` or `-j 2` in place of the `-j 8` of `TB_VERILATE`, given on the make
command line, to share the machine.

| Command | Result | Figures |
|---|---|---|
| `make tb-bringup` | 17,354 passed, 0 failed | 7,708 row starts per camera, least time held before a read 2,986 ns on every camera, 1,854 s of wall time |
| `make tb-smoke` | 154 passed, 0 failed | 71 row starts per camera, least time held before a read 15,605 ns |
| `make tb-hactive-broken` | passed (the copy `strobe` fails as required) | 150 passed, 4 failed, 71 misses per camera, least 26 ns |
| `make tb-hactive-broken-hold` | passed (the copy `hold` fails as required) | 150 passed, 4 failed, 71 misses per camera |
| `make tb-selftest` | 11 passed, 0 failed | the stand-in image build, without `TB_PROBES` |
| `make cdc-report SEED=1` on the seed 1 routing of `runs/pnr-9.md` | PASS | 2,652 crossing paths, 0 over their bound, 0 unmatched, 0 open |
| `python3 scripts/cdc_report.py` on seeds 2, 3 and 4 of `runs/pnr-9.md` | PASS each | 2,652 crossing paths each, 0 over, 0 unmatched, 0 open |
| `make cdc-report-bad SEED=1` | passed | the four earlier faults and the 3,000 ns testbench window fail |
| `make script-test` | 3 passed | |
| `make docs-check` | 10 documents, 0 problems | |

The negative runs print, for camera 0:

```
tb_top: camera 0 H_ACTIVE read at a row start at 101.629 us, 26.67 ns after it changed
[    0.745831 ms] FAIL camera 0 H_ACTIVE held 2946 ns before and one tx SCLK after each of 71 row starts (71 misses, least time held before a read 26 ns)
tb_top: camera 0 H_ACTIVE changed to 1921 0.00 ns after a row start at 101.629 us
[    0.745831 ms] FAIL camera 0 H_ACTIVE held 2946 ns before and one tx SCLK after each of 71 row starts (71 misses, least time held before a read 4093 ns)
```

The bring-up case had failed these four checks with 17,350 passed and 4 failed
(`runs/tb-16.md`). Its least time is the restart row start, now below the old
window and above the new one:

```
[   34.262193 ms] PASS camera 0 H_ACTIVE held 2946 ns before and one tx SCLK after each of 7708 row starts (0 misses, least time held before a read 2986 ns)
17354 passed, 0 failed
```

| Check window | `make tb-bringup` | `H_ACTIVE` checks |
|---|---|---|
| 3,000 ns (before, `runs/tb-16.md`) | 17,350 passed, 4 failed | 4 failed, 1 miss each at 2,986.52 ns |
| 2,946 ns (now) | 17,354 passed, 0 failed | 4 passed, least 2,986 ns |

The new part of `cdc-report-bad`:

```
cdc_report: H_ACTIVE check window 3000 ns in build/top/seed1/broken_tb_top.v
cdc_report: FAIL H_ACTIVE (``H_ACTIVE`` to tx *i*): FAIL, the table states 2946.000 ns
```

A testbench path that does not exist and a file without the definition were
each given to the report by hand, and each failed at once (`testbench
build/none.v is missing`, `sim/tb/tb_quasi.cpp has 0 H_ACTIVE_STATIC_NS
definitions, not 1`).

The `H_ACTIVE` crossing on the four routings, 132 paths each:

| Seed | Longest delay (ns) | Bound before (ns) | Bound now (ns) | Least slack now (ns) |
|---|---|---|---|---|
| 1 | 9.724 | 2,999.700 | 2,946.000 | 2,936.276 |
| 2 | 10.466 | | 2,946.000 | 2,935.534 |
| 3 | 8.377 | | 2,946.000 | 2,937.623 |
| 4 | 10.983 | | 2,946.000 | 2,935.017 |

The old bound was 300 core periods of the report's 9,999 ps. Two seeds route
the crossing in slightly more than one core period, which the bound allows by
far.

## Not run

`make ci` and `make full` were not run as a whole. The other top-level cases
(`tb-ci`, the reset and first-cycle cases, the other control cases,
`tb-bringup-long-blanking`, `tb-full-length`) were not rerun with the new window.
Their least times in `runs/tb-14.md` are 14,985 ns or more, and the window only
got shorter, but that was not run. No committed case runs at the least
`TX_CYCLE` of 302 or at an odd `TX_CYCLE`. The two variants above were run only up
to the restart row start, on a build with the window at 3,000 ns, and their other
checks were not judged. At 302 the simulated time, 2,946.52 ns, is 0.52 ns over
the window, so a case whose PLL model runs more than about 220 ppm fast would miss
it there.
