# Checks of the static crossings

Four crossings of the specification's crossing table carry data that is held
static while the other clock reads it: `H_ACTIVE` into each transmitter, the
table RAM write ports, the statistics double buffer and the flash data. The
crossing report listed `H_ACTIVE` as open, and the other three rested on an
argument in the table alone. Each now has a check in simulation, and each check
was seen to fail on a faulty copy. `make cdc-report` names the check in its last
column and now fails on a crossing whose evidence is still open.

## Checks

| Crossing | Check | Where | Shown failing by |
|---|---|---|---|
| `H_ACTIVE` to tx *i* | `H_ACTIVE` at the transmitter's input unchanged for 3,000 ns before each row start (`row_begin`) and for one tx SCLK period (6.667 ns) after it | `sim/tb/tb_top.v` under `TB_PROBES`, counted by `sim/tb/tb_quasi.cpp`, one check per camera in every top-level case of the RTL | `make tb-hactive-broken` (in `tb-ci`) and `make tb-hactive-broken-hold` (in `make full`) |
| control to table RAMs | every table write at a camera finds it not live (`camera_channel.live` low), and no pixel that is not gray enters the transmitter within three line strobes after the camera's last table write | same | `make tb-table-broken` (in `tb-ci`) |
| core statistics to control | no quarter of the double buffer (`store_address[8:7]`, `buffer_address[8:7]`) is read within 20 ns of a write to it | `sim/unit/stats/tb_stats.v`, judged by `vectors.py check` | `make unit-stats-broken-shown` (in `make test`) |
| flash data to control | the flash model of `tb_loader` drives X from its output hold (2 ns) to its output valid time (8 ns), and the loaded registers and tables must equal the image | `make unit-loader` (existing) | `make unit-loader-late` (in `make full`) |

The `H_ACTIVE` window equals the routed bound of the crossing (least `TX_CYCLE`,
300 core cycles), so a row start that passes reads a value that has reached the
transmitter's flops. The table check's three line strobes cover the 2.1 lines
from the first table reader to the transmitter in the specification's latency
table. The statistics check replaces the "half never read while written"
argument with a count, because the buffer has no routed path to bound.

## Table check on the loader reload

The first version of the table check required the camera's applied `ENABLE`
to be clear at every write. `tb-ctrl-loader_reload` then failed with 353 misses
on each camera (1,053 passed, 4 failed), all from one reload:

```
tb_top: camera 0 table written at 17093.953 us with its applied ENABLE set
[   18.253920 ms] FAIL camera 0: 1059 table writes, none with the applied ENABLE set or within three line strobes before a pixel that is not gray reaches the transmitter (353 misses)
```

A reload keeps `ENABLE` set and holds `settings_ready` low instead, so the camera
is not live and its rows are gray. The pixel half of the check found no pixel
that is not gray within three strobes of those writes. The specification's rule
is that writes come only while the camera is not live, so the check now tests
`live`, and the reload case passes (table below).

## Runs

The top-level cases below ran on the harness of commit 278f38a, except the
event cases marked with an asterisk, which ran on 8c1bd6c. That version tested
the applied `ENABLE` at each table write instead of `live`, a stricter test,
because a live camera always has `ENABLE` set.

