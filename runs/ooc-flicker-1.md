# Out-of-context run 1 of the LED-flicker tile map

Command `make ooc-merge` at commit 9df8d01. Synthesis now reads the sources with `-DSYNTHESIS`
and runs `synth_ecp5 -nowidelut` as `flow/synth.tcl` does for the whole design, and the target
counts LUTs as `scripts/unit_resources.py` does (a LUT4 as one, a carry cell as two). The same
command on the release 1.0 sources (commit 5ed98cc) gives the "before" column.

The growth limit of the architecture's "LED-flicker mode (release 2)" section is 116 LUTs and
179 flip-flops per merge instance. Out of context, release 1.0 counts 1,251 LUTs, against the
1,165 that the resource script finds for the merge in the whole design, so `ooc-merge` checks
1,251 + 116 = 1,367 LUTs and 1,977 flip-flops. With `MERGE_LUTS=1300` the check fails as it should:

```
ooc-merge: 1358 LUTs (limit 1300), 1882 flip-flops (limit 1977)
make: *** [flow/merge.mk:126: ooc-merge] Error 1
```

## Cost

The first complete detector, with the active-tile count, a walk of one tile a cycle and binary
position counters, cost 172 LUTs out of context, 156 of them in `flicker_tiles`. Every read of
the tile word feeds a register first, because the DP16KD output (4.26 ns clock to output in
nextpnr's model) through the 11-bit count adder gave 115.8 MHz in a trial placement. Four changes
brought the cost down:

- the span and tile-row counters run through a 6-bit de Bruijn sequence, which needs no adder;
- the walk counts the column down from the row's last tile, so no last-tile register or compare
  is needed, and one up/down carry chain serves spans, walk and clear;
- the count and the history are captured, compared and written over four cycles, so that the
  walk and the clear write a count of zero without a multiplexer;
- a recurrence within the older seven history bits has already set ACTIVE, so only the new frame
  bit below a clear bit below a set bit is tested.

That left 125 LUTs in `flicker_tiles` with the active-tile count, whose 11-bit tally and status
register took 12 LUTs and 22 flip-flops. The total was still above the limit, so the count was
dropped as the plan orders: `flicker_active_tiles` and `flicker_status_toggle` are tied to zero.

| Figure | Release 1.0 (5ed98cc) | This run (9df8d01) | Growth |
|---|---|---|---|
| LUT4 / CCU2C | 809 / 221 | 878 / 240 | |
| LUTs, resource script count | 1,251 | 1,358 | 107 |
| TRELLIS_FF | 1,798 | 1,882 | 84 |
| DP16KD | 11 | 12 | 1 |
| MULT18X18D | 9 | 9 | 0 |

Of the growth, `flicker_tiles` takes 92 LUTs and 74 flip-flops. The rest is in `hdr_merge`: the
compare of the whole motion index with `flicker_margin` (4 carry cells), the test PS > PL (a
zero test of PS - PL after its sign), the clearing of the mantissa of quiet sites, so that their
index is zero as in the model, and the new priority-select term.

Unchanged logic moves by up to 8 LUTs between runs, as the tie-off of the status ports did
here, so the margin of 9 LUTs out of context is thin.

## Whole design

`camera_channel.v` still ties the flicker inputs off, and Yosys then removes the detector, so the
committed design cannot show the merge's figure yet. A scratch copy of `camera_channel.v`, not
committed, drove the inputs from three kept registers and `relock_event`, as the settings copies
are kept. `flow/synth.tcl` and the resource script on that netlist, beside the same flow on
5ed98cc:

| Unit figure per instance | Release 1.0 (5ed98cc) | Scratch hookup (9df8d01) | Limit |
|---|---|---|---|
| HDR merge LUTs | 1,163 | 1,267 | 1,281 |
| HDR merge flip-flops | 1,798 | 1,882 | 1,977 |
| HDR merge block RAMs / multipliers | 11 / 9 | 12 / 9 | 12 / 9 |
| Camera channel glue LUTs | 316 | 341 | - |

The glue grows by the scratch registers' own logic. The whole design grew by 474 LUTs, 119 per
camera with that logic included.

## Timing

The same run placed and routed the merge out of context at the 133 MHz target on seeds 1 to 3
side by side. No seed's worst path touches the tile map: seed 1 ends in the `recip` seed
multiplier and seeds 2 and 3 in the LPD weight table read, as in release 1.0.

```
Info: Max frequency for clock 'clk': 165.37 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk': 170.97 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'clk': 165.92 MHz (PASS at 133.00 MHz)
```

A first placement, with the test PS > PL formed at stage 4 and written straight into the weights
ring, had that path as the worst on all three seeds (ps_s4 through the 25-bit subtraction and
the zero test to the ring's DIA0). The test now ends in a register at stage 5 and enters the
ring two stages behind the rest, so the tile map sees its sites at stage 22.

| Fmax, seeds 1 / 2 / 3 | MHz |
|---|---|
| Release 1.0, `runs/ooc-merge-2.md` | 170.97 / 165.54 / 165.73 |
| Test PS > PL into the ring at stage 4 (not committed) | 163.93 / 164.39 / 169.87 |
| This run (9df8d01) | 165.37 / 170.97 / 165.92 |

## Tests

`make unit-merge unit-flicker unit-flicker-short` at commit 8e6cd2a passed. The release 1.0
merge cases, unchanged and with the mode off, gave 17,168 and 1,536 pixels passed, 0 failed.
The directed test of `flicker_tiles` drives 23 frames through a reference tile map in the
testbench, compares every tile word after each frame and each decision three cycles after its
site, and counts reads of an address in the cycle in which it is written.

| Case | H_ACTIVE | Idle cycles after each row | Result |
|---|---|---|---|
| one | 60 | 4 | 17,471 passed, 0 failed, 0 collisions |
| three | 132 | 8 | 30,754 passed, 0 failed, 0 collisions |
| full | 2,046 | 66 | 696,873 passed, 0 failed, 0 collisions |
| short | 132 | 7 | 13,396 passed, 17,283 failed (must fail) |
| one short | 60 | 3 | 76 passed, 17,512 failed |
| full short | 2,046 | 65 | 661,524 passed, 35,019 failed |

The walk therefore needs 2 x ceil(H_ACTIVE / 64) + 2 idle cycles after every row, 66 at most.
With fewer, the next row moves the tile address before the walk's last capture. The merge-level
test (`tb_flicker_merge.v`) makes tile (1, 0) active in frame 3 and found PS alone at exactly its
4,096 sites, with the plane equal to PS, in 38,016 pixels checked.

## Not covered

The resource script's figure must be taken again on the real connection of the ports. The
active-tile count (`FLICKER_STATUS`) is not built. The directed tests check the RTL against a
reference written in the testbench, not against the bit-exact model, which has no flicker
support yet. The last two "short" rows were run by hand with `-GWIDTH` and `-GGAP`; only the
three-tile short case is a make target.
