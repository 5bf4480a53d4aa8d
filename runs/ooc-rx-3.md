# lvds_rx out of context with the training compares, flags and resets registered

Place and route 8 (`runs/pnr-8.md`) missed camera 1's receive clock on seed 2
by 0.031 ns. The path ran from the training counter through its 8-bit compares
and the state decode into the clock enable of `centering`, 8 levels in all. A
listing of that run's worst receive-clock paths against a 6.0 ns period, in the
format of `scripts/path_report.py`, put the others with the least margin in the
same receiver: the rx FIFO's write accept (`write_request` into the `write_gray`
enables, `write_match` and the block RAM address), the trainer's lane
judgement (`steady` into the synchronous resets of `retries` and `step`), the
receive reset's fan-out into the trainer, and the decoder's head flags
(`stale` into the `read_pointer` enables). The sensor clock will also be
constrained at its fastest, 300 MHz + 100 ppm, so SCLK becomes 150.015 MHz and
a third above it is 200.02 MHz. `make ooc-rx` now constrains both clocks to
200.02 MHz.

## Cause and fix

Commit fb8dbb5 moves each of these decisions to a register that holds its
result a cycle early.

| Block | Change | Behaviour |
|---|---|---|
| `rx_train` | Every state is entered with the count at zero and counts to its own last value. `count_end`, `count_zero` and `count_low` hold the three compares that the states use, each set from the count a cycle ahead. | unchanged |
| `rx_train` | `sweeping` and `centering` are decoded from the registered state. | when the first half's centring ends, `centering` falls and `sweeping` rises one rx cycle later. When training ends, `centering` falls one rx cycle later |
| `rx_train` | `lane_good` replaces `steady && idle_first`, and `cflag_any` replaces the OR of the three CFLAG bits. | unchanged |
| `rx_train` | `last_tap` holds `step == LAST_TAP`, like the existing `last_point`. `step` never changes within four cycles of the compare's use. | unchanged |
| `lvds_rx` | The trainer, the sequencer and the FIFO write side each take their own copy of `rx_reset`, a cycle later. The copies carry the keep attribute, because Yosys otherwise merges them into one flop. The decoder takes `decode_clear`, its reset copy ORed with `hunt` a cycle ahead, and the lane aligners take `reset_align`. | the receiver enters and leaves reset one rx cycle later. The aligners leave it one more cycle later after the sequencer enters `ALIGN` |
| `rx_row_decode` | `head_present` replaces `head_valid && !stale`. | unchanged |
| `async_fifo` | `write_blocked` holds `write_request || write_ack`. | unchanged |

`rx_tb` compares every new register with the expression that it replaces on
every rx cycle after the first 30, including `last_tap`, `last_point`,
`seek_at_end` and `retry_end` in the states that read them, so the multicycle
use of those compares is checked, not only argued. `fifo_tb` does the same for
`write_blocked`. `make unit-rx-broken` now also builds a copy whose `count_low`
lags the count by a cycle. The comparison misses from cycle 35 on, and the
target passes only if it does.

## Fmax

`make ooc-rx` gave seeds 1 to 3. Seeds 4 to 6 are the same nextpnr command run
by hand with `--seed 4` to `--seed 6` on the same `synth.json`, with
`--detailed-timing-report` and `--write` added for the path figures below. The
added options leave Fmax unchanged on seeds 1 to 3.

```
make ooc-rx
# yosys 0.69: read_verilog <rx sources>; synth_ecp5 -top lvds_rx -nowidelut
# nextpnr-ecp5 0.11.1 --85k --package CABGA756 --speed 8 --out-of-context --freq 200.02 --seed N
```

| Seed | `rx_sclk` before (MHz) | `rx_sclk` after (MHz) | `clk` before (MHz) | `clk` after (MHz) |
|---|---|---|---|---|
| 1 | 216.03 | 228.41 | 259.61 | 257.73 |
| 2 | 223.21 | 227.27 | 248.63 | 266.24 |
| 3 | 224.42 | 228.31 | 259.54 | 237.93 |
| 4 | 222.32 | 229.62 | 266.67 | 248.51 |
| 5 | 211.60 | 230.31 | 249.19 | 246.06 |
| 6 | 219.01 | 222.87 | 255.36 | 255.23 |

Before is commit abaaa16, whose receiver RTL is that of `runs/ooc-rx-2.md`,
and seeds 1 to 3 repeat that record's figures. Every seed meets 200.02 MHz on
both clocks before and after. The worst seed rises from 211.60 to 222.87 MHz.

On seed 5 before the change, the limiting path was a count compare on a
carry chain into the delay controls:

```
Info:   clk-to-q  0.40  0.40 Source train.count_TRELLIS_FF_Q_1.Q
Info:      logic  0.33  2.20 Source $nextpnr_CCU2C_19$CCU2_COMB0.F
Info:      logic  0.18  4.61 Source train.delay_move_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z.F
Info:      setup  0.00  4.73 Source train.delay_move_TRELLIS_FF_Q_1.DI
Info: 1.73 ns logic, 3.00 ns routing
```