| Command | Result | Row starts per camera | Least time `H_ACTIVE` held before a read | Table writes per camera, misses |
|---|---|---|---|---|
| `make tb-smoke` | 154 passed, 0 failed | 71 | 15,605 ns | 0, 0, 0 and 4, none |
| `make tb-dropped` | 154 passed, 0 failed | 86 | 14,985 ns | none |
| `make tb-first_cycle_pipeline` | 259 passed, 0 failed | 110 | 14,985 ns | none (the case's write is refused) |
| `make tb-reset_rx` * | 304 passed, 0 failed | 122 | 14,985 ns | none |
| `make tb-reset_pipeline` * | 207 passed, 0 failed | 98 | 14,985 ns | none |
| `make tb-reset_tx` * | 206 passed, 0 failed | 98 | 14,985 ns | none |
| `make tb-reset_control` * | 457 passed, 0 failed | 158 | 14,985 ns | none |
| `make tb-reset_device` * | 416 passed, 0 failed | 159 | 14,985 ns | none |
| `make tb-first_cycle_rx` * | 307 passed, 0 failed | 122 | 14,985 ns | none |
| `make tb-first_cycle_tx` * | 209 passed, 0 failed | 97 or 98 | 14,985 ns | none |
| `make tb-ctrl-loader_boot` | 219 passed, 0 failed | 222 | 14,985 ns | 353, 0 misses |
| `make tb-ctrl-loader_reload` | 1,057 passed, 0 failed | 949 | 14,985 ns | 1,059, 0 misses |

Each case has eight checks more than before (`runs/tb-10.md`: `smoke` 146,
`reset_control` 449, `reset_device` 408, and so on), four for `H_ACTIVE` and
four for the table writes.

| Command | Result | Figures |
|---|---|---|
| `make unit-stats` | 22,316 passed, 0 failed | 4,907 buffer writes, 22,251 reads, 0 within 20 ns in one quarter |
| `make unit-loader` | 115 passed, 0 failed | flash output valid at 8 ns |
| `python3 scripts/cdc_report.py` on the seed 1 routing of `runs/pnr-8.md` | PASS | 2,652 crossing paths, 0 over their bound, 0 unmatched, 0 open |
| `make cdc-report-bad` on the same routing | passed | the three earlier faults and the crossing without evidence fail |
| `make script-test` | 3 passed | |

## Negative runs

`tb-hactive-broken` (the copy `strobe`) builds a copy of the RTL in which
`camera_channel` hands the transmitter `h_active ^ {10'd0, line_toggle_in != line_toggle}`, so bit 0 flips
for the core cycle before each line strobe. The transmitter reads the right
value about 27 ns later, and every row is still correct, so only the new check
can see it:

```
tb_top: camera 0 H_ACTIVE read at a row start at 101.629 us, 26.67 ns after it changed
[    0.745831 ms] FAIL camera 0 H_ACTIVE held 3000 ns before and one tx SCLK after each of 71 row starts (71 misses, least time held before a read 26 ns)
150 passed, 4 failed
```

The run ends with exactly these four failures, which the target requires.

`tb-hactive-broken-hold` flips the same bit from the row start's own tx SCLK
edge for the four cycles of the start sync
(`h_active ^ {10'd0, transmitter.section == 3'd1}`). The transmitter has taken
the value on that edge, so again the rows are correct, and only the part of the
check after the read can see it:

```
tb_top: camera 0 H_ACTIVE changed to 1921 0.00 ns after a row start at 101.629 us
[    0.745831 ms] FAIL camera 0 H_ACTIVE held 3000 ns before and one tx SCLK after each of 71 row starts (71 misses, least time held before a read 4093 ns)
150 passed, 4 failed
```

It takes 1 min 46 s with its own build, so it is part of `make full`.

`tb-table-broken` runs `first_cycle_pipeline` on a copy whose bank has
`table_guard` tied low, so the case's table write reaches a live camera:

```
tb_top: camera 2 table written at 571.239 us while it is live
[    0.792029 ms] FAIL camera 2: 1 table writes, none while live or within three line strobes before a pixel that is not gray reaches the transmitter (1 misses)
253 passed, 2 failed
```

The other failure is the case's own check that the write is refused.

`unit-stats-broken-shown` writes the statistics into the shown half
(`store_address <= {shown[1], ...}`):

```
check: FAIL no buffer quarter read while written: 4907 writes, 22251 reads, 3352 collisions
19721 passed, 2595 failed
```

`unit-loader-late` raises the flash's output valid time in a copy of
`tb_loader.v`. The loader samples each nibble 40 ns after the falling flash clock
edge that launched it, which with 6 ns of clock output and 4 ns of data return
leaves 30 ns. At 28 ns the test passed (115 passed, 0 failed, run by hand); at
32 ns the loader reads X, its CRC never matches, and the test ends at its limit:

```
    FAIL the test did not finish within 20 ms
loader: 1 passed, 1 failed
```

That run takes 3 min 53 s, so it is part of `make full` and not of CI.

`make cdc-report-bad` now also runs the report with `--open-crossing H_ACTIVE`,
which must fail:

```
cdc_report: FAIL H_ACTIVE (``H_ACTIVE`` to tx *i*): open, OPEN: evidence taken away for the test
```

## Not run or not covered

No case read `H_ACTIVE` less than 14,985 ns after it changed, so the shortest
path of the specification's argument, a row fetched before a timing restart and
sent `TX_CYCLE` cycles after it, was not exercised by these cases. The check
would judge it against the same 3,000 ns window.
The table check's pixel part (a pixel that is not gray within three strobes of a
write) never fired in a negative run, so only its other half has been seen
failing. The statistics collision check is left out of
`unit-stats-netlist`, whose netlist has no `store` or `buffer_address` to probe,
and the run says so (`make unit-stats-netlist`: 22,315 passed, 0 failed, one
check fewer than the RTL run). The top-level checks need `TB_PROBES`, so the netlist smoke
case and the stand-in self-test do not run them. The full-length cases, `make
ci` and `make full` were not run with these checks.

In the seed 1 routing of `runs/pnr-8.md`, the 132 `H_ACTIVE` crossing paths all
start at `gen_camera[2].channel.h_active` and end in all four transmitters
(33 each), so the four copies that `camera_channel` keeps apart in the RTL were
merged into one in that netlist. The top-level check probes each camera's own
copy in the RTL, and it was not run on the netlist.
