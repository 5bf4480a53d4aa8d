# Receiver bad-row rule at the unit level

The specification's *Sensor link* asks the receiver to count rows with errors,
once per row, and to go back to word alignment only after two bad rows with no
good row between them. Release 2.0 (RTL of 9a4d8e1) counted error events. A row
whose fourth SOR word on lane 1 is 0x801 raises a stray sync tag and then the
other lanes' skew, which reached `ERROR_LIMIT` on its own. The receiver has
counted rows since a50b7f1 and 5ce15f9, and `rtl/rx` has not changed since.
Until now only the top-level cases of `runs/tb-23.md` covered this.

## Cases

The receiver testbench takes new fault kinds, each on one lane: `sor` (fourth
SOR word 0x801), `sync_gap` (second sync word 0x100, so the 36-bit sync breaks),
`lane_short` and `lane_long` (one pixel word fewer or one more). A fault can name
its lane. `rx_tb` logs `rx_locked` changes as it logs `rx_state`. `rx_check`
walks those lines once the receiver first reaches `LOCKED` (4). Every later move
away must be a move to 3, with `rx_locked` low, within a line of the second row
of a listed bad pair, and the receiver must be back at 4 by the end of the row
after next.

| Case | Rows with faults | Checks |
|---|---|---|
| `bad_rows` | 4 `sor` lane 1, 8 `bad_sync`, 12 `sync_gap`, 16 `header`, 20 `eor`, 24 `lane_short` lane 0, 28 `lane_short` lane 2, 32 `lane_long` lane 1, 36 `lane_long` lane 0, then the pair 40 `sor` lane 1 and 41 `eor` | rows 4, 8, 12, 16 and 40 absent; rows 20 and 41 exact with the lane error set; rows 24 to 36 absent, or present with the lane error set or a pixel count other than 1,920; every other row exact, except row 42, which may be lost; `LOCKED` through the single rows; 3 and back to 4 after row 41 |
| `length_pair` | 40 `lane_short` lane 2, 41 `lane_long` lane 0 | as `bad_rows` for the pair |
| `basic`, `narrow` | their existing single faults | now also `LOCKED` from the first lock to the end |

Rows are 1,920 pixels in 1,480-word lines, as in `basic`, for 134,046 rx cycles.
`bad_rows` is in `unit-rx`. `unit-rx-count-broken` copies the current RTL and
changes `error_row` to `error_event` in the two conditions of the sequencer in
`lvds_rx.v`, each change checked with `! cmp`. It passes only if `rx_check` fails
and reports the move to 3 during row 4. Both are in `make test`.

## Runs

Current RTL: the branch at 5d34651, whose `rtl/rx` is that of 5ce15f9.
Release 2.0: the four files of `rtl/rx` at 9a4d8e1, built with the testbench and
`rtl/common` of 5d34651. Verilator 5.046. The existing cases send the same words
as before, and only their expected files gained the lock check.

| Run | 9a4d8e1 | 5ce15f9 | Wall time |
|---|---|---|---|
| `bad_rows`, seed 1 | 62 passed, 6 failed | 68 passed, 0 failed | 0.3 s |
| `bad_rows`, seeds 2 to 7 | not run | 68 passed, 0 failed each | |
| `unit-rx-count-broken` | | caught | 8.5 s with its build |
| `unit-rx`, seven cases | | every case passed | 20.1 s with both builds |
| `unit-rx-broken` | | all three copies caught | 25.6 s |
| `length_pair` (`unit-rx-length`) | | 62 passed, 2 failed | 0.6 s |

At 9a4d8e1 the receiver left `LOCKED` on the first single bad row:

```
rx_tb: cycle 26919, rx_state 3, taps 16 34 52
rx_tb: cycle 26920, rx_locked 0
rx_tb: cycle 30905, rx_state 4, taps 16 34 52
rx_check: FAIL rx_state 3 at cycle 26919 during row 4 (sor), outside any realignment window
rx_check: FAIL rx_state 3 at cycle 106839 during row 40 (sor), outside any realignment window
rx_check: FAIL rx_state stayed 4 through the bad row pair ending at row 41
rx_check: FAIL rx_locked 0 at cycle 26920 during row 4 (sor), outside any realignment window
rx_check: FAIL rx_locked 0 at cycle 106841 during row 40 (sor), outside any realignment window
rx_check: FAIL rx_locked stayed 1 through the bad row pair ending at row 41
```

The planted copy gives the same six lines. No row was missing at 9a4d8e1. The
lanes found the sync again on row 4's own EOR, so row 5 was decoded during
alignment and its good end brought the receiver back to 4. The row lost at the
top level in release 2.0 came from the link monitor leaving `LIVE`, which this
testbench does not contain.

At 5ce15f9 the receiver held `LOCKED` through all nine single rows and realigned
once, at the end of row 41:

```
rx_tb: cycle 19968, rx_state 4, taps 16 34 52
rx_tb: cycle 110868, rx_state 3, taps 16 34 52
rx_tb: cycle 113207, rx_state 4, taps 16 34 52
rx_check: rx_state 3 at cycle 110868, 4 again at cycle 113207 after the pair ending at row 41
rx_check: 68 passed, 0 failed
```

Row 42 arrived exact. Rows 28 and 36 arrived without a lane error, with 1,919
and 1,921 pixels. The flagged-row check was seen to fail once, on an expected
file edited to give row 28 a count of 1,919:
`rx_check: FAIL row 28 (lane_short) arrived without a lane error and with 1919 pixels`.

## Open miss: length faults that end as a valid row

A row that is a word short on lane 2 or a word long on lane 0 ends the way a row
of 1,919 or 1,921 pixels would. The receiver has no `H_ACTIVE`, so it writes
such a row without a lane error, pulses its good row and clears the count. The
specification lists length among the faults that count toward `ERROR_LIMIT`, so
`length_pair` expects a realignment and fails:

```
rx_check: 52 rows received, 52 rows sent
rx_check: FAIL rx_state stayed 4 through the bad row pair ending at row 41
rx_check: FAIL rx_locked stayed 1 through the bad row pair ending at row 41
rx_check: 62 passed, 2 failed
```

Either the receiver needs the row length or the rule should name only the length
faults that it can see (lanes that end apart). Neither the RTL nor the
specification was changed. `unit-rx-length` stays out of `make test` until one
of them is. A single length fault still costs only its own row at the top level,
where the `bad_rows` case of `runs/tb-23.md` sends one pixel word short and one
long and passes.

## Not checked

- The pair in `bad_rows` is one combination (`sor` then `eor`). Other orders and
  kinds, and a bad row straight after a realignment, were not run.
- A slip inside a bad row, which the sequencer also counts, was not combined
  with the bad rows. The `events` case covers a slip on its own.
- Row 42 is optional, because the specification does not say whether the row
  after a realignment is kept. It arrived on every seed that was run.
- `make -j4 test` passed in 89 s at 5d34651 on a busy machine, with most
  simulators already built (190 s at 385c026). Its log was read for the
  receiver and aligner targets only.

## After the run

The specification's *Sensor link* now names the faults that the receiver counts
(sync, SOR, header and EOR faults, and lanes whose ends fit no row length) and
gives a row that ends as a row of another length as a good row to the receiver,
rejected by the aligner alone. `length_pair` holds the earlier wording, which
counted every length fault, and still fails as above. It stays in the tree as a
listed miss (README known issues) and out of `make test`. The RTL was not
changed for it, because realigning lanes that are aligned regains nothing.
