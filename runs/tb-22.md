# LED-flicker mode at the top level

Until this run no top-level case turned the LED-flicker mode on. The case writer
carried a detector per camera, but every case left `FLICKER_CTRL` at its reset
value, nothing read `FLICKER_STATUS`, and the resets and relocks of the event
cases never reached the tile map. The detector, the selection of *PS* alone and
the clears had been checked only by the directed tests of the tile map and the
merge.

The case writer now gives each frame the `ENABLE` that its apply point takes and
turns a pipeline reset and a relock into the clear before the next frame and the
first live frame. The harness gained two timed events, `spi_read` (a register
read whose masked word must equal the case's value) and `relock` (the first live
frame after a gray window). Each camera crops a flicker scene to 126 × 64 sites
from scene row 64 and column 64. The crop starts on a tile corner, so its tiles
are the scene's tiles (1, 1) and (2, 1), and the LEDs that start in tile (1, 1)
stay inside it (the moving one into tile (2, 1)). The renderer times each row by
its scene row, so the LEDs beat against the frame as in the whole 640 × 384
scene. At 70 lines of 480 cycles a frame takes 0.336 ms, and a clear at the
apply point drops the next frame (`H_TOTAL` < 900). The cable drops and
reconnects in vertical blanking, so the frame before the drop counts whole and
the frames up to the relock are gray.

What each case shows rests on one LED tile per camera, which the crop keeps
whole: its activation (`flicker_mixed`), its clear and later activation after a
rising `ENABLE`, a pipeline reset or a relock (`flicker_enable`, `flicker_reset`,
`flicker_relock`), and the tiles of the other cameras, which stay as they were.
The short frame changes two things against 1080p. The frame after a clear at the
apply point adds nothing here, where at 2,960 cycles a line it counts, so each
activation comes one frame later than at full size. The relock comes about one
short frame after the contact (reconnection in the blanking after frame 7, live
at row 0 of frame 9), within the limit of two frames.

## Runs

All runs are on 266e460 with the RTL of main at dce0130, side by side with other
work on a machine with a load of about 23 on 15 cores. Wall times are the
simulator's own.

| Target | Frames | Result | Wall time |
|---|---|---|---|
| `make tb-flicker_mixed` | 30 | 7,985 passed, 0 failed | 989 s |
| `make tb-flicker_enable` | 16 | 4,292 passed, 0 failed | 402 s |
| `make tb-flicker_reset` (in `tb-ci`) | 15 | 4,027 passed, 0 failed | 471 s |
| `make tb-flicker_relock` (in `tb-ci`) | 18 | 4,823 passed, 0 failed | 437 s |
| `make tb-flicker-relock-broken` | 18 | fails as it must, 4,776 passed, 47 failed | 368 s |
| `make tb-full-length-a-short` | 3 | 857 passed, 0 failed | 305 s |
| `make tb-full-length-b-short` | 3 | 857 passed, 0 failed | 525 s |
| `make tb-ci` | | every target passed | 915 s at four jobs |

`tb-ci` took 915 s with the two LED-flicker cases, against 973 s at three jobs in
`runs/tb-19.md` without them. Although they are listed first, make started them
6 and 8 minutes into the run, when job slots freed, so the run ended with them.

No case found the RTL or the model away from the specification. Every output
word, every `ACTIVE_TILES` read (120, 64, 60 and 72 reads) and the relock frame
matched.

| Case, camera | Mode | Tile active after the walks of frame | Sites of *PS* alone, most in a frame |
|---|---|---|---|
| `flicker_mixed` 0 (`led_100`) | on from 1 | 5 | 320 |
| `flicker_mixed` 1 (`led_400`) | on from 1 | 4 | 320 |
| `flicker_mixed` 2 (`led_2000`), 3 (`led_moving`) | off | never | 0 |
| `flicker_enable` 0 (`led_400`) | on 1 to 7, off in 8, on from 9 | 4, read 0 in 8 to 14, active again after 14 | 320 |
| `flicker_enable` 1 (`led_100`), 3 (`led_400`) | on from 7, from 8 | 11, 11 | 320 |
| `flicker_reset` 1 (`led_400`), reset in frame 7 | on from 1 | 4, inactive from 8, active again after 11 | 320 |
| `flicker_relock` 2 (`led_100`), drop after frame 6 | on from 1 | 5, gray 7 and 8, live at 9, active again after 14 | 320 |

```
PASS camera 2 frame 9 FLICKER_STATUS.ACTIVE_TILES: read 0, expected 0 (32d reads 00000000)
PASS camera 2 first live row after its last gray window is case frame 9 row 0, expected frame 9 row 0: camera 2 live again from frame 9
PASS camera 2 sent 128 gray rows (0 with camera valid set) after: camera 2 cable drops in the blanking after frame 6
PASS 72 SPI reads of the events answered, 0 unanswered
```

Before these cases the four runs were made once on the uncommitted form of
266e460, which lacked the count of answered reads. They gave the same results
with one check fewer each (7,984, 4,291, 4,026 and 4,822 passed).

| | Before | After |
|---|---|---|
| Top-level cases with the mode on | none | four, 15 to 30 frames |
| `FLICKER_STATUS` reads checked | none | 316 in the four cases |
| Clears from a pipeline reset, a rising `ENABLE` and a relock in the model's cases | none | each in one case |
| Full-length cameras with the mode on | none | two per case, over flicker scenes |

## Check seen to fail

`tb-flicker-relock-broken` runs `flicker_relock` on a copy of
`rtl/top/camera_channel.v` whose `flicker_clear` follows the timing restart
alone. Camera 2 keeps its tile active through the two gray frames and counts its
first live frame, so the reads of frames 9 to 14 return 1 against 0 and the rows
of frames 11 and 14 that take *PS* alone differ. No check of another camera
fails.

```
FAIL camera 2 frame 9 FLICKER_STATUS.ACTIVE_TILES: read 1, expected 0 (32d reads 00000001)
FAIL camera 2: 40 rows differ from the model (995 pixel words)
tb: PASS the relock case fails on a copy that keeps the tile map over a relock (4776 passed, 47 failed)
```

## Full-length cases

Cameras 1 and 3 of `full_length_a` now show `led_400` and `led_100` in place of
`object` and `tunnel`, and those of `full_length_b` show `led_2000` and
`led_moving` in place of `edge` and `object`. Both write `ENABLE` in frame 0. At
2,960 cycles a line frame 1 counts, but three case frames leave no room for a
recurrence, so no tile becomes active and no site selects *PS* alone in them.
Neither case was run (about two hours each). `python3 -m model.fullrun
tests/cases/full_length_a.json --jobs 1` wrote the full case folder (309 MB) in
345 s. The 64-row variants ran the same descriptions through the model, the
events and the status reads at full line width (30 tiles a row), every
`ACTIVE_TILES` read 0 as the model gives.

## Not checked

- The full-length cases themselves, and the selection of *PS* alone at full size.
- A clear requested inside a frame (a relock or pipeline reset in mid-frame), and
  a clear at the apply point with `H_TOTAL` of 1,200 or more in a short case.
- A timing restart or control reset while the mode is on.
- The frame of the relock is fixed in the case from this run, not derived.
