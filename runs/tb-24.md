# LED-flicker COUNT 1 and TX_UNDERRUN over a transmitter reset

Release 2.0 (RTL of 9a4d8e1) had two faults that no test reached, both mended
in a50b7f1. These runs add a test of each and show every test failing on the RTL
of 9a4d8e1 and passing on the mended RTL.

## COUNT 1 at the walk's dead band

The walk kept a set frame bit from ⌊`COUNT` / 2⌋ dark sites, which is 0 at
`COUNT` 1, so a tile's frame bit stayed set once it was set. An active tile then
never cleared, and a tile that was not yet active never saw a recurrence. The
mend keeps the bit from max(1, ⌊`COUNT` / 2⌋), formed in the camera channel as
`flicker_keep`. The tests follow the specification's *Tile map*, step 1, in that
form, and the interface guide's *LED-flicker mode*, where a tile stays active
until eight frames in a row show no dark frame.

`flicker_count_one` runs the 126 × 64 crops of the other LED-flicker cases. The
case writer now takes `COUNT` changes per camera, each written in full with
`ENABLE` in `FLICKER_CTRL` at row 20 of the frame before, and can keep a scene's
LEDs dark before or from a given frame (the LED's own `first` frame, so the LED
area keeps its unlit radiance in both exposures). Camera 0 (`led_400`) is active
after walk 4, its last dark frame is walk 5 (286 dark sites), and `COUNT` 1 is
written in frame 5 with the LED dark from frame 6. Its tile must read 1 up to
frame 13 and 0 from frame 14. Camera 1 (`led_400`, lit from frame 3) takes
`COUNT` 1 from frame 2, before any tile is active, and its tile must read 1 from
frame 8, after walk 7. Cameras 2 and 3 leave the mode off. Every `ACTIVE_TILES`
read and every output word is compared with the model, and the make target also
requires the four reads named above to pass.

`tb_flicker_tiles.v` gained a phase after its existing ones: three frames at
`COUNT` 40 make the even tiles active, then `COUNT` 1 is written with them
active and they get no dark site, while the odd tiles see dark frames at walks 4
and 6 of the phase. Its reference walk now uses max(1, ⌊`COUNT` / 2⌋) as step 1
reads. Every tile word is compared after every frame, and the phase fails unless
the model has active tiles at the write and none twelve walks later. The three
widths of `unit-flicker` run it.

## TX_UNDERRUN after a transmitter reset

The toggle that carries `TX_UNDERRUN` to the control domain was cleared by the
tx reset. After an odd number of underrun rows the reset was a toggle edge, so
`RESET.TX` set the event. The mend takes the toggle out of the reset.

`tx_underrun_reset` is a control testbench case at 1,920 × 4 in 8 lines of
2,612 cycles with `TX_CYCLE` 514, the least for 1,920 pixels. Its script writes
the geometry, restarts the timing and clears the events, then runs four rounds
with 0 to 3 extra lines: `TX_CYCLE` 320 and a timing restart, two frames and the
extra lines, a read that must show `TX_UNDERRUN` f, `TX_CYCLE` 514 and a timing
restart, all ones to `IRQ_STATUS`, and two frames later a read that must show 0.
Then `RESET.TX` of every camera and, two frames later, a read that must show 0.
A new probe counts each transmitter's underrun flag since its last tx reset.
The case fails unless one round reaches `RESET.TX` with an odd count. Rounds 0
to 2 reached it with 8 underrun rows per camera and round 3 with 9. The ninth
row is most likely row 0 of the third frame, which the three extra lines let
start before the second restart, but the log does not name the row.

The cameras stay disabled, because a timing restart with a camera enabled is
refused. Every output therefore sends gray rows, which underrun as live ones do.
The harness allows output framing errors from one line before to three lines
after each `RESET.TX`, and one restart of the frame count at the next frame
start within two frames, as the event cases do after a tx reset.

## Runs

