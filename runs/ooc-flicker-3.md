# Out-of-context run 3 of the merge: the tile walk's dead band

| Item | Value |
|---|---|
| Command | `make ooc-merge`, then `make ooc-merge MERGE_LUTS=1369` for the timing, in the working checkout of commit 62fa27a |
| RTL | `hdr_merge` and `flicker_tiles` of 29cf619, unchanged at 62fa27a |
| Tools | Yosys 0.69 `synth_ecp5 -top hdr_merge -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context --freq 133`, seeds 1 to 3 |

The tile walk keeps a set frame bit while the tile's dark-site count reaches
max(1, ⌊`COUNT` / 2⌋) (specification, *Tile map*). The camera channel forms that
count, and `flicker_tiles` compares against it or against `COUNT`, chosen by
the frame bit that the walk captured.

## Size

```
ooc-merge: 1369 LUTs (limit 1367), 1902 flip-flops (limit 1977)
make: *** [flow/merge.mk:144: ooc-merge] Error 1
```

| Figure | Run 2 (230160c) | This run |
|---|---|---|
| LUT4 / CCU2C | 872 / 244 | 881 / 244 |
| LUTs, resource script count | 1,360 | 1,369 |
| TRELLIS_FF | 1,902 | 1,902 |
| DP16KD / MULT18X18D | 12 / 9 | 12 / 9 |

`make ooc-merge` fails: out of context the merge is 2 LUTs over the 1,367 that
`flow/merge.mk` derives from release 1.0's out-of-context count (1,251) and the
growth limit (116). The release 2.0 RTL (9a4d8e1) already gave 1,377 here. The
limit that the requirements set is the merge in the whole design, which
`make synth` checks in CI per instance: 1,278, 1,274, 1,278 and 1,278 LUTs
against 1,281 (`runs/release-3.md`). This target is not part of CI or
`make full`; the miss is README known issue 20.

## Timing

The second command raises the LUT limit to the count found, to reach the place
and route step, and changes nothing else.

```
build/merge/ooc-merge/hdr_merge_seed1.json {'clk': 166.25} {'DP16KD': 12, 'MULT18X18D': 9, 'TRELLIS_COMB': 1487, 'TRELLIS_FF': 1902}
build/merge/ooc-merge/hdr_merge_seed2.json {'clk': 168.69} {'DP16KD': 12, 'MULT18X18D': 9, 'TRELLIS_COMB': 1487, 'TRELLIS_FF': 1902}
build/merge/ooc-merge/hdr_merge_seed3.json {'clk': 167.5} {'DP16KD': 12, 'MULT18X18D': 9, 'TRELLIS_COMB': 1487, 'TRELLIS_FF': 1902}
```

| Fmax, seeds 1 / 2 / 3 | MHz |
|---|---|
| Run 2 (230160c) | 169.00 / 170.10 / 165.86 |
| This run | 166.25 / 168.69 / 167.50 |

Every seed meets 133 MHz. The worst paths begin at a block RAM output: the
weights' delay ring into `kept_weight_s21` (seed 1, 4.10 ns clock to output),
and the tile map's history read into `running` (seed 3, 4.26 ns), which the
walk's threshold no longer follows.
