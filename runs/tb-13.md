# Gearbox bit order as a parameter

No documentation available here states whether Q0 of IDDRX2F and D0 of ODDRX2F
carry the earliest bit, and the simulation models shared the wrappers' guess, so
no simulation could show a reversal. `rx_phy` and `tx_phy` now take
`RX_Q0_FIRST` and `TX_D0_FIRST` from `panay_isp_top` and `io_check_top`, both 1
by default. The IDDRX2F and ODDRX2F models take the other order under
`IDDRX2F_Q3_FIRST` and `ODDRX2F_D3_FIRST`, and `tb_top.v` passes both parameters
cleared under `TB_GEARBOX_ORDER`. The output link model names a start of row
whose nibbles arrive reversed, which it had treated as no start of row at all.
Every run below is of the RTL of commit 66d941e and the testbench and flow of
commit 9f0548a, on the shared machine with three cores.

## Defaults unchanged

`rx_phy` and `tx_phy` of the previous commit and of 66d941e were each synthesized
with `synth_ecp5` against the Yosys ECP5 black boxes, and every cell's type,
parameters and connections, named by port, were compared. The defaults give the
same cells and connections, and the cleared parameters differ, as they must.

| Wrapper | Cells | Defaults | Parameter cleared |
|---|---|---|---|
| `rx_phy` | 8 | same | differs |
| `tx_phy`, `OUTPUT_DELAY` 0 | 4 | same | differs |
| `tx_phy`, `OUTPUT_DELAY` 1 | 8 | same | not compared |

The whole image was not synthesized again, and no place and route was run.

## Testbench runs

| Target | Build | Result | Wall time |
|---|---|---|---|
| `tb-smoke` | defaults | 146 passed, 0 failed | 22 s run |
| `tb-bit-order` | both models reversed, both parameters cleared | 146 passed, 0 failed, every camera live at 0.476 ms | 78 s with its build |
| `tb-bit-order-negative`, receive | IDDRX2F model reversed, defaults | 31 passed, 10 failed, as it must | 88 s run to the 1.5 ms limit |
| `tb-bit-order-negative`, transmit | ODDRX2F model reversed, defaults | 31 passed, 10 failed, as it must | 60 s run to the 1.5 ms limit |

`tb-bit-order` alone, from an empty build folder and with the compiler cache
off, took 78 s (a 57 s build and a 20 s run), so it runs in `tb-ci`.
`tb-bit-order-negative` took 151 s after its two builds and runs in `make full`.

With the receive order reversed, DELAYF training still passes, because the idle
pattern read in the other order is 0101. The receivers then stay in alignment
and retry, and no camera goes live:

```
[    0.476100 ms] waiting for live cameras, CAM_STATUS 0000013a 0000013a 0000013a 0000013a
[    1.500000 ms] FAIL camera 0: 0 of 24 case rows received, 0 left out after an event
```

With the transmit order reversed, every camera is live, the forwarded clock
still meets the output eye check, and the output link model finds each start of
row with the bits of every nibble reversed:

```
[    0.476100 ms] every camera reports live after 0 status polls
  camera 0 output: start of row with the bits of every nibble reversed
[    1.500000 ms] FAIL camera 0 output framing errors: 174
```

## Other checks

| Check | Result |
|---|---|
| `make lint` | no warning |
| Lint with `-GRX_Q0_FIRST=0 -GTX_D0_FIRST=0` on `panay_isp_top` | no warning |
| `io_check_top` lint as in `io-sim-verilator`, with both parameters cleared | no warning |
| `make io-sim` | 43 passed, 0 failed, in Icarus and Verilator |
| `make io-sim-naive` | fails as it must, 42 passed, 874 failed |
| `make unit-rx` | every case passed |
| `make unit-tx` | 674 passed, 0 failed |
| `make tb-selftest` | 11 passed, 0 failed |
| `make docs-check` | 0 problems |
| Yosys `synth_ecp5` of `io_check_top` with both parameters cleared | 12 IDDRX2F and 16 ODDRX2F, no error |

`unit-rx` and `unit-tx` test `lvds_rx` and `lvds_tx` without the gearboxes, so
they only show that nothing else moved.

## Not run

The I/O check design was not placed with the parameters cleared, and
`io_gearbox_tb` instantiates the wrappers with their defaults, so the
gearbox loopback never ran in the other order. Neither did any case other than
`smoke`, the netlist run or `make ci`. The sensor and output link models have
no option to reverse the order on the wire, because the sensor cannot know
where the receiving IDDRX2F starts its words, so the reversal is modelled in
the primitives instead. None of these runs shows which order the silicon has.
