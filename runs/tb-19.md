# Flush margin and H_ACTIVE at the least TX_CYCLE

Two figures were argued from the RTL and had no check. The underrun rule of
`runs/tb-12.md` holds only if `read_flush` rises no later than the link can find
the word after the last one written ahead of a core reset missing. The record
argued at most two tx SCLK cycles from the read of that word to the flush,
against four that the word needs through `fetched`, `landed`, the buffer and the
head flags. The `H_ACTIVE` window of `runs/tb-17.md` is the least static time at
`TX_CYCLE` 302, which only a variant made by hand had reached.

The runs below were made on the code of 9d3093a before the branch was moved onto
1d8df09, whose changes are documents only. Their logs name the earlier hashes of
the same commits, ce6bc21 (with the case of 9d3093a uncommitted) and 4c3c9e5.

## Flush margin

`sim/unit/tx/flush_margin.v` keeps the write pointer past the last word written
in the cycle before each core reset, notes the tx SCLK edge that reads that word,
and measures the edges *d* to the next rise of `read_flush`. It fails when
4 − *d* is negative. The tx unit test and every top-level RTL case run it. The
unit test never read such a word before its flush, because every cut row had its
last words still in the FIFO, so its scenario gained 30 rows of 960 pixels with
the strobe 30 cycles after the row start, cut at core cycles 320 to 349, where
the link reads close behind the writer.

`unit-tx-flush-late` checks the bound both ways on copies of `async_fifo` whose
`read_flush` lags the flush state by 3 and by 4 cycles. At 4 the link also sends
an underrun pulse in a cut row, so four edges is the true need, not only the
check's figure.

```
link: 39 flushes, 32 core resets cut the writer, the last word written ahead of the reset read before 11 of them and flushed unread in 21
link: least flush margin 3 of 4 tx SCLK cycles
976 passed, 0 failed
```

and with a lag of 4:

```
link: FAIL row 79 (960 px, cut): 1 underrun pulses in a row cut by a core reset
link: least flush margin -1 of 4 tx SCLK cycles
link: FAIL 5 flushes showed more than 4 tx SCLK cycles after the last word written ahead of the reset was read
973 passed, 3 failed
```

| Run | Flushes measured | *d* seen | Least margin | Result |
|---|---|---|---|---|
| `make unit-tx` before (scenario of `runs/tb-12.md`) | 0 of 2 cuts | | | 720 passed, 0 failed |
| `make unit-tx` now | 11 of 32 cuts | 0 (6 times), 1 (5 times) | 3 | 976 passed, 0 failed |
| `unit-tx-flush-late`, lag 3 | 11 | 3 and 4 | 0 | 976 passed, 0 failed, as required |
| `unit-tx-flush-late`, lag 4 | 11 | 4 and 5 | −1 | 973 passed, 3 failed, as required |
| `make tb-restart-status` | 0 of 1 cut per camera | | none | 160 passed, 0 failed |

At the top level the restart's pipeline reset came before the link had started
the row being written, so the last word was still in the FIFO on every camera
and no margin was measured there.

## H_ACTIVE at TX_CYCLE 302

`bringup_least_tx_cycle` is the bring-up case with 18 × 860 active pixels,
`H_TOTAL` 380 and `TX_CYCLE` 302. The variant of `runs/tb-17.md` left every
statistics window at its default, so its flash image held no camera register and
the script failed `the control file lists no register to read after the load`.
The committed case scales the bring-up windows to 18 columns. `tb_top.v` now
prints each row start read within one tx SCLK period above the window.

```
tb_top: camera 0 H_ACTIVE read at a row start at 2467.591 us, 2946.52 ns after it changed, 0.52 ns above the window
[   32.829564 ms] PASS camera 0 H_ACTIVE held 2946 ns before and one tx SCLK after each of 7749 row starts (0 misses, least time held before a read 2946 ns)
17358 passed, 0 failed
run_control_case: bringup_least_tx_cycle took 1908 s of wall time
```

Every camera printed the same line. `tb-least-tx-cycle-negative` builds the
testbench with the window at 2,950 ns and stops at 2.6 ms:

```
tb_top: camera 0 H_ACTIVE read at a row start at 2467.591 us, 2946.52 ns after it changed
[    2.600000 ms] FAIL camera 0 H_ACTIVE held 2950 ns before and one tx SCLK after each of 113 row starts (1 misses, least time held before a read 2946 ns)
101 passed, 30 failed
```

Its other 26 failures are the checks that the 2.6 ms limit cuts short (rows,
statistics, the cable events, the script), which the target does not judge.

| Run | Window | `H_ACTIVE` checks | Case |
|---|---|---|---|
| variant of `runs/tb-17.md`, default windows, by hand to 6 ms | 3,000 ns | not judged, restart row start at 2,946.52 ns | not judged |
| first run of the committed case, default windows | 2,946 ns | not reached | `FAIL the control file lists no register to read after the load`, stopped |
| `make tb-least-tx-cycle` | 2,946 ns | 4 passed, least 2,946 ns, 0.52 ns above | 17,358 passed, 0 failed |
| `make tb-least-tx-cycle-negative` | 2,950 ns | 4 failed, 1 miss each at 2,946.52 ns | 101 passed, 30 failed, as required |

The flush margin check of the same run found one reset per camera that cut the
writer (the restart's pipeline reset) and no margin to measure.

## tb-ci

`unit-tx-flush-late` and `tb-least-tx-cycle-negative` joined `tb-ci`, and
`tb-least-tx-cycle` joined `FULL_STAGES`. `make tb-ci TB_JOBS=-j3` ran from an
empty `build/tb`, `build/tbevents` and `build/tbctrl`, with `TB_VERILATE` at
`verilator -j 1` on the command line so that no more than three jobs ran at once.

| `make tb-ci` | Tree | Cases passed | Negative targets passed | Wall time |
|---|---|---|---|---|
| before, in an export of `main` at 1d8df09 into the build folder | 1d8df09 | 17 | 4 | 840 s |
| now | 4c3c9e5 and the `tb-ci` list of b6a72ef | 17 | 6 | 973 s |

The two new targets add 133 s (16%) at three jobs. `make ci` runs `tb-ci` with
four jobs and Verilator at `-j 8`, and took 697 s as a whole at c796141, so the
stage should stay well inside the 20-minute aim, but `make ci` was not run here.

Every case passed and every negative target failed its case as required. Each
top-level case now has four checks more, one flush margin check per camera, and
every one of them found at most one reset that cut the writer and no margin to
measure.

## Not run

- `make ci` and `make full` as a whole, and a clean-clone CI time.
- A top-level flush margin: the check ran in every case of `tb-ci` and in
  `bringup_least_tx_cycle`, and none of them read the cut word before the flush.
  The specification's figure of at most two cycles is met in the unit test, where
  *d* never exceeded 1.
- A case at an odd `TX_CYCLE` near the bound, and any other case of `make full`
  with the new checks.
- The 26 failures of `tb-least-tx-cycle-negative` that its 2.6 ms limit causes
  are not judged. The cell check inside `tb-ci` kept its own `verilator -j 8`
  build.
