# Four-state reset check, second run

Command `make sim-4state` at commit 30f9875 of the `fourstate` branch, whose RTL
equals that of abaaa16, with Icarus Verilog 13.0 (`iverilog -g2012`). The
release run repeats the target on its own checkout. The target builds
`panay_isp_top` with the models of `sim/ecp5` and runs the absent sensors, the
idle sensors and the broken copy side by side. The three runs took 124 s of wall
time together (2 min 6 s for the target), on the shared machine at a load of 19
to 22. The same target at 9f78f32, whose four-state sources differ only in the
name of one check, took 118 s.

## Result

Every domain left reset, no driven output was X or Z, no open-drain line was
driven high or unknown, every link sent a start-of-row sync, and the SPI read
returned the marker and `ID`. The broken copy failed on MISO, so the target
passes.

| Run | Sensors | Window (µs) | Sample instants | Result |
|---|---|---|---|---|
| `absent` | clock and lanes low | 4.200 to 124.100 | 137,885 | 36 passed, 0 failed |
| `idle` | 3.334 ns clock, 0xAAA on every lane | 6.250 to 126.150 | 137,885 | 36 passed, 0 failed |
| `broken` | as `absent`, one reset removed | 4.200 to 124.100 | 137,885 | 34 passed, 2 failed, caught |

| Event | `absent` (µs) | `idle` (µs) |
|---|---|---|
| `rst_n` released | 2.000 | 2.000 |
| four PLLs locked | 2.540 | 2.540 |
| core reset released | 2.558 | 2.558 |
| control reset released | 2.578 | 2.578 |
| four tx resets released | 2.872 | 2.872 |
| rx sequencers ready, pipelines out of reset | 3.200 | 3.200 |
| rx resets released | held, no clock | 5.248 |
| first row leaves `tone_yuv`, every camera | 92.578 | 92.578 |
| start-of-row sync on the pins, every camera | 101.681 | 101.681 |
| SPI read of `ID` | 114.200 | 116.250 |

```
absent: fourstate: PASS  qspi_io released or driven, never X or Z
absent: fourstate: PASS  cam0_tx_data carries a start-of-row sync  first at 101.681 us
absent: fourstate: PASS  status word marker 0xA5  status 0xa508
absent: fourstate: PASS  ID reads 0x50495350  read 0x50495350
absent: fourstate: window 4.200 to 124.100 us (119.9 us), 137885 sample instants
fourstate: three runs took 124 s
fourstate: PASS absent: 36 passed, 0 failed
fourstate: PASS idle: 36 passed, 0 failed
fourstate: PASS broken copy caught: fourstate: FAIL  spi_miso never X or Z  471 bad samples, first at 117.048 us: x
```

At the end of both runs `irq_n` was 1, every `cam<i>_fsync` 0, every
`cam<i>_reset_n` 1, `qspi_cs_n` 1 and `spi_miso` 0. The status word reads 0xA508
in both runs. Bit 3 is `CRC_ERROR`: the QSPI loader, built since the first run,
reads the flash at boot, and with only the pull-ups on the flash lines its first
word is all ones instead of the magic, so the load fails as it would on an erased
flash. `irq_n` stays high because `IRQ_ENABLE` resets to 0.

## Changes since the first run

The first run (`runs/fourstate-1.md`) failed because the transmitter's slot
phase `phase` had no reset and no row started. Commit 540bf63 clears `phase` and
sets `plan_section` to the idle section on `tx_reset`, and every link now starts
its first row at 101.681 µs, the time that the scratch module of the first run
gave. The control block has since gained the I2C masters and the QSPI loader, the
flash select got a power-up value of 1 (3778ab5), and the flash-line check
accepts a driven-high line (0761858), because the loader drives IO2 and IO3 high
outside a command. Commit 30f9875 names that check for what it accepts.

| | Run 1 (d18d83c) | Run 2 (30f9875) |
|---|---|---|
| `absent` | 32 passed, 4 failed | 36 passed, 0 failed |
| `idle` | 32 passed, 4 failed | 36 passed, 0 failed |
| `broken` | 30 passed, 6 failed, caught | 34 passed, 2 failed, caught |
| Start-of-row sync on the pins | none in the window | 101.681 µs on all four links |
| Status word of the `ID` read | 0xA500 | 0xA508 (`CRC_ERROR`, blank flash) |
| I2C masters and QSPI loader | not built | built, loader fails on the blank flash, I2C idle |
| Wall time of the three runs | 112 s | 124 s |

The broken copy is unchanged: `rtl/` with the reset of `write_refused` in
`reg_bank` removed. It fails `spi_miso never X or Z` (471 samples, from
117.048 µs) and `spi_miso known at every rising SCLK edge of the read` (1 of 48,
status read as 0xa50X), and the target requires the first.

## Tone RAM

Each channel of `tone_yuv` has a RAM of 512 words of 24 bits, and word *k*
holds entries *k* + 1 and *k*. `rtl/tables/tone.hex` holds the 353 entries of the
`TONE` table after its title line, and `rtl/tables/tone_pairs.hex` the 353 words
0 to 352 after its title line, with 0 in the upper half of word 352. Both come
from `python3 -m model.tables --out rtl/tables` (`make tables`). Words 353 to 511
have no initial value in the RTL.

