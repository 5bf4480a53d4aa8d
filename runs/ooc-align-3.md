# Out-of-context run 3 of the aligner: the row-present pulse

| Item | Value |
|---|---|
| Command | `make ooc-align` in the working checkout of commit 62fa27a |
| RTL | `rtl/align` of a50b7f1, unchanged at 62fa27a |
| Tools | Yosys 0.69 `synth_ecp5 -top expo_align -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context --freq 133`, seeds 1 to 3 |

`expo_align` now pulses `row_present` in the cycle of its row-missing
decision, for a row that is complete at its read point, and the link monitor
clears its missing-row count on it (specification, *Cable loss and relock*).
The pulse is one flip-flop set from the terms of `row_missing`.

```
      248   CCU2C
        9   DP16KD
     1101   LUT4
     1482   TRELLIS_FF
ooc-align: seed 1, nextpnr exit 0
Info: Max frequency for clock 'clk': 152.67 MHz (PASS at 133.00 MHz)
ooc-align: seed 2, nextpnr exit 0
Info: Max frequency for clock 'clk': 154.85 MHz (PASS at 133.00 MHz)
ooc-align: seed 3, nextpnr exit 0
Info: Max frequency for clock 'clk': 145.79 MHz (PASS at 133.00 MHz)
```

| Seed | Run 2, after 55f5eb2 (MHz) | This run (MHz) | Limiting path in this run |
|---|---|---|---|
| 1 | 140.23 | 152.67 | `read_index` to `row_dropped` |
| 2 | 163.16 | 154.85 | `read_index` to `read_slot` |
| 3 | 148.90 | 145.79 | `row_odd` to `read_slot` |

Every seed meets 133 MHz. The limiting paths are the slot decode and slot
query of run 2, whose logic did not change; the new pulse is not among them.

## Not run

The endpoint arrivals of run 2 were not taken again.
