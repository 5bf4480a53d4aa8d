# Merge unit on the LED-flicker scenes

`make unit-merge-flicker` plays five cropped flicker scenes through `hdr_merge`
(`sim/unit/merge/tb_merge_flicker.v`) and compares every plane value, select
output and stream flag, each frame's count of `flicker_tile_active` pulses and
all 1,024 tile words with the model (`sim/unit/merge/flicker_vectors.py`). The
cases, the clears and the broken copies are listed in the verification guide,
section *Merge unit on the flicker scenes*. No difference between the RTL and the
model was found.

## Walk assertion one cycle too strict

The first run flagged every tile row of every frame at the least row blanking
(2 × ⌈516 / 64⌉ + 2 = 20 idle cycles): 142 failures, all of them the walk
assertion, while every plane value and tile word matched. The assertion fired on
a site reaching the tile map while `walking` was still set. That is the cycle in
which the walk captures its last tile (column 0), and the site reads its own word
one cycle later, so nothing overlaps. The assertion now allows that one cycle and
still fails with one idle cycle fewer (19), where the walk's last read meets the
site.

## Gray rows that changed no frame bit

The gray rows first went through the LEDs on four rows (90, 95, 100 and 101) of
frames 12 and 13. The broken copy that counts gray rows passed all 9,999,018
checks, because four rows move a 16 × 16 LED's count by at most 64 sites, and
its frame bit lies far from `COUNT` on either side. The case now sends the whole
tile row 1 (rows 64 to 127) gray in both frames, so that its LEDs count nothing,
and the copy fails in frame 12 on tile words 35 and 39.

| Check | Before | After |
|---|---|---|
| walk assertion, `led_100` at 20 idle cycles | 142 failures, no data difference | 0 |
| walk assertion, 19 idle cycles | not run | 15 failures (5 a frame), caught |
| `gray` copy | 9,999,018 passed, 0 failed | fails in `led_100` frame 12 |

## Runs

The counts below are the same at every commit from 9cd74b5 to 0918017. The wall
times of the short targets were taken at 5ec1191 from an empty build folder, and
that of the full-size case at 0918017, with the machine's load average between 15
and 20.

```
merge-flicker: led_100 frame 16: 155832 passed, 0 failed
merge-flicker: 12080446 records, 40 pixels dropped by reset, 0 read and write collisions, 0 late walks
12013370 passed, 0 failed
build/merge/unit-merge-flicker/mutant-collision.log: failed as required
merge-flicker: 480203 records, 0 pixels dropped by reset, 0 read and write collisions, 15 late walks
merge-flicker: led_100 1080p frame 11: 2077440 passed, 0 failed
24941580 passed, 0 failed
```

| Run | Checks | Wall time |
|---|---|---|
| `unit-merge-flicker` | 12,013,370 passed, 0 failed | 93 s from an empty build folder (30 s of vectors) |
| `unit-merge-flicker-bad` | 6 of 6 copies and the short blanking caught | 71 s at 4 jobs, after the short run |
| `unit-merge-flicker-full` | 24,941,580 passed, 0 failed | 173 s (58 s of vectors, 115 s playing) |

`make ci` at 95a6881 took 1,191 s (19 min 51 s) with the load average between 15
and 20, the test stage ending last (1,191 s) just after `tb-ci` (1,182 s). Both
new targets passed inside the test stage. The stage itself failed on
`sim-4state`, which is not part of this change: Icarus stops on
`rtl/merge/flicker_tiles.v` line 212, where `write_walk` is used before its
declaration at line 217, and main at d9a9586 fails the same way.

```
rtl/merge/flicker_tiles.v:212: error: Unable to bind wire/reg/memory `write_walk' in `tb_fourstate.dut.gen_camera[0].channel.merge.tiles'
ci stages: 6 passed, 1 failed in 1191 s
```

## Reading of a clear in mid-frame

The specification says that a frame during which a clear is requested adds
nothing, and that its decisions use the cleared map. The RTL cannot take back the
sites already merged, so the sites before the request keep the map of the earlier
frames. In `led_100` frame 16, 448 sites above the clear select *PS* alone, and
the testbench expects them to. The sentence should say that the decisions use the
cleared map from the request on.

## Not checked

A clear in the middle of a row, a `MARGIN` or `COUNT` change inside a frame, and a
geometry change at an ordinary apply are not run. The directed tile map test
(`unit-flicker`) has the same read and write assertion, but its short-blanking
copy reports 0 collisions and fails on tile words, so that assertion has not been
seen to fail there. The collision copy here shows this testbench's own copy of
it failing.
