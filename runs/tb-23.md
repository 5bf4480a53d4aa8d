# Row watchdog and single broken rows at the top level

Release 2.0 (RTL of 9a4d8e1) had two link faults that no top-level case caught,
mended at a50b7f1.

- Row watchdog. The link monitor cleared its count of missing rows at each row's
  read start, four cycles before the aligner decides whether that row is present.
  A `WATCHDOG` of 2 or more therefore never declared a row loss. The missing rows
  went out gray with camera valid set, and `LOST` never came. `WATCHDOG` 1 worked.
- One broken row. A start code of 0x801 on one lane raised two error events at
  the receiver, which counted events against its limit of 2, went back to word
  alignment and dropped its lock flag. The monitor left `LIVE` on that flag, so
  one bad row cost the camera a frame of gray rows, `LOST` and `RELOCKED`.

The mend clears the watchdog count on the aligner's present decision, counts rows
with errors once per row, and leaves `LIVE` only on a row loss or a clock loss.
The cases below check the documented behaviour, not the mend.

## Cases

Each case runs four 48 × 12 cameras in 18-line frames of 400 cycles, as the event
cases do, on the event testbench with the link state probe.

| Case | Stimulus | Checks |
|---|---|---|
| `row_loss` | camera 2 omits rows 4 and 5 of frame 1, `WATCHDOG` 2 | `CAM_STATUS` live after row 4 and lost after row 5; `IRQ_STATUS.LOST` and `ROW_DROPPED`; rows read after row 5 gray with camera valid clear; first live row is frame 2 row 0; `RELOCKED`; `DROPPED_ROWS` 2 |
| `row_loss_single` | camera 2 omits row 5 of frame 1, `WATCHDOG` 1 | the same with the loss at row 5; `DROPPED_ROWS` 1 |
| `data_drop` | camera 3 data pairs open from frame 1 row 4.1 to row 9.1, clock pair kept | the same with the loss at row 5; `DROPPED_ROWS` 6 (rows 4 to 9) |
| `bad_sor` | camera 1 row 5 of frame 1 with start code 0x801 on lane 1 (LPD) | that row and the two on either side gray with camera valid set, as the model gives; `ROW_DROPPED`; no `LOST` or `RELOCKED`; `LIVE`; no link state change; `DROPPED_ROWS` 1 |
| `bad_rows` | camera 1 row 5 of frames 1, 3, 5, 7, 9 and 11: start code 0x801 on lane 1 (LPD), sync 0xFFF100000 on lane 2 (SPD), header of row 4 on lane 0 (LPD), end code 0x901 on lane 1 (SPD), one pixel word short (LPD), one pixel word long (SPD) | per row as `bad_sor`, with `IRQ_STATUS` read after the row and again after the next frame start, then cleared; `DROPPED_ROWS` 6 |

The relock of a row loss follows the specification's *Cable loss and relock*:
`LIVE` goes to alignment, which locks on the next start of row, and the camera is
live again at the first master frame start after a complete sensor row 0. The
cases therefore require the first live row at row 0 of the next frame, inside the
two-frame window of the event checks. `bad_rows` spaces its rows two frames apart,
so that a camera that lost its lock would be live again before the next one.

The sensor model takes broken rows from a per-camera list in the case
(`bad_rows`: frame, row, exposure, lane and changed words by index, or a change of
the pixel word count), planned as `bad_word` and `row_length` events. The model
treats each as a dropped row. A new timed event, `row_loss`, expects `LOST` and
requires every gray row read after the loss row to have camera valid clear and
every one before it to have it set. It joins the window of a cable drop that is
still open, or opens its own. The harness self-test (`make tb-selftest`) plants
a gray row with camera valid set after a loss and one with it clear before it,
and both fail.

## Runs

Mended RTL: the cases at ab155b7, whose RTL is that of a50b7f1. Release 2.0: a
worktree of 9a4d8e1 with the changed files of `sim/tb`, `model/vectors.py` and
`flow` copied from ab155b7. The machine was shared with other work, and the
simulators ran at about 2.2 ms per wall minute.

| Case | 9a4d8e1 | a50b7f1 | Wall time |
|---|---|---|---|
| `tb-row_loss` | 270 passed, 8 failed | 276 passed, 0 failed | 23 s |
| `tb-row_loss_single` | 276 passed, 0 failed | 276 passed, 0 failed | 23 s |
| `tb-data_drop` | 273 passed, 11 failed | 278 passed, 0 failed | 24 s |
| `tb-bad_sor` | 201 passed, 16 failed | 217 passed, 0 failed | 20 s |
| `tb-bad_sor-flipped` | 198 passed, 15 failed | 213 passed, 0 failed | 20 s |
| `tb-bad_rows` | 717 passed, 15 failed | 732 passed, 0 failed | 47 s |