After it, the limiting paths on every seed are in the decoder, where the
logic is not new (seed 2, head word into the read pointer enables):

```
Info:   clk-to-q  0.40  0.40 Source decode.gen_lane[1].head_word_TRELLIS_FF_Q_12.Q
Info:      logic  0.18  1.46 Source decode.gen_lane[1].head_present_LUT4_D.F
Info:      logic  0.18  3.88 Source decode.pop_LUT4_Z.F
Info:      setup  0.00  4.40 Source decode.gen_lane[1].read_pointer_TRELLIS_FF_Q.CE
Info: 1.12 ns logic, 3.29 ns routing
```

## Logic levels

The figures come from `scripts/path_report.py <run> --clock rx_sclk --period
1.0 --top 3000`, which lists the worst path into every endpoint. An arrival is
1.0 ns minus that slack, so it includes the setup time. Levels count LUTs, and
`+Nc` adds the carry steps. The levels are given for seeds 1 to 6 and the
arrival is the worst of the six.

| Endpoints | Levels before | Arrival before (ns) | Levels after | Arrival after (ns) |
|---|---|---|---|---|
| `train.centering` | 4/4/3+5c/3+7c/4/4 | 4.427 | 2/2/2/2/2/2 | 2.646 |
| `train.state` | 4+7c/4+2c/4+5c/4+7c/4/4+7c | 4.318 | 4/4/4/4/4/4 | 4.058 |
| `train.retries` | 4/4/4/4/4/4 | 4.566 | 4/4/4/4/4/4 | 4.201 |
| `train.step` | 4/4/4/4/4/4 | 4.393 | 4/4/4/4/4/4 | 4.184 |
| `train.moving` | 4/4/4/4/4/4 | 4.172 | 4/4/4/4/4/4 | 4.326 |
| `fifo.write_gray` | 3/3/1/3/3/3 | 4.165 | 2/2/2/2/2/2 | 3.060 |
| `fifo.write_match` | 4/4/4/4/4/4 | 4.368 | 4/4/4/4/4/4 | 3.846 |
| `fifo.memory` address | 3/3/1/3/3/3 | 4.721 | 2/2/2/2/2/2 | 4.028 |
| `decode.gen_lane[*].read_pointer` | 4/4/4/4/4/4 | 4.593 | 4/4/4/4/4/4 | 4.400 |
| every `rx_sclk` endpoint | 5 deepest | 4.726 | 5 deepest | 4.487 |

On no seed does the worst path into the state, `step` or `centering` pass a
carry chain any more, and the count, `steady` and `idle_first` no longer start
the worst paths into `retries` and `step`. Those paths now start at the state
or at one of the new registers and stay at 4 levels. The logic into `moving`
did not change, and its arrival moves with the placement. Out of context, `rx_reset` is an
input port and is not timed, so the reset fan-out had no figure before. After
the change it starts at the copies. A walk of the LUT cells of the ooc-rx
`synth.json` from each copy's output, done by hand and not by a script of the
repository, puts the deepest path at 4 levels for `reset_train` (26 loads) and
`decode_clear` (36 loads), 3 for `reset_fifo` and 2 for `reset_sequence` and
`reset_align`. The 5-level paths, before and after, run from each aligner's
`word` into the word class bits of its lane FIFO, which this change does not
touch.

## Forms that were not kept

Taking `retries` and `step` out of the state machine into an always block of
their own, cleared and counted outside the reset, brought their worst paths to
3 and 2 to 3 levels. The receiver then reached only 219.78, 214.00, 210.39,
220.41, 222.17 and 225.12 MHz on seeds 1 to 6, limited by the decoder's
`crowded` compare, whose logic it did not change.

Keeping the head's SOR bit and the depth test in one register per lane, so
that the skew test reads three flops instead of six, made the decoder's pop
logic 5 levels deep out of context instead of 4 (208.86 and 219.35 MHz on
seeds 1 and 2) and left it 7 levels deep in the whole-design netlist.

Neither was committed.

## Size

| Resource | Before | After |
|---|---|---|
| LUT4 (synthesis) | 1,001 | 1,004 |
| CCU2C (synthesis) | 122 | 119 |
| TRELLIS_COMB (placed) | 1,481 | 1,474 |
| TRELLIS_FF | 886 | 888 |
| TRELLIS_DPR16X4 | 15 | 15 |
| DP16KD | 1 | 1 |

The longest crossing between the two clocks is 1.21 ns after the change (seed
1) and was 1.41 ns before (seed 2), against the specification's bound of
6.67 ns.

## Whole-design synthesis

`make synth` at fb8dbb5 passes `scripts/check_synth.py`. Each camera's receive
reset flip-flop (`receiver.reset_to_core.data_in_TRELLIS_FF_Q`, the name that
the crossing report matches) now drives seven loads: the three
plain copies (`reset_sequence`, `reset_train` and `reset_fifo`), the input
logic of `decode_clear` and `reset_align`, the relock synchronizer and the
core-side synchronizer. All five registers are present in every camera, so the
keep attribute holds in the whole-design flow as well.
`scripts/unit_resources.py` gives the receiver 1,378 LUTs and 934 flip-flops
each, against 1,416 and 932 on the netlist of `runs/pnr-8.md`.

