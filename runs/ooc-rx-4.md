# Out-of-context run 4 of the receiver: rows counted against the error limit

| Item | Value |
|---|---|
| Command | `make ooc-rx` in the working checkout of commit 62fa27a |
| RTL | `lvds_rx` and `rx_row_decode` of 5ce15f9, unchanged at 62fa27a |
| Tools | Yosys 0.69 `synth_ecp5 -top lvds_rx -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context --freq 200.02`, seeds 1 to 3 |

The receiver now counts rows with errors against `ERROR_LIMIT`, once per row,
up to the row decoder's next row boundary (specification, *Sensor link*). The
boundary is taken from the heads' SOR and EOR flags directly. The first form
decoded it from the FIFO pop and made the longest receive path of the first
whole-design layout of the change (157.04 MHz on seed 3, `runs/pnr-13.md`).

```
      119   CCU2C
        1   DP16KD
     1005   LUT4
       15   TRELLIS_DPR16X4
      890   TRELLIS_FF
ooc-rx: seed 1, nextpnr exit 0
Info: Max frequency for clock     'clk': 272.11 MHz (PASS at 200.02 MHz)
Info: Max frequency for clock 'rx_sclk': 236.07 MHz (PASS at 200.02 MHz)
ooc-rx: seed 2, nextpnr exit 0
Info: Max frequency for clock     'clk': 253.49 MHz (PASS at 200.02 MHz)
Info: Max frequency for clock 'rx_sclk': 224.62 MHz (PASS at 200.02 MHz)
ooc-rx: seed 3, nextpnr exit 0
Info: Max frequency for clock     'clk': 264.97 MHz (PASS at 200.02 MHz)
Info: Max frequency for clock 'rx_sclk': 214.36 MHz (PASS at 200.02 MHz)
```

| Fmax, seeds 1 / 2 / 3 (MHz) | `rx_sclk` | `clk` |
|---|---|---|
| Run 3 (`runs/ooc-rx-3.md`) | 222.9 worst of six seeds | |
| This run | 236.07 / 224.62 / 214.36 | 272.11 / 253.49 / 264.97 |

Every seed meets 200.02 MHz, a third above the receive clock of 150.015 MHz.
The worst seed keeps 7.2% above that aim, against 11.4% in run 3: the row
count adds a flip-flop per row and its clear.

## Not run

Seeds 4 to 6 and the path listing of run 3. In the whole design the receive
clock of camera 2 on seed 3 keeps 0.5% (`runs/pnr-13.md`).
