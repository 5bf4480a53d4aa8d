# Out-of-context run 2 of the LED-flicker tile map: the dark sign of the neighbours

Command `make ooc-merge` at commit 230160c. A site is now dark only where PS >= PL at the site
and at each same-channel neighbour whose difference entered the motion sum. The sign bits of the
sites at stages 5, 7 and 9 are already formed for the sum, so `hdr_merge` keeps four more of them
in flip-flops, registers the site's own sign and one term per neighbour (`~take_left | sign of
x - 2`, `~take_right | sign of x + 2`) at stage 8, and their AND at stage 9. The AND reaches the
tile map at stage 22 through 13 flip-flops. The sign no longer rides the weights' block RAM delay,
whose width drops from 26 to 25 bits.

```
ooc-merge: 1360 LUTs (limit 1367), 1902 flip-flops (limit 1977)
build/merge/ooc-merge/hdr_merge_seed1.json {'clk': 169.0} {'DP16KD': 12, 'MULT18X18D': 9, 'TRELLIS_COMB': 1482, 'TRELLIS_FF': 1902}
build/merge/ooc-merge/hdr_merge_seed2.json {'clk': 170.1} {'DP16KD': 12, 'MULT18X18D': 9, 'TRELLIS_COMB': 1482, 'TRELLIS_FF': 1902}
build/merge/ooc-merge/hdr_merge_seed3.json {'clk': 165.86} {'DP16KD': 12, 'MULT18X18D': 9, 'TRELLIS_COMB': 1482, 'TRELLIS_FF': 1902}
```

## Cost

The first form registered the whole five-input term at stage 8 and delayed it by 14 flip-flops.
It synthesized to 1,370 LUTs, three above the limit. Synthesis without flattening showed only
3 more LUT4 in `hdr_merge` than main and the same carry cells, so most of the 11 came from how
the flattened netlist was optimized. Registering the three terms apart gave 1,360. Feeding the
term to the delay unregistered at stage 7 gave 1,372.

| Figure | Main (6338b5a) | Five-input term at stage 8 | This run (230160c) |
|---|---|---|---|
| LUT4 / CCU2C | 871 / 244 | 874 / 248 | 872 / 244 |
| LUTs, resource script count | 1,359 | 1,370 | 1,360 |
| TRELLIS_FF | 1,882 | 1,901 | 1,902 |
| DP16KD / MULT18X18D | 12 / 9 | 12 / 9 | 12 / 9 |

The margin out of context is 7 LUTs, and unchanged logic still moves by up to 8 LUTs between
forms, so the next change to the merge must take the count again.

## Timing

All three seeds meet 133 MHz. The worst paths end in the index product (seed 1), the scaled
weight product (seed 2) and the LPD weight table read (seed 3), none in the tile map or the sign
terms.

| Fmax, seeds 1 / 2 / 3 | MHz |
|---|---|
| Run 1 (9df8d01) | 165.37 / 170.97 / 165.92 |
| This run (230160c) | 169.00 / 170.10 / 165.86 |

## Tests

At commit 230160c:

| Target | Case | Result |
|---|---|---|
| `unit-merge` | release 1.0 merge cases | 17,168 passed, 0 failed |
| `unit-flicker` | one, three, full tiles a row | 17,471, 30,754 and 437,183 passed, 0 failed |
| `unit-flicker` | merge-level select | 38,016 passed, 0 failed |
| `unit-flicker-short` | one idle cycle short | 13,396 passed, 17,283 failed (must fail) |
| `unit-flicker-sign-bad` | dark sign of the site alone | 37,760 passed, 258 failed (must fail) |

The merge-level test now sends, in frames 0 and 2, PS above PL in every other column pair of
tile (2, 0), whose neighbours x - 2 and x + 2 have PS below PL. With the site's own sign these
sites are dark, the tile goes active in frame 3 and its sites select PS alone. The new target
builds the test on a copy of `hdr_merge.v` whose dark sign is the site's own and requires it to
fail with the tile's word named.

## Not covered

This run did not place the whole design. Place and route 11 (`runs/pnr-11.md`) synthesized the
whole design with this change: its merge is 1,277 LUTs and 1,902 flip-flops by the resource script,
against the limit of 1,281 and 1,977.