A valid pixel reads words 0 to 351 only. The index is 16 (*E* − 3) plus the four
bits below the leading one of *v* = mantissa × 2^*e*, where *E* is the position
of that leading one (the specification's *Tone curve and YUV*). The mantissas
have 17 bits, and `recon_interpolate` searches the exponent over bits 16 to 23 of
clear only, so *e* ≤ 8 whatever the plane holds. Then *v* ≤ (2^17 − 1) × 2^8,
*E* ≤ 24 and the index is at most 16 × 21 + 15 = 351, whose word holds entries 351
and 352. Word 352 and words 353 to 511 are never read by a valid pixel. On the
device the bound also holds in cycles without a pixel, because `in_exponent`
carries only values of that search, through registers and the block RAM delay
line of `recon_interpolate`, whose initial values are zero in the netlist. In
Icarus that delay line is X until it is written.

The write port reaches no word beyond 352 either. `tone_write` compares the
whole 12-bit `table_address` with 353, so a write changes the lower half of
words 0 to 352 and the upper half of words 0 to 351. The loader refuses a table
record whose first entry plus count exceeds the table's length (`count_fits` in
`qspi_loader`). `make unit-loader` on this branch passed (115 passed, 0 failed),
and among its invalid images is `past_table_end`, a tone table record of four
entries from entry 350, which fails the first pass and writes nothing. The
`table-end-plus-one` copy of `make unit-loader-broken`, which moves that limit
by one, was not run here. The table list of the *Tables* section of
`doc/interface.rst` gives `TONE` 353 entries of 12 bits, the same as
`model/regmap.py`, `REGMAP_TABLE_ENTRIES`, `TONE_ENTRIES` of `tone_yuv` and
`model/arith.py`.

| Evidence | Command | Result |
|---|---|---|
| Address of every valid pixel in the tone unit test | `make unit-tone` | 15,107 passed, 0 failed, highest word 351 |
| Copy whose index is one octave high | `make unit-tone-broken` | highest word 367, 3,492 reads beyond 351, caught |
| Reads in the `idle` four-state run | scratch probe, see below | 2,316 valid pixels per channel, all at word 0 |
| Initial values in the whole-design netlist | `make synth` | words 0 to 352 equal the file, 353 to 511 zero, in all 12 RAMs |

```
tone_yuv: PASS  tone RAM reads of valid pixels end at word 351
15107 passed, 0 failed
tone_yuv: FAIL  tone RAM reads of valid pixels reach word 367, 3492 reads beyond word 351
2646 passed, 12461 failed
unit-tone-broken: the broken copy was caught
```

The unit test takes the read address from `index4` of each channel when the
stage-4 valid flag is set, and fails if any address exceeds 351 or if the
highest is not 351. Its `extremes` rows drive mantissa 2^17 − 1 at exponent 8,
the largest value. Its gaps between rows drive exponents up to 15 with no valid
pixel, which can reach words up to 463 and are not counted, because the
reconstruction never sends an exponent above 8. The netlist variant (`make
unit-tone-netlist`) has no `index4` by name and prints the check as skipped.

The scratch probe was a second top-level module, compiled with
`sim/fourstate/tb_fourstate.v` and run once as the `idle` case at the RTL of
this branch. It sampled `index4` and the stage-4 valid flag of all twelve
channels at every core clock edge up to 126 µs, 12,346 edges in all. Every valid
pixel read word 0 at a known address. The first row is gray, with no sensor data
behind it. In 8,990 edges without a valid pixel the address was X (`in_exponent`
was X at 8,986 of them), and at the other 1,040 it was 0. The probe is not part
of the repository.

Yosys 0.69 maps each channel's RAM to one DP16KD at 36 bits, word *w* in the
18-bit slots 2*w* (entry bits 11:0) and 2*w* + 1. Its ECP5 block RAM library
declares `init no_undef`, so words without an initial value are written as zeros.
Decoding the INITVAL parameters of the 12 tone RAMs in `build/top/synth.json`
gives words 0 to 352 equal to `tone_pairs.hex`, words 353 to 511 zero, no bit
other than 0 or 1, and `INITVAL_2D` to `INITVAL_3F` all zero. The bitstream takes
the RAM contents from these parameters. It was not packed or decoded here.

`$readmemh` still warns for each of the twelve tone RAMs that the file holds fewer
words than the RAM. The script drops these lines from the console, and the logs
in `build/fourstate` keep them. Words 353 to 511 stay X in Icarus, and since no
valid pixel reads them, the file was not extended.

## Not checked

- A frame-sync pulse. The first is due about 33 ms after reset, so every
  `cam<i>_fsync` was checked only at 0.
- Receiver training and lock, streaming sensors, rows with sensor pixels and the
  second and later rows. The tone RAM was therefore read only at word 0 in
  four-state, and its upper words rest on the argument and the unit test above.
- Resets of one domain alone, in mid-traffic, and accesses after them.
- I2C commands, and a flash that holds a calibration image.
- The outputs during reset, and the synthesized netlist in four-state.
- Registers with an unknown value that steer no output within this window.
- In the `idle` run the rx resets are again released at 0.012 µs, during the
  power-on reset, as described in `runs/fourstate-1.md`.