Wall times are the simulators' own on the mended RTL. `make tb-link` runs all
six in 76 s at four jobs. The five cases of about 20 s are in `tb-ci`, and
`tb-bad_rows` and `tb-link-broken` in make full. `make tb-ci` with them passed in
451 s at ab155b7 and four jobs. The 915 s of `runs/tb-22.md` were taken on a busier
machine, so the two figures do not compare.

At 9a4d8e1, `row_loss` fails as the fault predicts:

```
FAIL camera 2 lost after 2 missing rows: read 4, expected 2 (301 reads 0000014d)
FAIL camera 2 frame 1 row 6 gray with camera valid set after the row loss at frame 1 row 5
FAIL IRQ_STATUS of camera 2 after its row loss: read 16384, expected 16448 (004 reads 0f004000)
FAIL camera 2 first live row after its last gray window is case frame 1 row 8, expected frame 2 row 0: camera 2 live again from frame 2
```

`data_drop` fails the same way, with rows 6 to 11 sent with camera valid set.
The receiver's lock flag did not take the camera out of `LIVE` there either.
`bad_sor` fails on the lock, in both gearbox orders:

```
FAIL IRQ_STATUS of camera 1 after its row with start code 0x801 on lane 1: read 8224, expected 8192 (004 reads 0f002020)
FAIL camera 1 live after its row with start code 0x801 on lane 1: read 2, expected 4 (201 reads 0000014b)
FAIL cameras lost during the case 2, expected 0 (IRQ_STATUS 0f002220)
FAIL camera 1 link monitor stayed LIVE after every camera was live (3 state changes)
```

On the mended RTL:

```
PASS camera 2 lost after 2 missing rows: read 2, expected 2 (301 reads 0000014b)
PASS camera 2: 6 gray rows read after the row loss at frame 1 row 5, 0 of them with camera valid set, 0 before it with camera valid clear
PASS camera 2 first live row after its last gray window is case frame 2 row 0, expected frame 2 row 0: camera 2 live again from frame 2
PASS IRQ_STATUS of camera 1 after its row with start code 0x801 on lane 1: read 8192, expected 8192 (004 reads 0f002000)
PASS camera 1 DROPPED_ROWS 6, expected 6
PASS camera 1 link monitor stayed LIVE after every camera was live (0 state changes)
```

## Faults planted back

`make tb-link-broken` (1 min 56 s with its two builds) copies the RTL twice. The
watchdog copy connects the monitor's `row_present` to the old clear
(`read_start && read_row < v_active && !row_missing`). The errors copy puts back
`row_loss || !rx_locked` in `LIVE` and counts `error_event` in the receiver's state
machine. Each `sed` is checked with `! cmp`. The target passes:

```
FAIL camera 2 lost after 2 missing rows: read 4, expected 2 (301 reads 0000014d)
FAIL camera 2 frame 1 row 6 gray with camera valid set after the row loss at frame 1 row 5
FAIL camera 3 lost after 2 missing rows: read 4, expected 2 (401 reads 0000014d)
FAIL IRQ_STATUS of camera 1 after its row with start code 0x801 on lane 1: read 8224, expected 8192 (004 reads 0f002020)
FAIL camera 1 link monitor stayed LIVE after every camera was live (3 state changes)
tblink: PASS the watchdog copy fails row_loss and data_drop on LOST, the errors copy fails bad_rows on the changed start code
```

The copies give the same counts as 9a4d8e1 (270/8, 273/11 and 717/15).

## Not shown or not checked

- `row_loss_single` passes at 9a4d8e1 and on the watchdog copy, because
  `WATCHDOG` 1 worked there. It guards the rule and does not show the fault.
- At 9a4d8e1 only the changed start code cost the lock. The sync, header, end
  code, short and long rows each cost their own row alone there too, so they
  guard the rule and do not show fault 2.
- Each plant of the errors copy alone passes `bad_rows` (732 passed, 0 failed).
  With the monitor held in `LIVE`, the receiver's return to word alignment costs
  no further row, so its error count is not seen at the top level. No case
  checks the receiver's own realignment (`CAM_STATUS.RX_LOCKED` and `RX_STATE`
  around a broken row).
- `tb-bad_sor-flipped` runs on the build of `tb-bit-order`, which has no state
  probe, so the state log check is absent there and the status reads stand in.
- `DROPPED_ROWS` of a camera with a row loss is read once, after its relock.
  Its count at the end of the case is still left out, as for every event camera.
- After a row loss the state log shows `LIVE -> TRAIN -> WAIT -> TRAIN -> WAIT`
  within 2.2 µs (`row_loss`, from 532.98 µs). The specification's table of link
  monitor states has no move from `WAIT` back to training. No check depends on
  it, and it was left as it is.
- The read that requires the camera live after `WATCHDOG` − 1 missing rows
  samples about 2.4 µs before the monitor leaves `LIVE` in `row_loss`. A change
  of the SPI timing or of the line length would have to keep that margin.