## Logic levels in the whole-design netlist

A walk by hand like the one above, here from each endpoint's D, M, CE and LSR
pins back through LUTs to the flip-flops, with a carry cell's input counted as
a level and its carry-in not, was made on the `make synth` netlists of abaaa16
and fb8dbb5. Before the change it gives 8 levels into camera 1's `centering`
and 7 into camera 3's read pointer enables, the levels that the reports of
place and route 8 gave for those paths. The table gives the deepest path into each group of
endpoints in cameras 0 to 3.

| Endpoints | Before | After |
|---|---|---|
| `train.centering` | 7/8/6/6 | 2/2/2/2 |
| `train.state` | 7/8/7/7 | 4/4/4/4 |
| `train.retries` | 6/7/6/6 | 4/4/4/4 |
| `train.step` | 6/6/4/5 | 5/4/5/4 |
| `train.moving` | 8/8/6/6 | 5/5/5/5 |
| `fifo.write_gray` | 3/4/4/3 | 2/2/2/2 |
| `fifo.write_match` | 6/5/5/6 | 5/4/5/4 |
| `fifo.memory` port A | 3/4/4/3 | 2/2/2/2 |
| `decode.gen_lane[*].read_pointer` | 6/7/7/7 | 6/6/6/6 |
| deepest in the receiver | 8/8/7/7 | 7/7/7/7 |

Every receiver's deepest path is now in the decoder: its pop logic, 4 levels
out of context, is mapped 6 levels deep in the whole design, and
`head_present`, which takes the pop through one more LUT, reaches 7. Before
the change, the same logic reached 7 through `stale` and the read pointer
enables. Before the change, camera 1's receive reset flip-flop drove 48 loads
and reached 361 flip-flops and the FIFO's block RAM through up to 4 LUT
levels. It now reaches 7 flip-flops.

## Tests at fb8dbb5

| Command | Before (abaaa16) | After |
|---|---|---|
| `make unit-rx`, FIFO at three clock ratios | 200 passed, 0 failed each | 200 passed, 0 failed each |
| `make unit-rx`, `basic` | 35 passed, 0 failed | 36 passed, 0 failed |
| `make unit-rx`, `narrow` | 87 passed, 0 failed | 88 passed, 0 failed |
| `make unit-rx`, `traffic` | 35 passed, 0 failed | 36 passed, 0 failed |
| `make unit-rx`, `dense` | 102 passed, 0 failed | 102 passed, 0 failed |
| `make unit-rx`, `matched` | 27 passed, 0 failed | 28 passed, 0 failed |
| `make unit-rx`, `events` | 80 passed, 0 failed | 81 passed, 0 failed |
| `make unit-rx-broken` | both copies caught | all three copies caught |
| `make unit-tx` | 674 passed, 0 failed | 674 passed, 0 failed |
| `make lint` | clean | clean |
| `python3 scripts/mutation/run.py --only M1 M8` | - | both caught |
| `make tb-ci` | - | every case passed |
| `make sim-4state` | - | `absent` and `idle` 36 passed, 0 failed, broken copy caught |

The added check in each receiver case is the register comparison, which made
81,138, 66,975, 169,695, 38,775, 89,769 and 276,492 comparisons in the six
cases with no miss. The FIFO entries that `basic`, `narrow`, `traffic` and
`matched` read are identical to those before the change. In `dense` training
takes a different course from the seek on (`rx_state` 2 first at rx cycle 3,705
instead of 3,783), the receiver locks at rx cycle 8,303 instead of 7,859, and
94 rows arrive instead of 95 of 120, every one correct. The taps it settles on
are the same. In `events` the same 64,483
entries are read, and one stray pixel entry outside any row stands at entry
28,259 instead of 37,548. The unit-tx link log is identical.

`make tb-ci` ran with `TB_JOBS=-j3` and Verilator's `-j 3` in place of `-j 8`,
to stay within three cores, and took 7 min 14 s. Its counts equal those of the
README: `smoke` and `dropped_row` 146, `reset_rx` 296, `reset_pipeline` 199,
`reset_tx` 198, `reset_control` 449, `reset_device` 408, `first_cycle_rx` 299,
`first_cycle_pipeline` 251, `first_cycle_tx` 201, `loader_spi_write` 37,
`loader_boot` 211 and `loader_corrupt` 171 passed, 0 failed, the self-test and
the cell check passed, and `tb-reset-negative` failed as it must.

## Not run

The whole image was not placed and routed, so whether camera 1's receive clock
now meets on seed 2 at 150.015 MHz, and what the reset copies gain in the
camera regions, is expected but not shown. The decoder keeps a 7-level path in
the whole-design netlist, which this change did not shorten. The LPF still constrains every
sensor clock at 300 MHz. The full-length cases, line coverage and the netlist
smoke case were not run on this RTL. The 5-level word class paths and the
decoder's pop logic, now the receiver's limit out of context, were left as
they are.