The branch runs are at 002935c, and both top-level cases ran again at 357076a
(whose changes are the order of the case writer's loops and a wrapped line)
with the same counts, side by side in 258 s with their rebuilds. The flicker
case also ran at 850024c with the same result, where its target expected camera
1's first read of 1 one frame early, which 002935c corrects. The runs
before the mend used the RTL of 9a4d8e1 in a separate worktree, with `model/`,
`sim/tb/` and the new make file copied in from the branch. The unit run before
the mend used `rtl/merge/flicker_tiles.v` of 9a4d8e1 with the testbench's
`keep_count` connection removed. Wall times are from `time make` with two or
three simulations side by side on the 15-core machine (load 6 to 7), and the
simulators built with four jobs.

| Test | RTL of 9a4d8e1 | RTL of 002935c | Wall time |
|---|---|---|---|
| `make tb-flicker_count_one` | 4,176 passed, 115 failed | 4,291 passed, 0 failed | 238 s with a rebuild (222 s simulating) |
| `unit-flicker` (`three`, COUNT 1 phase) | 69,087 passed, 51,679 failed | 102,814 passed, 0 failed | 43 s for all of `unit-flicker` |
| `make tb-tx-underrun-reset` | 50 passed, 1 failed | 51 passed, 0 failed | 170 s |
| `make tb-mode-broken-keep` | | fails as required, 4,176 passed, 115 failed | 225 s with its build |
| `make tb-mode-broken-toggle` | | fails as required, 50 passed, 1 failed | 195 s with its build |
| `make unit-flicker-count-one-broken` | | fails as required, 69,087 passed, 51,679 failed | 7 s |

On 9a4d8e1 the flicker case fails on every read after the two points:

```
FAIL camera 1 frame 8 FLICKER_STATUS.ACTIVE_TILES: read 0, expected 1 (22d reads 00000000)
FAIL camera 0 frame 14 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 0 (12d reads 00000001)
FAIL camera 0 frame 15 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 0 (12d reads 00000001)
FAIL camera 1: 104 rows differ from the model (2540 pixel words)
```

and on the branch:

```
PASS camera 0 frame 13 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 1 (12d reads 00000001)
PASS camera 0 frame 14 FLICKER_STATUS.ACTIVE_TILES: read 0, expected 0 (12d reads 00000000)
PASS camera 1 frame 8 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 1 (22d reads 00000001)
```

The unit phase on 9a4d8e1's tile map first differs at its first walk with
`COUNT` 1 (frame 26), and differs in every frame after it:

```
flicker: frame 26 word 0 is 21600, model 21400
flicker: frame 26, 4 active tiles in the model, 4 words differ
```

The underrun case on 9a4d8e1 passes the restart reads and fails on the round
with an odd count alone:

```
control: round 3, underrun rows since the last tx reset 9 9 9 9, RESET.TX of every camera
FAIL round 3 (3 extra lines, odd underrun rows): TX_UNDERRUN f two frames after RESET.TX, expected 0
```

and on the branch:

```
PASS round 3 (3 extra lines, odd underrun rows): TX_UNDERRUN 0 two frames after RESET.TX, expected 0
PASS 4 of 4 underrun rounds read after RESET.TX, 1 of them with an odd number of underrun rows
```

## Broken copies

`make tb-mode-broken` copies the RTL, plants each fault back in
`rtl/top/camera_channel.v` with `sed` (each checked with `! cmp`), and requires
its case to fail with the message that 9a4d8e1 gave: `flicker_keep` taken as
`COUNT`[8:1] (the reads of camera 0 frame 14 and camera 1 frame 8), and the tx
reset clearing `tx_underrun_toggle` (a round with an odd count failing after
`RESET.TX` while a restart read passes). The copy with `COUNT`[8:1] gave the
same 4,176 passed and 115 failed as 9a4d8e1. `make
unit-flicker-count-one-broken`, in `make test`, connects the tile map's
`keep_count` to `COUNT`[8:1] and requires the unit test to fail first at frame
26.

## Where the targets run

Both top-level cases take minutes, so `tb-flicker_count_one`,
`tb-tx-underrun-reset` and `tb-mode-broken` are stages of `make full`, not of
`tb-ci`. The unit COUNT 1 phase runs in `unit-flicker` and its broken copy in
`make test`.

## Not run or not checked

- `make -k -j2 test` at 357076a (6 min 4 s) passed every target but
  `flicker-test-bad`. Two of its model mutants, "no dead band" and "dead band
  rounded up" in `tests/model/test_flicker.py`, still look for the walk's text
  before a50b7f1, so they plant nothing. That file was left as it is.

  ```
  flicker-mutants: FAIL, no dead band: the text to change occurs 0 times in model/flicker.py
  flicker-mutants: FAIL, dead band rounded up: the text to change occurs 0 times in model/flicker.py
  ```

- `make tb-ci` on the code of 357076a passed every target in 346 s, with the testbench
  builds at one Verilator job each. It holds the three loader control cases,
  which the harness changes reach (a new probe port, and framing and sequence
  allowances that only this script's tx resets open). The other control cases
  and `make full` and `make ci` as wholes were not run.
- The underrun case runs with the cameras disabled and the sensors idle, so
  underruns of live rows and a `RESET.TX` of one camera alone are not covered.
- Only round 3 reached an odd count. The count depends on where the script's
  SPI frames place the second restart, and the case fails if no round is odd.
- Camera 0's rows in the flicker case do not tell the fault, because its LED
  is dark once the tile should clear, so only its status reads do.
- At a50b7f1, where these tests start, the specification's *Tile map*, step 1,
  still read ⌊`COUNT` / 2⌋. The tests follow max(1, ⌊`COUNT` / 2⌋), which
  2ea6ae6 wrote into the specification and the interface guide.
