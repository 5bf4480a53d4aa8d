# Bring-up from the interface guide

The case `bringup` brings the image up from power-on in the order that
`doc/interface.rst` gives, then serves `irq_n` as ECU firmware would: it reads the
statistics of every camera at each `STATS_DONE` and follows a cable drop on
camera 2 through `LOST` and `RELOCKED`. It was written from the guide and the
generated register tables alone. `model/control_cases.py --case bringup` writes
the case, and the `bringup` script of `sim/tb/tb_control.cpp` plays it. Register
fields come from the register map model, the source of `doc/registers.rst`.

The case uses 48 × 860 active pixels in lines of 400 core cycles and frames of
900 lines (3.6 ms), five case frames, the four sensors at −100, +30, +100 and
−30 ppm, and the short-case options `--sensor-start standby --restart-timing`,
which the guide's sequence allows: the sensors stay in standby until the first
frame-sync pulse after the timing restart. The calibration image is written into
the case folder, with the six statistics-window registers of cameras 1 to 3 and
the default tone curve of every camera (1,436 words). Each sensor gets three
writes and two reads. The frame length comes from the statistics reads, 308 SPI
frames of 9.9 µs (3.05 ms) for the 74 entries of four cameras.

## Sequence

| Step | Action | Wait and check | Guide section |
|---|---|---|---|
| 1 | read `ID` once, 30 µs after power-on (the harness does not poll) | marker 0xA5 in the status word | *SPI frames* (status word) |
| 2 | `IRQ_ENABLE.LOAD_DONE` during the boot load | refused, status word bits 1 and 0 | *Calibration image, Passes* |
| 3 | poll `STATUS` every 20 µs | `LOADER_BUSY` 0 | *Passes* |
| 4 | read `STATUS`, `IRQ_STATUS`, the loaded registers | `LOADED` 1, `CRC_ERROR` 0, `LOAD_DONE` 1, `TABLES_DIRTY` 0, six registers as loaded, then clear `LOAD_DONE` and `WRITE_REFUSED` | *Passes*, *Status and interrupts* |
| 5 | `IRQ_ENABLE.I2C_DONE`, then per command `I2C_TARGET` and `I2C_COMMAND` on all four cameras | `irq_n` low, `IRQ_STATUS.I2C_DONE`, clear, `I2C_STATUS` `BUSY`, `NACK`, `TIMEOUT` 0 and `READ_DATA`, `irq_n` high after the last clear | *Sensor I2C commands* |
| 6 | frame registers | none | *Frame settings* |
| 7 | `COMMAND.RESTART_TIMING` | no refusal | *Timing restart* |
| 8 | `CAM_CTRL.ENABLE` of each camera, read back | `WRITE_REFUSED` 0 | *Timing restart* |
| 9 | sensors leave standby at the first frame-sync pulse | none | *Timing restart* |
| 10 | poll `CAM_STATUS.LIVE` every 10 µs | 1 on all four | *Timing restart* |
| 11 | clear `IRQ_STATUS`, read `DROPPED_ROWS`, set `IRQ_ENABLE` to `STATS_DONE`, `LOST` and `RELOCKED` | none | *Status and interrupts* |
| 12 | on `irq_n`: read `IRQ_STATUS`, write back what was read, `CAM_STATUS` at `LOST` or `RELOCKED`, and at `STATS_DONE[c]` `STATS_INDEX` 0, 74 reads of `STATS_DATA`, entry 0 again | statistics equal to the model, entry 0 one higher per frame | *Statistics*, *Status and interrupts* |
| 13 | at the end, `CAM_STATUS` and `DROPPED_ROWS` of every camera | live and not lost, no missing row except on camera 2 | *Status and interrupts* |

Steps 6 to 10 are the harness's own configuration, which follows the guide's
*Timing restart* list in the same order. The rows of every camera are compared
bit for bit with the model by the existing scoreboard. The cable events of
`sim/tb/tb_events.cpp` allow gray rows on camera 2 from the drop until two frames
after the reconnection and check their camera-valid bit and timing.

## Runs

| Run | Commit | Geometry | Checks | Wall time | Result |
|---|---|---|---|---|---|
| 1 | eb67c13, with the check of step 4 requiring all of `IRQ_STATUS` to be 0 | 48 × 12 in 900 lines | 364 passed, 22 failed | 1,742 s | fails, camera 2 not live again |
| 2 | c1a0a20 | 48 × 860 in 900 lines | 17,346 passed, 0 failed | 1,340 s | passes |
| `tb-bringup-negative` | c1a0a20 | 48 × 860, stopped at 3 ms | 48 passed, 27 failed | 37 s | passes: fails on the missing `I2C_DONE` interrupt |

Both runs were made with `make tb-bringup` on the shared machine (load average
about 20 on 15 cores). Run 1 simulated 34.470 ms at 1.19 ms per wall minute and
run 2 34.262 ms at 1.54 ms per wall minute. `make tb-bringup` took 22 min 46 s
for run 2, with a rebuild of the simulator, which took 1 min 32 s alone before
run 1.

### Run 1: a relock in a long blanking

Run 1 had 12 active rows in 900 lines, so 888 lines of vertical blanking. Camera 2
had its `LOST` interrupt served 3 lines after its cable dropped in case frame 1,
but after the cable was connected again in frame 2 it was not live in frame 3 or
frame 4, and its rows there were gray:

```
[   20.489704 ms] control: camera 2 LOST interrupt
[   20.509604 ms] control: camera 2 CAM_STATUS 00000102 (LIVE 0, LOST 1)
[   24.073480 ms] camera 2 cable reconnects in frame 2 row 3
[   34.440382 ms] FAIL camera 2 live and not lost at the end (CAM_STATUS 0000014b)
[   34.470082 ms] FAIL camera 2: 0 RELOCKED interrupt, served -24073.5 us (-6.687 frames) after the reconnection
```

The link monitor restarts a training that has seen no start of row within
`RETRY_LINES` (64 lines) of its own entry. A training that ends in the blanking
waits for a start of row that comes up to 888 lines later, so it restarts every
64 lines until one ends just before row 0 of a frame. This cause is read from
`link_monitor.v` and the specification's *Cable loss and relock*: the control-case
build has no link-state probe, so the restarts themselves were not logged. At bring-up the same
geometry took two frames from the first frame-sync pulse (6.058 ms) to the last
camera live (13.340 ms). The specification's relock budget assumes the 45 lines
of blanking of 1080p, and the guide named no limit, so this is a gap of the guide
(gap 9 below), not of the RTL. Run 2 keeps the 3.6 ms frame with 860 active rows
and 40 lines of blanking.

Step 4 of run 1 required the whole of `IRQ_STATUS` to be 0 after the clear and
failed on `0000f0f0`: `LOST` and `ROW_DROPPED` are set for every camera from
power-on, because no sensor has streamed yet. The guide implies this (`LOST`
also after a control reset, `DROPPED_ROWS` whether live or not), so the check was
narrowed to the two bits that were cleared, and the guide now says it (gap 3).

### Run 2

Every row of every camera matched the model (4,300 rows each, 1,323 of camera 2's
rows gray), the statistics of all 20 case frames were read at `STATS_DONE`, 18 equal
to the model in all 73 entries and camera 2's two gray frames with 463 and 860
gray rows in entry 73, and every interrupt service found an enabled event:

```
 camera  rows  matched  gray  unexpected gray  format  sequence  latency (lines)
      2  4300     4300  1323                0       0         0  4.370 to 4.413

 camera  LOST  irq_n fell (us)  served (us)  RELOCKED  irq_n fell (us)  served (us)  DROPPED_ROWS
      2     1        18463.685    19793.613         1        24067.545    26993.253           773
 cable drop at 18461.681 us, reconnection at 21661.541 us, 7 interrupt services

PASS camera 2 live again from case frame 3 row 0, 0 gray rows after that
PASS camera 2: 1 LOST interrupt, irq_n low 0.50 lines after the cable dropped, served 332.99 lines after it
PASS camera 2: 1 RELOCKED interrupt, irq_n low 2406.0 us (0.668 frames) after the reconnection, served 5331.7 us after it
PASS statistics of 20 of 20 case frames read at STATS_DONE, 20 as expected
17346 passed, 0 failed
```

The three other cameras had no `LOST` or `RELOCKED` event, no missing row and no
gray row, and were live and not lost at the end. This build has no link-state
probe, so their monitor states between the reads are not logged.

`irq_n` fell 2.0 µs after camera 2's clock pair went, which is the clock-loss
detection, and at the frame start at which camera 2 was live again, 0.668
frames after the reconnection, against the requirement of two. Each service
came late, after the statistics reads that were running (0.37 and 0.81 frames),
which the fall of `irq_n` tells apart. `DROPPED_ROWS` of camera 2 was 773: rows
400 to 859 of frame 1 (460) and rows 0 to 312 of frame 2 (313), the rows missing
until the link had trained. The rows that arrived after that in frame 2 were sent
gray, because the camera was not live, and were not counted.

At bring-up the sensors left standby at the first frame-sync pulse, 6.058 ms, and
every camera was live at 9.754 ms, at the first frame start after training. The
boot load of the 1,436-word image took two passes of 461.1 µs, and `LOADER_BUSY`
cleared after 28 polls. Each of the five set-up steps, one command on all four
cameras with its interrupt services, took 0.23 to 0.28 ms, the first with the bus
recovery, and `irq_n` was high again after each clear.

### Negative run

`make tb-bringup-negative` writes the case again, moves the `I2C_DONE` field of
the control file from bits 23:20 to bits 27:24 (the `STATS_DONE` bits), and runs it
to 3 ms. The script then enables and reads the wrong bits, sees no interrupt for
the first sensor command, and the target requires that failure:

```
[    2.082700 ms] FAIL no I2C_DONE interrupt within 1000 us, cameras f still waiting
tbctrl: PASS the bring-up case fails with I2C_DONE on a wrong bit (48 passed, 27 failed)
```

### Other control cases

The harness changes (the control script keeps the gray windows of the timed
events, and `run_control_case.sh` passes an events file when the case has cable
events) leave the CI control cases as they were. `make -k -j3
tb-ctrl-loader_spi_write tb-ctrl-loader_corrupt tb-ctrl-loader_boot` at 2c3fc53
gave 37, 171 and 211 passed, 0 failed, the counts that the README gives. The
other control cases were not rerun.

## Gaps in the guide and their fixes

Each fix is in `doc/interface.rst`, mostly in its new section *Bring-up*, and each
rests on the RTL or on the runs above.

| Gap | Fix | Confirmed by |
|---|---|---|
| 1. No way given to know that the image is ready after power-on | step 1: poll until the marker reads 0xA5. The control block is held in reset while `rst_n` is low and until the upper-left PLL locks, and every status word reads 0x0000 until then | `power_on` in `panay_isp_top.v`, the existing `reset_device` case (status word 0000 during the reset), run 2: first frame at 40 µs with status word a501 |
| 2. `LOAD_DONE` is listed as an interrupt, but during the boot load `IRQ_ENABLE` is 0 and writes are refused | step 2: poll bit 0 of the status word | runs 1 and 2: `IRQ_ENABLE write during the boot load refused (status word a503, IRQ_ENABLE 0000000)` |
| 3. Events pending before the cameras are live not named | a paragraph and step 10: `LOST` and `ROW_DROPPED` of every camera from power-on, `TX_UNDERRUN` at the restart, cleared with `DROPPED_ROWS` before taking interrupts | run 1: `IRQ_STATUS 0000f0f0` after the load, `0f0ff0f0` after the configuration, run 2: `000ff0f0` after it |
| 4. No order from power-on to live video | the *Bring-up* table | runs 1 and 2 |
| 5. When the sensors may start streaming | step 8, after the restart, first pulse `FSYNC_LINE` + 1 lines after it | runs 1 and 2: restart at 2.465 ms, first pulse at 6.058 ms, 898.4 lines later |
| 6. What `LIVE` waits for | step 9: the first frame start after the link has trained and the apply took `ENABLE` | `live` and the `WAIT` state in `camera_channel.v` and `link_monitor.v`, run 2: live at 9.754 ms, one frame after the sensors started |
| 7. `DROPPED_ROWS` said both "whether the camera was live or not" and "rows of a camera that is not live are not counted" | missing rows count always, rows that arrive and are sent gray do not | `row_missing` feeds the counter in `expo_align.v` and `panay_isp_top.v`, run 2: 773 rows, the missing ones only |
| 8. `cam<i>_reset_n` timing | low during the core reset, then the applied `SENSOR_RESET`, so a write acts at the next apply | `sensor_reset_n` in `panay_isp_top.v`, not exercised by the case |
| 9. No limit on vertical blanking for training and relock | step 5 and a paragraph: under 64 lines | run 1 |
| 10. How to serve `irq_n` and how long the statistics take | a paragraph: read, write back what was read, then handle; 0.76 ms per camera at 5 MHz | runs: 0.762 ms between two cameras' comparisons |
| 11. Rules for `FSYNC_LINE`, `FSYNC_CYCLE`, `FSYNC_WIDTH` and `TX_CYCLE` of a geometry other than 1080p | not given in the guide. It now points to the specification's sections, and the case takes them from `model/vectors.py` (`make_geometry`) | open: no rule was checked against the RTL here |

## Not run or not checked

- `CAM_CTRL.SENSOR_RESET` was not toggled, so gap 8 rests on the RTL only.
- The sensor models start streaming by themselves at the first frame-sync pulse.
  No I2C write starts them, so the order of step 8 is the harness's.
- `tb-bringup` was not run from a clean clone, and it is not in CI: at about half
  an hour of wall time on the shared machine it is far over 4 minutes.
- Entries 74 to 255 of the statistics are not read (`tb-stats` reads them).
- The statistics of camera 2 in the two frames that the drop turns gray are
  checked only for entry 73 above 0 and for entry 0 advancing by one per frame.
- Only one cable drop is tried, with a reconnection in the active rows. A
  reconnection in the blanking is in `cable_drop` (`runs/tb-8.md`).
- A failed boot load and an I2C NACK or timeout during bring-up are not in this
  case (`loader_corrupt`, `i2c_sensors`).
