Four-camera RCCB HDR processor specification
=============================================

The image runs four identical camera pipelines and one control block on an
LFE5U-85F-8BG756. Each pipeline receives one split-pixel RCCB sensor over three
LVDS lanes and a forwarded clock, merges the large-photodiode (LPD) and
small-photodiode (SPD) exposures into a 24-bit linear plane, reconstructs RGB,
applies a colour matrix and a loaded tone curve, and sends 8-bit YUV 4:2:2 to the
ECU deserializer over three LVDS lanes and a clock. One master timing generator
in the core clock domain times every output, so a lost camera never moves any
output.

This document is the contract for the RTL, the bit-exact model (``model/``) and
the testbenches. Where it departs from the architecture plan, the section
`Changes from the plan`_ gives the reason. Register and pin details are in
``doc/interface.rst``.

Pipeline
--------

.. table:: Units of one camera

   ================ ================ ===================================================================
   Unit             Clock            Function
   ================ ================ ===================================================================
   ``lvds_rx``      rx SCLK 150 MHz  DELAYF training, word and lane alignment, sync decode, rx to core FIFO
   ``expo_align``   core 100 MHz     Three-row ring of both exposures, row pairing, SPD offset, defects, black level
   ``hdr_merge``    core             SPD normalization, weights, motion measure, priority select, weight divide
   ``rccb_recon``   core             Clear interpolation, ratio divide, R and B by ratio, green, colour matrix
   ``tone_yuv``     core             Tone curve, BT.709 YUV, 4:2:2
   ``camera_stats`` core             Luma histogram, merge select counts and plane sums over a window
   ``lvds_tx``      tx SCLK 150 MHz  Core to tx FIFO, line framing, CRC, ODDRX2F
   ================ ================ ===================================================================

Shared units are ``video_timing`` (core), the control block ``ctrl_top``
(control, 50 MHz) with the SPI host port, register bank, I2C masters and QSPI
loader, and the clock and gearbox logic in ``rtl/io``.

Rates and line timing
---------------------

The master line is ``H_TOTAL`` = 2,960 core cycles (29.6 µs) and the master frame
``V_TOTAL`` = 1,125 lines, of which ``V_ACTIVE`` = 1,080 carry rows of
``H_ACTIVE`` = 1,920 pixels. All four are registers, so the same RTL runs short
frames in test. 1,125 lines of 29.6 µs give 33.3 ms, which is 30.0 frames per
second.

.. list-table:: Link and pipeline use per line time (1080p30)
   :header-rows: 1

   * - Path
     - Payload per line
     - Capacity
     - Use
   * - Sensor link, 3 lanes × 600 Mb/s
     - 2 rows × 649 words × 12 b per lane
     - 17,760 b per lane
     - 87.7%
   * - rx to core FIFO
     - 3,840 pixels at 150 M/s, 2 per entry
     - read at 100 M entries/s
     - 75%
   * - Core pipeline, 1 pixel per cycle
     - 1,920 pixels
     - 2,960 cycles
     - 64.9%
   * - Output link, 3 lanes × 600 Mb/s
     - 651 words × 16 b per lane
     - 17,760 b per lane
     - 58.7%

A lane at 600 Mb/s carries 17,760 bits in one line time (600 Mb/s × 29.6 µs).
A sensor row is 4 sync words, 1 header, 640 pixels and 4 end words on each lane,
649 words of 12 bits, and a line carries the LPD and then the SPD row, 15,576
bits. The core pipeline needs 1,920 of the 2,960 cycles, 65 MHz of the 100 MHz.

Sensor link
-----------

Each lane sends 12-bit words, most significant bit first, at 600 Mb/s DDR
against a 300 MHz forwarded clock. Pixel *x* of a row travels on lane *x* mod 3,
in ascending order, so word *k* of the three lanes holds pixels 3\ *k*,
3\ *k*\ +1 and 3\ *k*\ +2. Every other word is sent identically on all three lanes.

.. table:: Sensor row, per lane

   ======= ========================== ==================================================
   Words   Value                      Meaning
   ======= ========================== ==================================================
   4       0xFFF, 0x000, 0x000, 0x800 Start of row (SOR)
   1       ``{E, row[10:0]}``         Header: E = 0 for LPD, 1 for SPD, row 0 to 2,046
   640     pixel codes                Pixel codes 0x001 to 0xFFE
   4       0xFFF, 0x000, 0x000, 0x900 End of row (EOR)
   any     0xAAA                      Idle and DELAYF training pattern
   ======= ========================== ==================================================

A line time carries the LPD row and then the SPD row of the same row index.
Row 0 marks the start of a sensor frame. The sensors are configured to clip pixel
codes to 0x001 to 0xFFE, so no data word is 0xFFF and a run of 24 zero bits,
which the sync needs, never occurs inside data (the longest run across two data
words is 22).

The receiver trains each lane's DELAYF on the idle pattern, finds the bit
position of the 36-bit sync 0xFFF000000 on each lane, and deskews the lanes by up
to three words on the SOR. A row is accepted when all three lanes decode the same
SOR, header and EOR and the row holds ``H_ACTIVE`` pixels.

A row that fails on any lane (sync, SOR, header, EOR or length) is missing at its
read point and costs that row alone. The receiver writes no entry for a row whose
sync, SOR or header fails, and writes the others with the lane error set or with
their own pixel count, which the aligner rejects. The receiver counts the rows in
which it sees an error itself: a sync, SOR, header or EOR fault, or lanes whose
ends fit no row length. It counts each row once, however many errors it raises
(a stray sync tag and then the other lanes' skew, say), until the row decoder
finds the next row's SOR or passes the EOR of a row that it skips. A row whose
lanes end as a row of another length would (one word short on lane 2, say)
carries no error and is a good row to the receiver, which has no ``H_ACTIVE``.
The aligner rejects it for its pixel count. A good row clears the count. After two counted rows with no good row between them
(``ERROR_LIMIT``), or on a relock request, the receiver finds each lane's sync
again (word alignment) and drops ``rx_locked`` until a good row. The link monitor
stays in ``LIVE`` through this. The rows missed meanwhile count toward
``WATCHDOG`` like any others, so a receiver that does not find its rows again is
declared lost by the row watchdog (`Cable loss and relock`_).

Sensor link timing budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's DELAYF is trained until its IDDRX2F samples the middle of the eye,
so the training takes out every static offset between a lane and the forwarded
clock: the sensor's own clock-to-data skew, the board and package skew and the
FPGA's clock and data paths. Only what changes from bit to bit, or after the
training, closes the eye. The sensor's clock offset moves clock and data
together and changes only the unit interval, so the budget takes the fastest
sensor clock.

.. list-table:: Sensor link budget per lane, sensor clock at 300 MHz + 100 ppm
   :header-rows: 1
   :widths: 60 14 26

   * - Term
     - ns
     - Source
   * - unit interval at 600.06 Mb/s
     - 1.6665
     - this specification
   * - sensor data jitter against its forwarded clock, peak to peak
     - 0.250
     - **assumed**
   * - duty-cycle distortion of the forwarded clock
     - 0.100
     - **assumed**
   * - intersymbol interference and crosstalk, board and package
     - 0.100
     - **assumed**
   * - IDDRX2F setup and hold window
     - 0.300
     - **assumed**
   * - eye at the IDDRX2F
     - 0.9165
     - the unit interval less the terms above, 36 taps
   * - centring error of the training
     - ±0.050
     - half the stride of 4 taps
   * - drift of the clock path against the data path after training
     - ±0.100
     - **assumed**
   * - margin on each side of the sampling point
     - 0.308
     - 0.9165 / 2 − 0.050 − 0.100

The DELAYF step is taken as 25 ps (128 taps), the figure of the simulation model
in ``doc/clocks.rst``. The data sheet is not among the project's documents, so
the step is **assumed**. The training delays the data only, and scores taps 0 to
124 in steps of 4, 3.100 ns in all. The eye recurs every unit interval, so the
sweep holds one whole eye at any static offset if it spans a unit interval plus
the eye, 2.583 ns. That leaves 0.517 ns of the sweep. ``rx_train`` accepts a lane
when the longest run of good points holds ``MIN_EYE`` / 4 = 4 points. An eye of
16 taps (0.400 ns) or more therefore always passes, one of 12 taps or fewer never
does, and the budgeted eye of 36 taps passes with 20 taps to spare. When no eye
passes, the receiver sweeps again and the camera stays out of ``LIVE``
(`Cable loss and relock`_).

Lanes are aligned in three steps, so the lane-to-lane skew does not enter the
eye. The DELAYF centres each lane on its own, ``rx_lane_align`` finds each lane's
bit offset from its own sync, and ``rx_row_decode`` deskews whole words on the
SOR. The deskew takes three words (36 unit intervals, 60.0 ns) of lane-to-lane
skew, against an **assumed** 0.5 ns between the pairs of one sensor's cable and
board. The rx unit testbench runs skews of up to three words plus 1.5 ns.

In nextpnr's model of the routed design, the data path from the pad through the
DELAYF to the IDDRX2F and the clock path from the clock pad to the ECLK pin of
each IDDRX2F are the same on every lane. The model has no delay through the
input buffers, the DELAYF, the ECLKSYNCB or the edge clock buffer, so on silicon
both paths are longer by amounts not known here. Their difference moves the eye
within the sweep, which the training takes out. ``make io-timing`` fails when the data paths of one
camera differ by more than 0.100 ns.

.. list-table:: Routed input link paths, the release run (``runs/release-1.md``, commit dae29a3), seeds 1 to 4
   :header-rows: 1
   :widths: 64 18 18

   * - Path, every lane of every camera
     - Least (ns)
     - Most (ns)
   * - data pad to the DELAYF to the IDDRX2F, at tap 0
     - 0.150
     - 0.150
   * - clock pad to the ECLK pin of the IDDRX2F
     - 0.450
     - 0.450
   * - ECLK later than the data
     - 0.300
     - 0.300
   * - spread of the data paths within a camera
     - 0.000
     - 0.000

Output link
-----------

Each output lane sends 16-bit words, most significant bit first, at 600 Mb/s
DDR with a 300 MHz forwarded clock. Pixel *x* travels on lane *x* mod 3 as on the
input.

.. table:: Output row, per lane

   ======= ============================== ==================================================
   Words   Value                          Meaning
   ======= ============================== ==================================================
   4       0xFFFF, 0x0000, 0x0000, 0x8000 Start of row
   1       header                         ``[15]`` 1, ``[14]`` frame start, ``[13:12]`` camera, ``[11]`` 0, ``[10:0]`` row
   640     ``{Y, C}``                     ``[15:8]`` Y, ``[7:0]`` Cb on even pixels, Cr on odd pixels
   4       0xFFFF, 0x0000, 0x0000, 0x9000 End of row
   1       status                         ``[15]`` 1, ``[14]`` camera valid, ``[13]`` gray row, ``[12]`` 0, ``[11:0]`` frame count
   1       CRC                            CRC-16 of the row's 1,920 pixel words
   any     0xAAAA                         Idle between rows and in vertical blanking
   ======= ============================== ==================================================

Y, Cb and Cr are clipped to 1 to 254, so no pixel word is 0xFFFF or 0x0000 and
the header, whose bit 15 is 1 and bit 11 is 0, is neither. The CRC is
CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no
final XOR) over the pixel words in pixel order, each word most significant bit
first. It is the same on all three lanes. The frame count is the number of
frame starts sent since the transmitter's reset, this row's frame included, modulo
4,096. Rows sent after a reset and before the next frame start carry 0, and the
first whole frame carries 1. A gray row
(dropped, lost or disabled camera, or within two rows of such a row, see
`Rows next to a gray row`_) carries 0x8080 in every pixel word, with bit 13 of the
status set, and bit 14 clear when the camera was not live at the row's read.

Output link timing budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The forwarded clock is a fourth ODDRX2F lane that sends 1010 in every nibble
(``tx_phy``), so it changes at every bit boundary. It is edge aligned with the
data at the pins: it rises at the start of the first and third bit of each
nibble and falls at the start of the second and fourth, or the reverse if the
ODDRX2F sends D3 first (``doc/clocks.rst``, Gearbox ports and bit order). Either
way its edges fall on the bit boundaries. The four ODDRX2F of a camera share one
ECLK and load their first word on the same ECLK edge (``doc/clocks.rst``,
Transmit gearbox start), so the lanes leave the FPGA word aligned. The ECU's deserializer must therefore sample each lane a quarter clock
period (0.833 ns, half a unit interval) after each clock edge, with a 90° phase
shift of the forwarded clock or with its own per-lane training.

.. list-table:: Output link budget per lane, at the ECU's pins
   :header-rows: 1
   :widths: 60 14 26

   * - Term
     - ns
     - Source
   * - unit interval at 600 Mb/s
     - 1.6667
     - this specification
   * - clock-to-data and lane-to-lane skew of the FPGA routing
     - 0.100
     - allowance, see below
   * - ODDRX2F clock to output and LVDS output buffer skew between pairs of one bank
     - 0.200
     - **assumed**
   * - package skew between pairs
     - 0.050
     - **assumed**
   * - transmit PLL output jitter, peak to peak
     - 0.100
     - **assumed**
   * - duty-cycle distortion of the forwarded clock
     - 0.100
     - **assumed**
   * - data valid window at the FPGA pins
     - 1.117
     - the unit interval less the terms above
   * - board, connector and cable skew between pairs to the ECU
     - 0.150
     - **assumed**
   * - data valid window at the ECU's pins
     - 0.967
     - 1.117 − 0.150
   * - setup or hold of the ECU's deserializer, each with its sampling phase error
     - 0.483
     - at most, half the window around a sample 0.833 ns after the clock edge

Every skew term is well under a unit interval, so the ECU needs no per-lane
deskew of whole bits or words. A deserializer that trains each lane, as the
receiver here does, takes out the static part of the skew terms and has the
jitter and duty-cycle terms alone to meet.

In nextpnr's model of the routed design, the ECLK reaches every ODDRX2F at the
same time and every ODDRX2F reaches its pad through two 50 ps pips, so the skew
at the pins is 0. The model has no delay through the ODDRX2F, the DELAYF or the
output buffer, which the assumed terms above carry. Cameras 0 and 2 have a
zero-tap output DELAYF on all four pins (``doc/clocks.rst``), on the clock as on
the data, so it does not add skew. ``make io-timing`` fails when the
clock-to-data or lane-to-lane skew of a camera exceeds the allowance of 0.100 ns.

.. list-table:: Routed output link paths, the release run (``runs/release-1.md``, commit dae29a3), seeds 1 to 4
   :header-rows: 1
   :widths: 64 18 18

   * - Path, every lane and clock of every camera
     - Least (ns)
     - Most (ns)
   * - clock source (PLL CLKOP) to the ECLK pin of the ODDRX2F
     - 0.350
     - 0.350
   * - ODDRX2F to its pad
     - 0.100
     - 0.100
   * - lane-to-lane skew at the pads
     - 0.000
     - 0.000
   * - clock less data at the pads
     - 0.000
     - 0.000
   * - ECLK less SCLK at the ODDRX2F
     - −0.100
     - −0.100

The transmitter starts a row at a line strobe that finds a row header at the head
of its FIFO. A pixel word that has not reached the FIFO when the link needs it is
missing. The transmitter then sends it and every later word of the row as 0x8080,
so that the pixels keep their places, and the row counts as an underrun, which
sets ``IRQ_STATUS.TX_UNDERRUN``. The writer delivers one word per core cycle and
the link takes 1.125, so a row does not catch up once a word is missing, and one
row gives at most one underrun.

A missing word is an underrun only when the tx FIFO has not been flushed since
the row's header was written into it, and no flush starts before the row ends.
A pipeline reset, a timing restart and a tx reset each flush the FIFO, so the
row that such a reset cuts, and a row whose header the transmitter fetched before
the flush, are sent with gray words but do not set ``TX_UNDERRUN``. The rows
after the flush are written from the next row start and count again. The
transmitter sees the flush on the FIFO's read side (``read_flush``). The flush
request crosses through the same synchronizer as the write pointer and at most one
core cycle after it, so ``read_flush`` rises at most two tx SCLK cycles after the
last word written before the reset is read. That word takes four more cycles
through the fetch registers and the buffer before the link can find the next one
missing, so a missing word that a flush caused is known as such when it is due.

Clocks and crossings
--------------------

.. table:: Clocks

   ======================= ========================================== ========= =================
   Clock                   Source                                     Frequency Domain
   ======================= ========================================== ========= =================
   ``osc_clk``             board oscillator, upper-left PLL input pin 25 MHz    PLL reference
   ``clk_core``            upper-left PLL CLKOS2                      100 MHz   pipelines, timing
   ``clk_ctrl``            upper-left PLL CLKOS3                      50 MHz    control block
   ``tx_eclk[i]``          corner PLL CLKOP through ECLKSYNCB         300 MHz   tx gearbox i
   ``tx_sclk[i]``          same PLL, CLKOS                            150 MHz   lvds_tx i
   ``rx_eclk[i]``          sensor i clock through ECLKSYNCB           300 MHz   rx gearbox i
   ``rx_sclk[i]``          CLKDIVF /2 of ``rx_eclk[i]``               150 MHz   lvds_rx i
   ======================= ========================================== ========= =================

Each sensor clock is 300 MHz within ±100 ppm, the figure that the frame
synchronization below allows for, and the oscillator is 25 MHz within ±30 ppm,
an assumed board figure that the testbench also drives. The constraint file
times each clock input at its fastest (``cam<i>_rx_clk`` at 300.03 MHz,
``osc_clk`` at 25.00075 MHz, so ``clk_core`` at 100.003 MHz), and the pin check
compares each constraint with the frozen plan's nominal frequency raised by its
tolerance.

Every unit port carries the clock of its own domain. ``doc/clocks.rst`` gives
the PLL settings, the edge clocks and dividers of each camera and the gearbox
start sequences.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Crossing
     - Mechanism
     - Bound in the routed design
   * - rx *i* to core
     - dual-clock FIFO, one 512 × 36 EBR, Gray pointers both ways, flush handshake
     - each pointer and handshake bit to its first flop under one rx SCLK period (6.67 ns), which bounds the pointer skew too
   * - core to tx *i*
     - dual-clock FIFO, one 1,024 × 18 EBR, Gray pointers both ways, flush handshake
     - each pointer and handshake bit to its first flop under one tx SCLK period (6.67 ns), which bounds the pointer skew too
   * - core line strobe to tx *i*
     - toggle, two-flop synchronizer, edge detect
     - toggle source to first flop under one tx SCLK period (6.67 ns)
   * - rx clock present to core
     - reset-free toggle at rx SCLK / 16, synchronized
     - toggle to its first flop under one rx SCLK period (6.67 ns), loss seen within 2 µs
   * - rx status to core
     - two-flop synchronizers on the lock flag, the training state and the rx reset
     - each bit to its first flop under one rx SCLK period (6.67 ns)
   * - core relock request to rx *i*
     - toggle pulse synchronizer
     - toggle to its first flop under one rx SCLK period (6.67 ns)
   * - control to core settings handshake
     - req and ack toggles and the ready level, two-flop synchronizers
     - each to its first flop under one core period (10 ns)
   * - control to core settings
     - snapshot register set, copied on the ack edge
     - holding register to its core flop under two core periods (20 ns), stable when read by the check in the control testbench
   * - control to core reset requests
     - ``RESET.RX`` and ``RESET.PIPELINE`` toggle pulse synchronizers
     - toggle to its first flop under one core period (10 ns)
   * - timing restart, control to core
     - toggle, two-flop synchronizer, edge detect (``sync_pulse``), one SPI frame (9.6 µs) or more
       between pulses
     - toggle to its first flop under one core period (10 ns)
   * - control to table RAMs
     - second EBR port on ``clk_ctrl``, writes only while the camera is not live
     - no routed path: the crossing is inside the block RAM, and no pixel that is not gray is formed from a table
       while it can be written, by the top-level table write check
   * - core to control status
     - two-flop synchronizers on single-bit levels, counters by toggle handshake
     - each level or toggle to its first flop under one core period (10 ns)
   * - core LED-flicker status to control
     - each camera's 11-bit active-tile count, steady between updates, sampled on ``clk_ctrl`` at the
       synchronized edge of its update toggle (a status toggle of the row above), updates at least four control
       periods (80 ns) apart, one a frame in normal operation
     - each count bit to its sample flop under two control periods (40 ns), stable when sampled by the check
       in the control testbench
   * - tx *i* to control status
     - underrun event toggle, two-flop synchronizer
     - toggle to its first flop under one tx SCLK period (6.67 ns)
   * - core statistics to control
     - double buffer in one DP16KD, written on ``clk_core`` and read on ``clk_ctrl``, shown-buffer code of
       two bits through a two-flop synchronizer, swap toggle (`Statistics`_)
     - each code bit to its first flop under one core period (10 ns), which bounds the code bits' skew too.
       No routed path through the buffer, because a half is never read while it is written, by the
       collision check of the statistics unit test
   * - ``H_ACTIVE`` to tx *i*
     - read by the link side only at a row start, at least two lines after the ``apply`` point, or
       (3 × ``TX_CYCLE`` − 22) / 2 tx SCLK periods, rounded down, after the settings copy changes it, for a
       row fetched before a timing restart
     - under the least time the value is static before it is read (2,946 ns), 442 tx SCLK periods at the
       least ``TX_CYCLE`` of 302, by the top-level ``H_ACTIVE`` row start check
   * - reset requests
     - two-flop reset synchronizers and asynchronous-reset registers, asynchronous assert, synchronous release
     - each request reaches all its registers of one clock within one period of that clock
   * - receive gearbox start
     - ``eclk_stop`` and ``gearbox_reset`` from ``rx_clock_seq`` to the ECLKSYNCB, CLKDIVF and IDDRX2F
     - each under one sequence step (160 ns)
   * - transmit gearbox start
     - STOP release from ``tx_start_seq`` to the transmit ECLKSYNCB
     - under one ECLK period (3.33 ns) after the ECLK edge that coincides with the launching SCLK edge
   * - SPI pins to control
     - two-flop synchronizers on SCLK, CS and MOSI
     - each pin to its first flop under one control period (20 ns)
   * - I2C pins to control
     - two-flop synchronizers on each camera's SCL and SDA, then the glitch filter
     - each pin to its first flop under one control period (20 ns)
   * - flash data to control
     - sampled on ``clk_ctrl`` at a fixed phase of the flash clock, which the loader drives at
       half the control clock; the read budget is in ``doc/interface.rst``
     - each pin to its first flop under one control period (20 ns), stable when sampled by the loader unit
       test

The two-flop synchronizers carry the attribute ``(* async_reg = "true" *)`` and
the Gray pointers are registered in the source domain before they cross. Because
nextpnr cannot cut a path, each crossing is timed as an ordinary path between the
two clocks. ``make cdc-report`` lists every routed path between two clocks, with
its delay from the launching clock edge to the capturing flop's setup, against
the bound of its row above. A path that matches no row fails the report, and so
does a row without a bound.

The bounds are derived as follows. A synchronizer's first flop, a Gray pointer bit
and a flush handshake bit are held under one period of the faster clock of the
pair, so that routing adds at most one cycle to the latency that the testbenches
simulate, and the handshake bits of a FIFO cannot overtake the pointer they
qualify by more than one write cycle. The settings holding register changes only
with the ack toggle, and the core copies it on the second core edge after the
toggle reaches the first synchronizer flop, so the copy has two core periods more
than the toggle's own route. An active-tile count changes in the core edge that
flips its toggle, and the control block samples it on the second control edge
after the toggle reaches the first synchronizer flop, so the count has two control
periods more than the toggle's own route. The sample is taken at most three
control periods after the change, before the next update can come. A reset
request is asserted asynchronously and its
release is held by a two-stage synchronizer, so the registers of one clock must
see the release within one period of that clock of each other. The report checks
each arrival against the earliest arrival of the same request in the same clock. Each receive start step lasts 16
core cycles while ECLK is stopped. The transmit STOP window is the one in
``doc/clocks.rst``, where ``make skew-report`` checks it with the clock arrivals.
Four crossings carry data that is static when it is read, and a check in
simulation shows each one. Each check fails on its own faulty copy of the RTL or
of the testbench, and ``make cdc-report`` names it in its last column.

.. list-table:: Checks of the static crossings
   :header-rows: 1

   * - Crossing
     - Check
     - Run in
     - Shown failing by
   * - ``H_ACTIVE`` to tx *i*
     - ``H_ACTIVE`` at each transmitter has not changed for 2,946 ns before a row
       start reads it, and does not change in the tx SCLK period after it
     - every top-level case of the RTL (``TB_PROBES``)
     - ``make tb-hactive-broken`` (before the read) and ``make tb-hactive-broken-hold``
   * - control to table RAMs
     - every table write meets the camera while it is not live, and every pixel that is
       not gray reaches the transmitter at least three line strobes after the camera's
       last table write
     - every top-level case of the RTL (``TB_PROBES``)
     - ``make tb-table-broken``
   * - core statistics to control
     - no quarter of the double buffer is read within 20 ns of a write to it
     - ``make unit-stats``
     - ``make unit-stats-broken-shown``
   * - flash data to control
     - unknown data is driven between the flash's output hold and output valid
       times, and the loaded registers and tables must equal the image
     - ``make unit-loader``
     - ``make unit-loader-late``

``H_ACTIVE`` has no synchronizer. The settings copy changes it at the apply point,
at least two lines before the next row start. The exception is a timing restart,
after which the transmitter can still hold a row fetched before the restart and
begins it at the first line strobe. The table below follows that case from the
core edge that takes the restart (edge 0). Core, control and tx SCLK edges
coincide every 20 ns, because the three clocks are at zero phase to the 25 MHz
reference, and edge 0 is one of those instants, because the restart toggle is
launched on ``clk_ctrl`` and reaches ``video_timing`` four core edges later. A
flop whose clock edge coincides with the launching edge takes the old value.

.. table:: ``H_ACTIVE`` and the first row start after a timing restart

   ============================================ ================================= ============================
   Step                                         Register                          Edge
   ============================================ ================================= ============================
   position set to the apply point              ``timing.cycle``, ``line``        core 0
   apply                                        ``timing.apply``                  core 1
   copy requested                               ``settings_crossing.request``     core 2
   request synchronized                         ``request_sync``                  control, at core 4 and 6
   holding register loaded, acknowledge toggled ``holding``, ``acknowledge``      control, at core 8
   acknowledge synchronized                     ``acknowledge_sync``              core 9 and 10
   settings copied                              ``core_settings``                 core 11
   ``H_ACTIVE`` changes at the transmitter      ``channel.h_active``              core 12
   line strobe toggled                          ``timing.line_toggle``            core ``TX_CYCLE`` + 1
   strobe at the camera                         ``channel.line_toggle``           core ``TX_CYCLE`` + 2
   strobe synchronized                          ``line_sync``                     first two tx edges after it
   row start flagged                            ``header_sink``                   third tx edge
   row start reads ``H_ACTIVE``                 ``row_begin``, ``pixels_left``    fourth tx edge
   ============================================ ================================= ============================

The first tx edge comes *d* after the strobe's core edge, where *d* is 6.67 ns for
an even ``TX_CYCLE`` (that core edge coincides with a tx edge, which takes the old
value) and 3.33 ns for an odd one. The value is therefore static before the read
for

    (``TX_CYCLE`` + 2 − 12) × 10 ns + *d* + 20 ns = (``TX_CYCLE`` − 8) × 10 ns + *d*,

which is (3 × ``TX_CYCLE`` − 22) / 2 tx SCLK periods, rounded down.

The least ``TX_CYCLE`` is 302, from rule 2 of the test case geometry in
``doc/model.rst`` (300 + ⌈``H_ACTIVE`` / 9⌉) with the least ``H_ACTIVE`` of 12
(`Core stream`_). That gives 442 tx SCLK periods, or 2,946.67 ns. The check's
window and the crossing's routed bound are both 2,946 ns, so every change has
reached the transmitter's flops before a row start that the check passes. At the
``TX_CYCLE`` of 306 of ``make tb-bringup`` the time is 448 periods (2,986.67 ns).
The tx SCLK period after the read covers a change launched at the instant of the
reading edge, because both clocks keep their fixed phase.

The table readers lie within 2.1 lines of the transmitter (`Frame
synchronization, ring and latency`_), so three line strobes cover every pixel
that was read from a table before the write. The loader
samples each nibble one flash clock period (40 ns) after the falling edge that
launched it. The unit test passes with the flash's output valid time at 8 ns and at
28 ns and fails at 32 ns, where the data becomes valid after the sampling edge.

Frame synchronization, ring and latency
---------------------------------------

The master timing asserts ``cam<i>_fsync`` for ``FSYNC_WIDTH`` cycles from line
``FSYNC_LINE``, cycle ``FSYNC_CYCLE`` of each master frame. Each sensor runs in
slave mode with its frame two lines shorter than the master frame and starts its
row 0 one line time after the leading edge of the pulse. With the defaults (line
1,122, cycle 1,184) the sensor's row *r* starts at master line *r* − 1.6, and its
clock drift (100 ppm over 1,125 lines is 0.11 line) never accumulates, because
every frame restarts on the pulse.

``expo_align`` keeps three rows of each exposure, three pixels per 36-bit word,
640 words per row, in four 512 × 36 EBRs per exposure. Row *r* goes to slot
*r* mod 3. Both of its rows are complete 25.96 µs after its line starts (two rows
of 649 words at 20 ns per word), and its LPD slot is rewritten by row *r* + 3,
three line times (88.8 µs) after its line starts. Reading a row takes 19.2 µs, so
the read may start anywhere between 25.96 µs and 69.6 µs after the row's line
start, a window of 43.6 µs. The master timing reads row *r* at the start of master
line *r*, which is 1.6 lines (47.4 µs) after the row's line start and 0.4 µs
before the window center. That leaves 21.4 µs (0.72 line) early and 22.2 µs late
for sensor drift and frame-sync jitter. A row that is not complete at its read point is
sent as a gray row and counted in ``DROPPED_ROWS``. The two rows on either side of
it are sent gray too, as `Rows next to a gray row`_ describes.

.. table:: Latency from sensor row start to output row start

   ===================================== =========
   Stage                                 Lines
   ===================================== =========
   Sensor row start to ring read         1.6
   Reconstruction window (two rows)      2.0
   Merge, reconstruction and tone pipes  under 0.1
   Transmit strobe (``TX_CYCLE`` 1,024)  0.35
   Total                                 about 3.95, against a limit of 16
   ===================================== =========

Every output is sent on the same transmit line strobe, so the four outputs start
each row within two tx SCLK cycles plus their routed skew of each other, well
inside the one-line limit.

Frame-sync and sensor reset outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``clk_core`` register drives every ``cam<i>_fsync`` pin from the master
timing's ``fsync``. Synthesis merges the four copies in the RTL into one
flip-flop, so every pin changes on the same core clock edge, one cycle after the
master timing, and the pulse lasts exactly ``FSYNC_WIDTH`` core cycles (10.0 µs
at the default of 1,000). The pins differ only by their routing. Each sensor
samples the pulse with its own clock, so its row 0 starts within the sum below
of its nominal point, against the ring window's 21.4 µs early and 22.2 µs late.

.. list-table:: Frame-sync budget
   :header-rows: 1
   :widths: 60 14 26

   * - Term
     - ns
     - Source
   * - leading edge, pin to pin, FPGA routing
     - 0.719
     - routed, the most of the table below
   * - output buffers and board, pin to pin
     - 1.0
     - **assumed**
   * - sensor's sampling of the pulse, one period of an input clock of 24 MHz or more
     - 41.7
     - **assumed**
   * - start of row 0 against its nominal point, at most
     - 43.4
     - sum of the terms above
   * - least pulse width that a sensor takes
     - 1,000
     - **assumed**, against the 10,000 sent

``cam<i>_reset_n`` comes from a ``clk_core`` register of each camera, low while
``CAM_CTRL.SENSOR_RESET`` is set and while the core is in reset. The bit is a
frame setting, so the pin changes only at an apply point, once a frame. A bit
that you keep set across one apply holds the sensor in reset for at least a
frame (33.3 ms at the defaults), and a bit set and cleared between two applies
gives no pulse. The sensor's least reset width and its wait from the end of reset
to its first I2C access are **assumed** to be under one frame, and you time them
with the frame count and the I2C commands (``doc/interface.rst``). ``make
io-timing`` fails when either output is more than one core period (10 ns) from
its clock edge to the pad.

.. list-table:: Routed frame-sync and reset paths, the release run (``runs/release-1.md``, commit dae29a3), seeds 1 to 4
   :header-rows: 1
   :widths: 64 18 18

   * - Path
     - Least (ns)
     - Most (ns)
   * - ``clk_core`` edge to a ``cam<i>_fsync`` pad
     - 4.054
     - 5.784
   * - spread of the four ``cam<i>_fsync`` pads within one seed
     - 0.280
     - 0.719
   * - ``clk_core`` edge to a ``cam<i>_reset_n`` pad
     - 1.619
     - 3.986

The latest frame-sync pad is 5.784 ns after its clock edge (``cam3_fsync``, seed
1), against 5.135 ns in place and route 8, and the widest spread is 0.719 ns
(seed 4) against 0.665 ns. The frame-sync budget above still sums to 43.4 ns,
and the pads keep 4.2 ns of the 10 ns that ``make io-timing`` allows.

FIFO levels
~~~~~~~~~~~

The rx FIFO (512 × 36) is written at the sensor's word rate and read by
``expo_align`` whenever it is not empty. During a row each lane delivers a 12-bit
word every 20.0 ns, three pixels across the lanes, so the receiver writes 1.5
entries of two pixels every 20 ns, 0.75 a core cycle, and the reader can take one
a cycle. An entry leaves the count only after its Gray pointer has crossed and
the reader has taken it, one rx SCLK cycle and up to four core cycles (46.7 ns),
while the receiver adds an entry every 13.3 ns. The FIFO therefore holds only the entries
in flight, up to 4, and it never fills while the core runs. The full-length runs
show a peak of 4 on every camera (``runs/tb-full-1.md``, ``runs/tb-full-2.md``,
``runs/tb-full-3.md``). A few entries would do, so 512 is far more than needed,
but a 36-bit FIFO in block RAM takes one DP16KD at any depth up to 512. Only a
distributed-RAM FIFO of 16 entries would free that block RAM, at about 54 LUTs
per camera (nine 16 × 4 RAMs) in the receiver, which is already over its
estimate, while 38 of the 208 block RAMs are free. The FIFO stays in block RAM.

The tx FIFO (1,024 × 18) is filled by the core from early in the line and
emptied by the link from the transmit strobe. The ring is read from cycle 0 of
the line, and the alignment, merge, reconstruction and tone pipelines deliver the
first pixel to ``lvds_tx`` at cycle *P* = 121. ``lvds_tx`` writes the header one
cycle later and each pixel word two cycles after it arrives, one a cycle, until
the last pixel arrives in cycle *P* + ``H_ACTIVE`` − 1 = 2,040. By the strobe,
cycle ``TX_CYCLE`` = 1,024, it has written ``TX_CYCLE`` − *P* − 1 = 902 entries,
and the link's show-ahead buffer has already taken four of them (the header and
three pixels), so the FIFO holds ``TX_CYCLE`` − *P* − 5 = 898. The link then
sends the four start-of-row words and the header, 20 tx SCLK cycles (13.3 core
cycles) without a pixel, and the level peaks at 911. From there the link takes
three pixel words every four tx SCLK cycles, 1.125 a core cycle against the
core's one. Over the 1,017 cycles from the strobe to the end of the row's input,
the level therefore falls by 1.125 × (1,017 − 13.3) − 1,017 = 112 entries. With
the row's ``H_ACTIVE`` + 1 entries, less the last two pixels still in the input
registers and the four in the show-ahead buffer:

    *L*\ :sub:`low` = ``H_ACTIVE`` − 5 − 9/8 × (*P* + ``H_ACTIVE`` − ``TX_CYCLE`` − 13.3) = 1,915 − 1,129.1 = 785.9

which is the lowest level of 786 that every camera shows in the full-length runs
and in ``full_line``. The level is the same on every camera and in every run,
because *P*, the strobe and both rates are fixed in core cycles. The sensors'
clock offsets change only when a row reaches the ring, not when it is read. The
same formula gives 5 at ``TX_CYCLE`` = 330 and an underrun at 300, as the
verification runs with those values found (``doc/verification.rst``). The core
writes for only 1,017 cycles of the row after the strobe, which is why the level
falls by 112 and not by an eighth of the whole row.

The level stays above the 3 entries in flight to the reader while ``TX_CYCLE`` ≥
329, and the peak, ``TX_CYCLE`` − *P* + 8, stays within the FIFO while
``TX_CYCLE`` ≤ 1,137. The register rules of ``doc/model.rst`` (514 to 1,024)
keep inside both. The default fills the FIFO to 911 of 1,024 entries, so its
depth is set by the largest ``TX_CYCLE``, and it is one DP16KD in its 1,024 × 18
shape.

*P* and the levels were read from a trace of camera 0's FIFO pointers, added to
a copy of the top-level testbench for one run of ``full_line`` on the RTL of
commit abaaa16 and not kept: 898 at the strobe, 911 at the peak and 786 at the
end of each row's input, the figures above.

Settings apply and frame length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core copies the frame settings at the apply point, cycle 0 of line
``V_TOTAL`` − 1, and they reach ``video_timing`` a few cycles later. The line
that holds the apply is always the last line of its frame, whatever ``V_TOTAL``
the apply brings in, so the next frame starts at the end of that line with every
new setting in force from its line 0. A new ``H_TOTAL`` already sets the length
of the apply line itself, and a smaller one ends that line at once. The frame
that holds the apply keeps the old ``V_TOTAL``, the old ``V_ACTIVE`` and its own
frame-sync pulse, so a geometry change never cuts or stretches a frame.

When ``V_TOTAL`` changes from *V*\ :sub:`1` to *V*\ :sub:`2` at an apply, you see the
following at the ports.

.. list-table:: Outcome of a change of ``V_TOTAL`` at an apply
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Outcome
   * - Output links
     - Row 0 of the next frame follows the last row of the old frame
       *V*\ :sub:`1` − ``V_ACTIVE`` + 1 lines later, as at any frame start, and
       every frame after it has *V*\ :sub:`2` − ``V_ACTIVE`` + 1 lines from its
       last row to the next row 0. The longest gap between two output rows is
       therefore the vertical blanking of the old or the new frame (46 lines,
       1.36 ms, at the defaults). All four outputs keep one master line.
   * - ``cam<i>_fsync``
     - The pulse of the frame that holds the apply comes at the old
       ``FSYNC_LINE``, and the next at the new ``FSYNC_LINE`` of the next frame,
       *V*\ :sub:`1` − ``FSYNC_LINE``\ :sub:`1` + ``FSYNC_LINE``\ :sub:`2` lines
       later. With ``FSYNC_LINE`` at ``V_TOTAL`` − 3 in both settings, as in the
       defaults, that is exactly *V*\ :sub:`2` lines, and every later pulse
       follows at *V*\ :sub:`2` lines.
   * - Sensor links
     - The sensor frame that the old pulse started is read in the first new
       frame on its usual schedule, so no row misses its read point when you keep
       ``FSYNC_LINE`` at ``V_TOTAL`` − 3. A larger ``V_ACTIVE`` reads rows that the
       sensor does not send until you change its frame over I2C. They are sent gray
       and counted in ``DROPPED_ROWS``, and a live camera declares a row loss after
       ``WATCHDOG`` of them.

You write ``V_TOTAL`` and ``FSYNC_LINE`` in the same frame, or between
``SETTINGS_HOLD`` set and cleared, because an apply that takes one without the
other moves the pulse against the frame end, and the sensor's rows then miss
their read points for a frame. ``make tb-frame_grow`` checks the table above on
all four cameras (``runs/tb-12.md``).

Timing restart
~~~~~~~~~~~~~~

A write of ``COMMAND.RESTART_TIMING`` moves the master timing to the apply
point, cycle 0 of line ``V_TOTAL`` − 1, as a reset of ``video_timing`` does. The
apply in the next cycle copies the bank's settings, and a whole frame with them
starts one line later, so a new geometry takes effect without waiting for the end
of the current frame (up to 33.3 ms at the defaults). The control block refuses
the command while any camera's applied ``ENABLE`` is set, so every output is gray
when the restart lands. The pulse reaches the core through a ``sync_pulse``
within 150 ns of the write's last SPI clock edge: up to three ``clk_ctrl`` cycles
to sample that edge, one each for the bank's pulse and the toggle, and three core
cycles to synchronize it.

The restart cuts the current frame short. The parts that see it behave as
follows.

.. list-table:: Effect of a restart
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Behaviour
   * - ``video_timing``
     - The outputs of the restart cycle are dropped, so no pulse of the old
       position follows the restart and the line strobe does not toggle in that
       cycle. The next cycle is the apply point, and the frame start one line
       later.
   * - Frame sync
     - A pulse in progress keeps its full ``FSYNC_WIDTH``, and no pulse starts in
       the restart cycle. The next leading edge comes at ``FSYNC_LINE`` and
       ``FSYNC_CYCLE`` of the new frame, ``FSYNC_LINE`` + 1 lines and
       ``FSYNC_CYCLE`` cycles after the restart.
   * - Pipelines
     - Every camera takes a pipeline reset at the apply point, as for
       ``RESET.PIPELINE``. It discards the rows of the cut frame that are still in
       the pipeline and flushes the core side of the tx FIFO. Before that, two
       core cycles after the restart cycle, every camera pulses ``flicker_clear``
       of its merge for one cycle, which clears the LED-flicker tile map.
   * - Transmitters
     - The row that the transmitter is sending, and a row whose header it has
       already fetched, are sent to their end at their strobes, with gray words in
       place of the pixels that the flush removed. ``TX_UNDERRUN`` stays clear,
       because the flush, not a late writer, removed those words (`Output link`_).
       The other rows of the cut frame are not sent. The link then sends idle
       until row 0 of the new frame, which carries the frame start, and the frame
       count rises by one as at any frame start.
   * - Link monitors
     - They keep their states. A sensor that is still sending the rows of its
       last pulse, or that took a pulse and has not yet sent row 0, sends them on
       the old schedule, so they miss their read points in the first frame after
       the restart. They are counted in ``DROPPED_ROWS``, and a monitor in
       ``LIVE`` declares a row loss after ``WATCHDOG`` of them, sets ``LOST`` and
       relocks on the next frame. A sensor that sends no row until its next pulse
       is not disturbed.

To change the geometry with no row loss, you restart while no sensor has rows
to send: in the master frame's vertical blanking after the last active row has
arrived and before the frame-sync pulse (lines ``V_ACTIVE`` to ``FSYNC_LINE``,
about 42 lines at the defaults), or before the first pulse after the sensors
leave standby. With ``FSYNC_LINE`` at ``V_TOTAL`` − 3, as in the defaults, the
next pulse comes at least ``V_TOTAL`` − 2 lines after the previous one, so every
sensor has ended its frame when it arrives.

Timing registers at other geometries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sections above give ``FSYNC_LINE``, ``FSYNC_CYCLE``, ``FSYNC_WIDTH`` and
``TX_CYCLE`` for the 1080p30 frame. Here they are derived for any ``H_ACTIVE``,
``V_ACTIVE``, ``H_TOTAL`` and ``V_TOTAL``, together with the limits that the
geometry itself must keep. Lengths are in core cycles (10 ns) and master lines of
``H_TOTAL`` cycles. The derivation uses the following figures.

.. list-table:: Figures of a geometry
   :header-rows: 1
   :widths: 8 52 26 14

   * - Figure
     - Meaning
     - Value
     - 1080p30
   * - *S*
     - the sensor's LPD and SPD rows, 9 + ``H_ACTIVE`` / 3 words each per lane at
       20 ns a word
     - 4 × (9 + ``H_ACTIVE`` / 3)
     - 2,596
   * - *R*
     - one output row, 11 + ``H_ACTIVE`` / 3 words of 16 bits per lane at 4 bits
       per tx SCLK cycle, which is 2/3 of a core cycle
     - ⌈8/3 × (11 + ``H_ACTIVE`` / 3)⌉
     - 1,736
   * - *P*
     - cycle of the line in which the first pixel reaches ``lvds_tx``
       (`FIFO levels`_)
     - 121
     - 121
   * - *δ*
     - drift of a sensor row against its read by the end of the frame, with a
       sensor at ±100 ppm against the oscillator at ±30 ppm
     - 130 ppm × (``V_ACTIVE`` + 3) × ``H_TOTAL``
     - 417
   * - *j*
     - the frame-sync output register and the sensor's sampling of the edge
       (43.4 ns, `Frame-sync and sensor reset outputs`_)
     - 6
     - 6
   * - *w*
     - from a pixel's last bit on the sensor link to its word in the ring, 26 to
       29 cycles in ``runs/geometry-1.md``
     - 30
     - 30

.. list-table:: Limits on the geometry
   :header-rows: 1
   :widths: 6 34 46 14

   * - Rule
     - Condition
     - Reason
     - 1080p30
   * - G1
     - ``H_ACTIVE`` a multiple of 6 from 12 to 1,920, ``V_ACTIVE`` at least 4
     - the lane striping, the rx FIFO's two pixels per entry, the CFA phase and the
       border reflection (`Core stream`_), and the ring's 640 words per row
     - 1,920 and 1,080
   * - G2
     - ``H_TOTAL`` ≥ ``H_ACTIVE`` + 200
     - a row leaves the pipeline within its own line. Its last pixel reaches
       ``lvds_tx`` at cycle *P* + ``H_ACTIVE`` − 1.
     - 2,120
   * - G3
     - ``H_TOTAL`` ≥ *S* + 16, and even
     - the sensor's line holds both rows and 8 idle words, and is a whole number
       of 12-bit words (6 × ``H_TOTAL`` bits at 600 Mb/s)
     - 2,612
   * - G4
     - ``H_TOTAL`` ≥ ``TX_CYCLE`` + *R* + 16
     - the output row ends within its own line (below)
     - 2,776
   * - G5
     - ``V_TOTAL`` ≥ ``V_ACTIVE`` + 4
     - the last output row is sent in line ``V_ACTIVE`` + 1, a whole line before
       the apply line ``V_TOTAL`` − 1, and the sensor's frame of ``V_TOTAL`` − 2
       lines keeps two lines of blanking
     - 1,084
   * - G6
     - ``H_TOTAL`` ≥ *S* + 364 and ``V_TOTAL`` ≥ 11.7 + 240 / ``H_TOTAL``
     - relock without a training retry within two frames (below)
     - 2,960 and 1,125
   * - G7
     - ``V_ACTIVE`` ≥ 75.7 + 240 / ``H_TOTAL``
     - relock after a training retry within two frames (below)
     - 1,080

G2 to G5 are rules 1, 3 and 4 of the test case geometry in ``doc/model.rst`` and
its ``V_TOTAL`` check, and the testbench's sensor needs the even ``H_TOTAL``
(``doc/verification.rst``). The least ``H_TOTAL`` of a width is the largest of
G2, G3 and G4 with ``TX_CYCLE`` at its lowest value below, rounded up to an even
number.

**Frame sync.** The master reads row *r* at cycle 0 of its line *r*. The sensor
starts row 0 one line after the leading edge of the pulse (λ = 1) and row *r*
*r* lines later, so every row starts

    *D* = (``V_TOTAL`` − ``FSYNC_LINE`` − λ) × ``H_TOTAL`` − ``FSYNC_CYCLE``

cycles before its read. The read lasts ``H_ACTIVE`` cycles. It can start once
both rows are complete, *S* cycles after the row start, and it must end before
row *r* + 3 starts to rewrite the LPD slot, 3 × ``H_TOTAL`` cycles after it. With
the drift and the sampling on both sides, the ring window is

    *S* + *w* + *δ* + *j* ≤ *D* ≤ 3 × ``H_TOTAL`` − ``H_ACTIVE`` − *δ* − *j*.

With ``FSYNC_LINE`` at ``V_TOTAL`` − 3, *D* is 2 × ``H_TOTAL`` − ``FSYNC_CYCLE``,
so

    ``H_ACTIVE`` − ``H_TOTAL`` + *δ* + *j* ≤ ``FSYNC_CYCLE`` ≤ 2 × ``H_TOTAL`` − *S* − *w* − *δ* − *j*,

and ``FSYNC_CYCLE`` must also be below ``H_TOTAL``, or ``video_timing`` never
meets it and sends no pulse. At 1080p30 the range is 0 to 2,871. The default of
1,184 is 0.4 × ``H_TOTAL``, which reads every row 1.6 lines (*D* = 4,736) after it
starts, inside the window of 3,049 to 6,537 with 1,687 and 1,801 cycles to spare.
A ``FSYNC_CYCLE`` of 0.4 × ``H_TOTAL``, rounded, lies in the range at every
geometry that meets G1 to G5. The upper bound needs *S* + *w* + *δ* + *j* ≤ 1.6 ×
``H_TOTAL``, which holds because G3 gives *S* ≤ ``H_TOTAL`` − 16, ``V_ACTIVE`` + 3
≤ 2,047 gives *δ* < 0.27 × ``H_TOTAL``, and G2 gives ``H_TOTAL`` ≥ 212. The lower
bound needs ``H_ACTIVE`` + *δ* + *j* ≤ 1.4 × ``H_TOTAL``, which G2 gives.

The upper end of the window is conservative. Row *r* + 3 fills the LPD slot at 1.5
pixels a core cycle against the read's one, so it overtakes the read only if it
starts less than ``H_ACTIVE`` / 3 cycles, plus *w*, after the read. At 1,278
pixels a case whose row *r* + 3 started 500 cycles after the read passed, and one
at 300 cycles sent rows with about 300 wrong pixel words each, as the overtaking
predicts with *w* of 26 to 29. The late end agrees: a *D* of *S* − 42 left every
camera without a complete row, and *S* + 57 passed (``runs/geometry-1.md``). The
rules keep the conservative window.

``FSYNC_LINE`` at ``V_TOTAL`` − 3 keeps the pulse at a fixed distance from the
frame end when ``V_TOTAL`` changes (`Settings apply and frame length`_), leaves
at least one line for a restart between line ``V_ACTIVE`` and the pulse by G5
(`Timing restart`_), and lets the sensor's frame of ``V_TOTAL`` − 2 lines end one
line before the next pulse. Another ``FSYNC_LINE`` also meets the ring window if
``FSYNC_CYCLE`` moves with it, but the outcomes of those two sections were
derived for ``V_TOTAL`` − 3 only. A sensor whose row 0 starts λ lines after the
edge, with λ up to 1.4, keeps *D* at 1.6 lines with ``FSYNC_CYCLE`` =
(1.4 − λ) × ``H_TOTAL``.

The sensor takes a pulse of at least 1,000 ns (assumed in the frame-sync
budget), so ``FSYNC_WIDTH`` must be at least 100, and a width of 0 sends no
pulse. A width below ``H_TOTAL`` ends the pulse before the sensor starts row 0,
and, with ``FSYNC_LINE`` at ``V_TOTAL`` − 3, before the apply line. The default
of 1,000 (10 µs) meets both wherever ``H_TOTAL`` exceeds 1,000. The test cases
scale it to 1,000 × ``H_TOTAL`` / 2,960, rounded.

**Transmit strobe.** ``video_timing`` toggles the line strobe at cycle
``TX_CYCLE`` of every line, so strobes come ``H_TOTAL`` cycles apart, and
``TX_CYCLE`` must be below ``H_TOTAL`` for any strobe at all. ``lvds_tx`` begins a
row only at a strobe that finds it idle, so a row must end before the next strobe.
G3 already gives that, because *S* exceeds *R* by about 4/9 × ``H_ACTIVE`` + 6
cycles. G4 asks more, that the row ends within its own line with 16 cycles to
spare, as every test case does. Two short cases past G4 sent every row whole and
in time (``runs/geometry-1.md``), but there the testbench's tx level probe mixes
the end of one row with the start of the next, so its check of more than 3 entries
no longer measures a row's margin and could fail with no underrun. The guide
therefore keeps G4.

Three bounds limit ``TX_CYCLE`` from the FIFO and the crossings:

1. No underrun. From `FIFO levels`_, the lowest level
   ``H_ACTIVE`` − 5 − 9/8 × (*P* + ``H_ACTIVE`` − ``TX_CYCLE`` − 13.3) stays at 3
   or more while ``TX_CYCLE`` ≥ *P* + ``H_ACTIVE`` − 13.3 − 8/9 × (``H_ACTIVE``
   − 8) = *P* − 6.2 + ``H_ACTIVE`` / 9. That is 329 at 1,920 pixels and 257 at
   1,278. A strobe after cycle *P* + ``H_ACTIVE`` finds the whole row in the FIFO,
   and no underrun can occur. The testbench shows the formula's lowest level at
   1,278 pixels too: 866 with ``TX_CYCLE`` at 1,024 and 211 at 442
   (``runs/geometry-1.md``).
2. No overflow. The level peaks at the lesser of ``TX_CYCLE`` − *P* + 8 and
   ``H_ACTIVE`` + 1, which stays within 1,024 entries while ``TX_CYCLE`` ≤
   *P* + 1,016 = 1,137. The bound matters only for rows of 1,024 pixels or more.
3. ``H_ACTIVE`` static before the first row start after a restart. The value is
   static for (``TX_CYCLE`` − 8) × 10 ns plus up to 6.67 ns (`Clocks and
   crossings`_), which reaches the crossing bound of 2,946 ns for ``TX_CYCLE`` ≥
   302.

The register range 300 + ⌈``H_ACTIVE`` / 9⌉ to 1,024 (rule 2 of ``doc/model.rst``)
meets all three. It keeps 185 cycles above the underrun bound, which allows for a
longer pipeline than the *P* of 121 read from one trace, and 113 below the
overflow bound. Its lowest value is 302, at 12 pixels. Within it, a higher
``TX_CYCLE`` leaves more margin against an underrun and costs only latency: a row
starts *D* / ``H_TOTAL`` + 2 + ``TX_CYCLE`` / ``H_TOTAL`` lines, plus under 0.1
line of pipes, after its sensor row. That is 4.7 lines or less with the
recommended *D* of 1.6 lines, and under 6.1 anywhere in the ranges, against the
limit of 16. The default of 1,024 is the top of the range, and it meets G4
wherever ``H_TOTAL`` ≥ *R* + 1,040.

Between rows the output link sends idle words for ``H_TOTAL`` − *R* cycles, 3/8 ×
(``H_TOTAL`` − *R*) words per lane (459 at 1080p30), and ``V_TOTAL`` −
``V_ACTIVE`` + 1 lines pass from the start of the last row of a frame to row 0 of
the next.

**Relock.** The relock bounds of `Relock budget`_ hold at another geometry once
the training time *T* is bounded in lines. The training takes up to 0.3 ms at
1080p30, 10.1 lines, with a gap of ``H_TOTAL`` − *S* = 364 cycles after the SPD
row. ``rx_train`` scores a tap only in a window of idle words, so a line with a
longer gap scores at least as many taps, and the training takes at most 10.1
lines wherever ``H_TOTAL`` ≥ *S* + 364. This follows from the RTL and has not
been run at another geometry. The restart sequence of 2.4 µs is 240 /
``H_TOTAL`` lines.

With the line time *L* and the sensor row's lead of 1.6 lines that the
recommended ``FSYNC_CYCLE`` gives, a relock in which every pair connects at once
ends within 2.4 µs + *T* + (``V_TOTAL`` + 1.6) × *L* of the contact. That is
within two frames when ``V_TOTAL`` ≥ 1.6 + 10.1 + 240 / ``H_TOTAL``, which is
G6. It needs 12 lines on a line of 800 cycles or more, and 13 lines meet it on
every line that the gap allows (416 cycles or more). A relock that needs a
training retry takes up to 64 + ``V_TOTAL`` − ``V_ACTIVE`` lines more, because a
retry that expires in the blanking waits for master row 0. It stays within two
frames when ``V_ACTIVE`` ≥ 64 + 11.7 + 240 / ``H_TOTAL``, which is G7, 76 rows on
a line of 800 cycles or more and 77 on a shorter one. With fewer rows such a
relock can take up to 2 + (75.7 + 240 / ``H_TOTAL`` − ``V_ACTIVE``) /
``V_TOTAL`` frames. Neither rule limits the blanking.

**Frame rate.** A frame lasts ``V_TOTAL`` × ``H_TOTAL`` × 10 ns. ``H_TOTAL`` is at
most 4,094 (12 bits, even) and ``V_TOTAL`` at most 2,047 (11 bits), so the slowest
frame is 83.8 ms (11.9 frames per second). G6 and G7 do not depend on the
blanking, so every rate down to that keeps a relock within two frames at 1,080
or 720 rows. At the default line of 2,960 cycles the slowest frame is 60.59 ms
(16.5 frames per second). 15 frames per second at 1,080 rows would need 2,252
lines there, so they take a line of at least 3,258 cycles (even). At 2,047 lines
of 4,094 cycles and 1,080 rows, a relock ends within 84.3 ms when every pair
connects at once and within 126.5 ms after a retry, against two frames of
167.6 ms. These figures follow from the bounds and have not been run.

.. list-table:: The register rules at the defaults
   :header-rows: 1
   :widths: 30 36 34

   * - Register
     - Rule
     - 1080p30 default
   * - ``FSYNC_LINE``
     - ``V_TOTAL`` − 3, as the test cases set it
     - 1,125 − 3 = 1,122
   * - ``FSYNC_CYCLE``
     - 0.4 × ``H_TOTAL``, rounded, as the test cases set it
     - 0.4 × 2,960 = 1,184, in 0 to 2,871
   * - ``FSYNC_WIDTH``
     - 1,000, from 100 to ``H_TOTAL`` − 1
     - 1,000
   * - ``TX_CYCLE``
     - 300 + ⌈``H_ACTIVE`` / 9⌉ to 1,024, and G4 (rules 2 and 3 of the test
       geometry)
     - 1,024, in 514 to 1,024, G4 2,776 ≤ 2,960

Core stream
-----------

Units in the core domain pass pixels as a stream of one pixel per cycle without
back-pressure.

.. table:: Stream signals

   ============ ================================================================
   Signal       Meaning
   ============ ================================================================
   ``valid``    a pixel is present
   ``sol``      first pixel of a row
   ``eol``      last pixel of a row
   ``sof``      first pixel of row 0 (with ``sol``)
   ``eof``      last pixel of the last active row (with ``eol``)
   ``gray``     the row is gray, constant over the row. From ``rccb_recon`` on, it is
                also set on every row whose window holds a gray row
   ============ ================================================================

A row is ``H_ACTIVE`` consecutive valid pixels, with no gap. ``H_ACTIVE`` must be a
multiple of 6 and at least 12, and ``V_ACTIVE`` at least 4, because the CFA phase, the SPD
offset and the reflection at the borders assume it. ``expo_align`` sends rows 0 to
``V_ACTIVE`` − 1 and then two flush rows of zeros with ``gray`` clear, which let
``rccb_recon`` finish its last two rows. ``hdr_merge`` passes flush rows through
like any other row. ``rccb_recon`` sends ``V_ACTIVE`` rows. Units find the CFA
phase by counting rows from ``sof`` and pixels from ``sol``. The CFA is R at even
row and even column, B at odd row and odd column, and C elsewhere.

Unit ports
----------

Every unit has ``clk`` and ``reset`` (active high, synchronous release) of its
domain, and the stream ports named ``in_*`` and ``out_*`` above. Settings are
inputs that hold their applied value for a whole frame. Units with tables have the
table write port on ``clk_ctrl``. Two writes to the tone table must be at least
two ``clk_ctrl`` cycles apart, because each of its RAM words holds an entry and
the next one and every write updates two words.

.. table:: Table write port

   =================== ===== ====================================================
   Port                Width Meaning
   =================== ===== ====================================================
   ``table_clk``       1     ``clk_ctrl``
   ``table_write``     1     write strobe, one cycle
   ``table_id``        4     table number (``doc/interface.rst``)
   ``table_address``   12    entry index
   ``table_data``      36    entry, right-aligned
   =================== ===== ====================================================

.. table:: Unit data ports

   ================ ========================================================================================
   Unit             Ports besides clock, reset, stream flags and table port
   ================ ========================================================================================
   ``lvds_rx``      rx side: ``rx_sclk``, ``rx_reset``, ``rx_bits[11:0]``, ``delay_loadn[2:0]``,
                    ``delay_move[2:0]``, ``delay_direction[2:0]``, ``delay_cflag[2:0]``, ``clock_toggle``
                    (reset-free). core side: ``fifo_data[35:0]``, ``fifo_empty``, ``fifo_read``,
                    ``rx_locked``, ``rx_state[3:0]``, ``relock`` (request).
   ``expo_align``   ``fifo_*`` as above, ``read_start``, ``read_row[10:0]``, ``h_active``, ``v_active``,
                    ``camera_live``, settings of ``CAM_CTRL``, ``BLACK_*``, ``DEFECT_THRESHOLD``;
                    out ``out_lpd_code[11:0]``, ``out_spd_code[11:0]``, ``out_lpd_black[11:0]``,
                    ``out_spd_black[11:0]``, ``row_dropped``, ``row_missing`` and ``row_present``
                    (pulses, four cycles after ``read_start``).
   ``hdr_merge``    in as ``expo_align`` out; settings ``RATIO_*``, ``LPD_SAT_*``, ``SPD_FLOOR_*``,
                    ``prefer_spd``; out ``out_plane[23:0]``, ``out_spd_alone``, ``out_lpd_alone``.
   ``rccb_recon``   in ``in_plane[23:0]``; settings ``GREEN_*``, ``MATRIX_*`` (18-bit signed);
                    out ``out_red[16:0]``, ``out_green[16:0]``, ``out_blue[16:0]``, ``out_exponent[3:0]``.
   ``tone_yuv``     in as ``rccb_recon`` out; out ``out_word[15:0]``.
   ``camera_stats`` see `Statistics`_.
   ``lvds_tx``      core side: ``in_*`` as ``tone_yuv`` out, ``camera_valid``; tx side: ``tx_sclk``,
                    ``tx_reset``, ``line_toggle`` (core level, synchronized inside), ``tx_bits[11:0]``,
                    ``underrun`` (pulse, tx domain).
   ================ ========================================================================================

The rx to core FIFO entry is 36 bits.

.. table:: rx FIFO entry

   ============ ======================================================================
   ``[35:34]``  Payload
   ============ ======================================================================
   0            pixel pair: ``[23:12]`` pixel 2\ *n*, ``[11:0]`` pixel 2\ *n* + 1
   1            row start: ``[11]`` exposure, ``[10:0]`` row
   2            row end: ``[12]`` lane error, ``[11:0]`` pixel count modulo 4,096
   ============ ======================================================================

The core to tx FIFO entry is 18 bits: ``[17:16]`` = 1 for a row header
(``[14]`` frame start, ``[13]`` gray, ``[12]`` camera valid, ``[10:0]`` row) and
0 for a pixel word in ``[15:0]``.

Exposure alignment, defects and black level
-------------------------------------------

``expo_align`` writes each accepted row into its slot and marks the slot with
the row index and exposure. At ``read_start`` it checks that slot ``read_row``
mod 3 holds both exposures of ``read_row``, complete. It then sends the row and
clears the slot's marks, or sends a gray row of zeros and pulses
``row_dropped``. While ``camera_live`` is low every row is gray. For each active
row it pulses either ``row_present`` or ``row_missing`` (the slot was not
complete, whatever ``camera_live``), four core cycles after ``read_start``.

Each exposure is corrected on its own row, in sensor coordinates, with its own
same-channel neighbours *a* = *p*\ (*x* − 2) and *b* = *p*\ (*x* + 2), both raw.
At the left edge *a* takes *b*, and at the right edge *b* takes *a*.

1. Static defect: if the defect list holds (row, column, exposure), the code is
   (*a* + *b* + 1) >> 1.
2. Dynamic defect, when enabled: with *hi* = max(*a*, *b*) and *lo* = min(*a*, *b*),
   a code above *hi* + *T* becomes *hi*, and a code below *lo* − *T* becomes *lo*.
   *T* is ``DEFECT_THRESHOLD`` of the exposure. A static defect is not also
   tested.
3. SPD offset: the SPD value at *x* is the corrected SPD at *s* = *x* + ``SPD_OFFSET``
   (−4, −2, 0, 2 or 4; any other register value is rounded down to even and
   clipped to ±4). An *s* below 0 is replaced by *s* mod 2, and an *s* at or
   above ``H_ACTIVE`` by ``H_ACTIVE`` − 2 + (*s* mod 2), which keeps the CFA phase.
4. Black level: ``black`` = max(code − ``BLACK_<exposure>_<channel>``, 0).

The defect list holds up to 512 entries ``{valid[35], spd[34], lpd[33],
row[21:11], column[10:0]}``, sorted by row and then column, without duplicates,
and ends at the first entry whose ``valid`` bit is clear. A list that is not
sorted gives unspecified corrections from its first entry out of order onward.

HDR merge
---------

The merge follows the weighted-sum composition of the HDRchitecture thesis
(*HDRchitecture: Real-time Quantigraphic High Dynamic Range Imaging*, Composition
with Weighted-Sum), with the split-pixel linear responses in place of camera
response tables, and the saturation handling of the EyeTap paper (*Realtime HDR
(High Dynamic Range) Video for EyeTap Wearable Computers, FPGA-Based Seeing Aids,
and GlassEyes*, section 3.2.1, equation 1) as an explicit priority select ahead of
the divide. ``model/arith.py`` (``merge``) is the exact definition, and the steps
are:

1. Normalize. *PL* = LPD\ :sub:`black` × 16 and *PS* = (SPD\ :sub:`black` ×
   ``RATIO_<c>`` + 8) >> 4, both in units of 1/16 LPD code. ``RATIO`` is UQ8.8 up
   to 255.996, so *PS* < 2\ :sup:`24`.
2. Weights. *wl* = ``LPD_WEIGHT``\ [LPD code] and *ws* = ``SPD_WEIGHT``\ [SPD code],
   9-bit entries of two 4,096-entry tables indexed by the defect-corrected codes.
3. Motion measure. A site is usable when its LPD code is below ``LPD_SAT_<c>`` and
   its SPD code is above ``SPD_FLOOR_<c>``. Over the usable sites among *x* − 2,
   *x* and *x* + 2 of the same row, *d* = Σ \|*PL* − *PS*\| and *n* is their count.
   Sites beyond either end of the row are absent, not reflected. The noise table
   entry at the centre site's SPD code >> 4 gives the threshold *T* (``[17:0]``) and
   *T*\ :sub:`inv` = round(2\ :sup:`26` / *T*) (``[35:18]``). A loaded table must keep
   *T* ≥ 257 so that *T*\ :sub:`inv` fits its 18 bits. When *n* = 0 or
   *d* ≤ *nT* the motion factor *k* is 4,096 (one). Otherwise the excess *d* − *nT*
   is shifted right until it fits 18 bits (never left), multiplied by
   *T*\ :sub:`inv` and shifted right, with truncation, to give the index
   *i* = 16 (*d* − *nT*) / *T* in U8.8, clipped below 256, and *k* interpolates the
   257-entry motion table: *k* = 16 *M*\ [⌊*i*⌋] + ((*M*\ [⌊*i*⌋+1] − *M*\ [⌊*i*⌋])
   frac(*i*) + 8) >> 4, in U1.12. *k* is then clipped to at most 4,096.
4. Scale. The preferred exposure (``PREFER_SPD``) keeps its weight, *w* << 8, and
   the other becomes (*w* *k* + 8) >> 4, both in units of 1/256.
5. Priority select. An LPD code at or above ``LPD_SAT_<c>`` selects *PS* alone.
   Otherwise an SPD code at or below ``SPD_FLOOR_<c>`` selects *PL* alone.
   Otherwise a zero weight sum selects *PL* alone, because the LPD is known to be
   unsaturated there. Otherwise the weighted branch is used. With the
   LED-flicker mode on, a site of an active tile selects *PS* alone right after
   LPD saturation (`LED-flicker mode`_).
6. Weight divide. α = ``divide``\ (*ws* << 17, *wl* + *ws*), clipped to
   2\ :sup:`17` − 1, and the plane value is *PL* + (((*PS* − *PL*) α + 2\ :sup:`16`) >> 17),
   which equals (*wl* *PL* + *ws* *PS*) / (*wl* + *ws*) to within the divide's error.

Divide
------

Both divides use one module, ``rtl/common/recip.v`` with ``scale``, and
``model/arith.py`` (``recip`` and ``scale``) is its exact definition. The divisor
*D* ≥ 1 is normalized to an 18-bit mantissa *M* in [2\ :sup:`17`, 2\ :sup:`18`)
with *p* = ⌊log\ :sub:`2` *D*⌋, truncating the bits of a wider divisor. A 512-entry seed table indexed by *M*\ [16:8] gives
*r*\ :sub:`0` ≈ 2\ :sup:`18` / (*M* / 2\ :sup:`17`). Entry *i* (0 to 511) is
min(2\ :sup:`18` − 1, round(2\ :sup:`18` / (1 + (*i* + 0.5) / 512))). One Newton-Raphson step gives
*e* = (2\ :sup:`36` − *M* *r*\ :sub:`0`) >> 18 and *r*\ :sub:`1` = (*r*\ :sub:`0` *e*)
>> 17, clipped to 18 bits. The quotient of *N* is (*N* *r*\ :sub:`1` +
2\ :sup:`17+p`) >> (18 + *p*). Over every 18-bit divisor the reciprocal is within
1.51 × 10\ :sup:`-5` of exact (``model`` unit test). Every multiplier operand is at
most 18 bits, so each product fits MULT18X18D.

LED-flicker mode
----------------

The LED-flicker mode makes the merge prefer *PS* in the tiles of the frame where
the two exposures disagree periodically, as a PWM-driven LED makes them.
``FLICKER_CTRL`` turns it on per camera. ``model/flicker.py`` (``TileMap``,
``dark_sites``) and ``model/arith.py`` (``merge`` with its ``flicker`` argument)
are the exact definition.

Flicker setting
~~~~~~~~~~~~~~~

In the flicker setting the sensor exposes the SPD for longer than the LPD. The
SPD exposure is 20 ms, which holds a whole number of periods at 100, 150, 400 and
2,000 Hz (2, 3, 8 and 40), or 11.1 ms, the shortest that holds one period at
90 Hz. The SPD then sees close to an LED's mean, while the short LPD catches it
in some frames and rows and misses it in others.

The scenes of the mode use an LPD exposure of 0.25 ms, for three reasons. An
exposure of a whole number of 0.5 ms periods shows a 2,000 Hz LED at its mean in
every frame, so the LPD exposure is kept below one 2,000 Hz period, and at half
that period the LPD's catch swings the most. A longer LPD exposure catches a
low-duty LED in more frames, which a recurrence needs (see below). At 0.25 ms
a 2,000 Hz LED stays within reach at every duty from 10 to 50%, which it no
longer does at 0.4 ms.

``RATIO`` must stay at one or above, so that the LPD saturates before the SPD, as
the priority select assumes. With the SPD's sensitivity per unit time written
*a* times the LPD's, ``RATIO`` is 0.25 ms / (*a* × the SPD exposure), so the
sensor needs *a* ≤ 1/80 for the 20 ms SPD and *a* ≤ 1/44.4 for the 11.1 ms SPD.

Site class
~~~~~~~~~~

The merge's motion index *i* = 16 (*d* − *nT*) / *T* (`HDR merge`_, step 3)
classes each site. Its whole part ⌊*i*⌋ counts sixteenths of a threshold *T* by
which the three-site difference *d* exceeds its noise allowance *nT*. A site is
*LPD dark* when ⌊*i*⌋ ≥ ``MARGIN`` and *PS* ≥ *PL* at the site and at each
same-channel neighbour (*x* − 2, *x* + 2) whose difference entered *d*, on a row
that is not gray. No compare against *T* is added. The signs are the sign bits of
the differences that the merge already forms, delayed alongside the site. A
strict *PS* > *PL* would add a 24-bit zero test, eight LUTs that the merge's
growth limit does not leave, and a site whose index reaches ``MARGIN`` with
*PS* = *PL* exactly is rare enough to count either way.

The neighbours' signs are needed because of the sites beside an LED. A site in
the two columns on either side of an LED holds one LED site in its sum, so its
index passes ``MARGIN`` whenever the LED disagrees, while its own sign is the
background's. With its own sign alone, about half of these sites were dark in
the frames in which the LPD catches the LED as well as in those in which it
misses it. An unsaturated 16 × 16 LED then left 25 to 35 dark sites in its tile
in every caught frame, its frame bit never cleared and no recurrence formed
(``runs/flicker-1.md``). A site beside a caught LED now has a neighbour with
*PS* < *PL*, so it is never dark. A saturated LED never had this fringe, because
saturated LPD sites do not enter the sum.

With ``MARGIN`` at 16, a site with three usable sites is dark when *d* exceeds
4 *T*. *T* is 2σ of *PL* − *PS* in the noise table that ``model/tables.py``
builds for the sensor, so noise alone needs three unit Gaussians whose
magnitudes add up to 8 or more, and the three signs take an eighth of that
share.

In a frame in which the LPD misses a 4 × 4 LED, each of its sites has one
same-channel neighbour inside the LED and one outside. An LED site is dark when
its outer neighbour, a background site, has *PS* ≥ *PL*, and that neighbour is
dark itself when its own outer neighbour has *PS* ≥ *PL* too. Each dark row of
the LED therefore holds four independent pairs that give 0, 1 or 2 dark sites
with chances of 1/2, 1/4 and 1/4, which is three dark sites per row on average.
In a frame in which the LPD catches the LED in every row, the LED and the sites
beside it give none. A larger LED is dark in its interior, where both
neighbours are LED sites, and gives the same fringe.

.. table:: Dark sites from noise alone (``python3 -m model.flicker``, commit 3e93fa0)

   ========== ========================= ===================================
   ``MARGIN`` Per site                  Per tile of 4,096 sites and frame
   ========== ========================= ===================================
   8          2.65 × 10\ :sup:`-5`      0.109
   16         1.93 × 10\ :sup:`-6`      0.0079
   24         1.02 × 10\ :sup:`-7`      0.00042
   32         3.90 × 10\ :sup:`-9`      0.000016
   ========== ========================= ===================================

Tile map
~~~~~~~~

Site *x* counts pixels from ``sol`` (0 to ``H_ACTIVE`` − 1) and row *y* counts
rows from ``sof`` (0 to ``V_ACTIVE`` − 1). Site (*x*, *y*) lies in tile
(*tx*, *ty*) = (*x* >> 6, *y* >> 6), whose address is 32 *ty* + *tx*. ``H_ACTIVE`` and
``V_ACTIVE`` are 11 bits, so a frame is at most 2,047 × 2,047 sites, which 32 × 32
tiles of 64 × 64 sites cover, and the map is 1,024 words in one DP16KD (1,024 × 18)
per camera. The ring holds rows of at most 1,920 pixels, so a frame uses at most
30 tiles across. At 1080p the map uses 30 × 17 = 510 tiles, and the last tile
row is 56 rows high.

.. table:: Tile word

   ============ ================== ===============================================================
   Bits         Field              Contents
   ============ ================== ===============================================================
   ``[8:0]``    ``COUNT_OF_FRAME`` dark sites of the tile in this frame, saturating at 511
   ``[16:9]``   ``HISTORY``        frame bits of the last eight walks, bit 9 the newest
   ``[17]``     ``ACTIVE``         the tile's sites may select *PS* alone
   ============ ================== ===============================================================

A tile row ends with its last row (*y* mod 64 = 63) or with the frame's last row
(``eof``). In the horizontal blanking that follows, every tile of the row is
walked once:

1. The frame bit is set when ``COUNT_OF_FRAME`` ≥ ``COUNT``, or when the last
   frame bit (``HISTORY``\ [0]) is set and ``COUNT_OF_FRAME`` ≥
   max(1, ⌊``COUNT`` / 2⌋). Otherwise it is clear.
2. ``HISTORY`` becomes {``HISTORY``\ [6:0], frame bit}.
3. ``ACTIVE`` is set when the new history holds two set bits with a clear bit
   between them (a recurrence), cleared when the history is zero, and kept
   otherwise.
4. ``COUNT_OF_FRAME`` is cleared.

The dead band of step 1 keeps a steady disagreement from flickering the frame
bit. A tile whose count sits near ``COUNT`` from frame to frame, at a moving edge
or a static boundary, would otherwise set and clear its bit by noise alone and
make a recurrence, where an LED's count falls far below half of ``COUNT`` in
its caught frames. With the threshold alone at ``COUNT`` 16 the scenes
``edge_2``, ``edge_5``, ``edge_10`` and ``edge_20`` left at most 4, 0, 12 and 4
active tiles, and with the dead band 0, 0, 0 and 1 (``runs/flicker-1.md``, runs 1
and 2, with the former site class). The dead band's count is at least one dark
site, so that at ``COUNT`` 1 a tile with no dark site still clears its bit. The
camera channel forms max(1, ⌊``COUNT`` / 2⌋) for the merge (0 for ``COUNT`` 0,
where the first test always holds), and the walk makes one compare, against that
count after a set frame bit and against ``COUNT`` otherwise.

The hysteresis of step 3 keeps a tile active through the frames of a beat in
which the LED happens to be caught, and through a run of dark frames. A tile
stops being active eight walks after its last set frame bit. A passing edge gives
one unbroken run of set bits and never a recurrence. With ``COUNT`` at 0 every
frame bit is set, so no tile becomes active. The walk of a tile row reads and
writes at most 32 words, which must fit in a horizontal blanking of 200 core
cycles, the least that the test case geometry of ``doc/model.rst`` allows.

Selection
~~~~~~~~~

With ``ENABLE`` set, a site whose tile has ``ACTIVE`` set, as the walks of the
earlier frames left it, and whose ⌊*i*⌋ reaches ``MARGIN``, with either sign of
*PS* − *PL*, selects *PS* alone. The entry is placed in the priority select right
after LPD saturation and ahead of the SPD floor (`HDR merge`_, step 5), and the
model gives it select code 4. ``out_spd_alone`` is asserted for it, so the
statistics count it with SPD alone. Sites below the margin merge as without the
mode, because their two exposures agree to within the noise. With ``ENABLE``
clear, or outside the active tiles, every output equals that of release 1.0 bit
for bit.

The merge's float reference (``arith.merge_float``) takes the bit-exact model's
selection of these sites (its ``flicker`` argument is the mask of select code 4)
and does not run a detector of its own. Both the tile map, a state over frames,
and the margin compare are discrete decisions, and a float index that lands on
the other side of an integer would turn a blend into *PS* alone, which the 0.1%
bar would then count as an arithmetic miss.

Registers and defaults
~~~~~~~~~~~~~~~~~~~~~~

.. table:: Registers of the mode

   ================== ====== ====== ======= =============================================================
   Register           Offset Access Applied Fields
   ================== ====== ====== ======= =============================================================
   ``FLICKER_CTRL``   0x2C   RW     frame   ``ENABLE`` [0], reset 0; ``MARGIN`` [15:8], reset 16;
                                            ``COUNT`` [24:16], reset 8
   ``FLICKER_STATUS`` 0x2D   RO     \-      ``ACTIVE_TILES`` [10:0]: active tiles after the walks of the
                                            last complete frame
   ================== ====== ====== ======= =============================================================

``MARGIN`` defaults to 16, one threshold of excess, where noise alone gives
0.0079 dark sites per tile and frame (table above). The chance of eight of them
in one tile is then below 10\ :sup:`-21` per frame, and of four, the dead band's
floor, below 10\ :sup:`-9`, so a static scene without LEDs sets no frame bit.

``COUNT`` defaults to 8. With *k* of a 4 × 4 LED's four rows dark, the LED and
the sites beside it give 4\ *k* pairs (`Site class`_), 3\ *k* dark sites on
average. The frame bit is then set with a chance of 0.92 at *k* = 4, 0.69 at
*k* = 3 and 0.26 at *k* = 2. After a set bit the dead band keeps it from four
dark sites, with a chance of 0.997 at *k* = 4 and 0.98 at *k* = 3. In a frame in
which the LPD catches the LED in every row, only noise can set the bit. A 4 × 4
LED split by a vertical tile edge leaves two pairs per dark row in each tile,
which set the bit with a chance of 0.26 at *k* = 4 and keep it with 0.86. The
former default of 16 is twice the 4 × 4 LED's 12 dark sites when every row is
dark, and the neighbours' signs leave no fringe to make up the rest. A larger
``MARGIN`` needs more contrast from the LED, and a larger ``COUNT`` misses the
smallest LEDs. The flicker report's sweep of ``COUNT`` (``runs/flicker-2.md``)
shows the same order.

``ACTIVE_TILES`` counts the tiles whose ``ACTIVE`` is set after their walk in the
last complete frame. The detector gives one pulse for each tile that a walk
leaves active, and a counter in the camera, outside the merge unit so that the
unit keeps its growth limit, takes the total at the next frame's first site at
the merge input. The frame's last walk ends within 70 core cycles of its last
site, so the total is complete by then. The counter restarts at a clear and is
held at 0 while ``ENABLE`` is clear, so ``ACTIVE_TILES`` reads 0 from the first
frame start after a clear or after ``ENABLE`` is cleared. Until that frame start
it keeps the count of the frame before.

``FLICKER_CTRL`` is applied at the apply point with the other frame settings. A
new ``MARGIN`` or ``COUNT`` takes effect from the next frame's first site and
walk, without a clear. With ``ENABLE`` clear the detector neither counts nor
walks, and the tile words keep their values until the next clear.

Clears and interruptions
~~~~~~~~~~~~~~~~~~~~~~~~

A clear writes zero to every tile word in a walk of 1,024 core cycles, so no tile
is active until it ends. A frame whose ``sof`` reaches the merge while a clear
runs, or during which a clear is requested, adds nothing to the tile words: none
of its sites is counted and none of its tile rows is walked. Its sites from the
request on use the cleared map and equal release 1.0. Sites merged before a
request in the middle of a frame have already taken their decision from the old
map (``unit-merge-flicker``, ``runs/tb-21.md``).

A clear requested at the apply point ends within 1,200 core cycles of it, and
the next frame's ``sof`` reaches the merge at least ``H_TOTAL`` cycles after it.
That frame therefore counts when ``H_TOTAL`` is at least 1,200 (the 1080p line
is 2,960), and it adds nothing when ``H_TOTAL`` is below 900, as in the short
test frames. Test cases with the mode on keep ``H_TOTAL`` outside 900 to 1,199,
where the outcome depends on the RTL's latencies.

.. list-table:: Events and the tile words
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Effect
   * - ``ENABLE`` set at an apply
     - a clear at the apply point
   * - Pipeline reset (``RESET.PIPELINE``)
     - taken at the apply point, and the reset clears the tile words
   * - Timing restart
     - ``flicker_clear`` is pulsed two core cycles after the restart cycle, and
       every camera takes a pipeline reset at the apply point that follows, so
       the clear counts as one at the apply point
   * - Relock
     - ``flicker_clear`` is pulsed one core cycle after the move to ``LIVE``
       (`Cable loss and relock`_), as the aligner samples row 0, so the first
       live frame adds nothing
   * - Gray or missing row, camera not live
     - the row counts nothing, and its tile row is still walked, so a lost
       camera's tiles shift in clear frame bits and fall inactive after eight
       frames
   * - ``ENABLE`` cleared at an apply
     - no counts and no walks from the next frame, words kept, ``ACTIVE_TILES``
       reads 0
   * - Control reset
     - the core keeps its applied settings until the first apply after the load.
       That apply takes the loaded ``FLICKER_CTRL``, and the map is cleared only
       if ``ENABLE`` rises there
   * - ``H_ACTIVE`` or ``V_ACTIVE`` changed with a timing restart
     - cleared by the restart
   * - ``H_ACTIVE`` or ``V_ACTIVE`` changed at an ordinary apply
     - words kept. A tile keeps its sensor coordinates, and the tiles outside
       the new frame are not walked, so they keep their words and are not
       counted in ``ACTIVE_TILES``

``H_ACTIVE`` and ``V_ACTIVE`` are frame settings, and an ordinary apply can
change them (`Settings apply and frame length`_). You change the geometry with
the timing restart of ``doc/interface.rst`` (Timing restart), which clears the
map. If you change it at an ordinary apply instead, clear ``ENABLE`` for one
frame and set it again, so that no decision rests on tiles of the old geometry.

Beat of a PWM against the frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master frame is 1,125 lines of 29.6 µs, 33.300 ms. From one frame to the next
an LED's PWM phase moves by the fractional part of 33.3 ms × *f*. For a row of
an LED, the LPD is dark in frame *n* when its exposure, starting at phase
φ\ :sub:`0` + *n* δ, catches less than 90% of the on-time that the LED's mean
gives over 0.25 ms. That fits an LED bright enough that a tenth of its *PS*
exceeds 2\ *T*. Row *r* of the LED starts one line, 29.6 µs, after row *r* − 1.

.. table:: Phase step per frame

   ========= ============================= ==============================================================
   PWM       Phase step δ (periods)        Pattern
   ========= ============================= ==============================================================
   90 Hz     2.997, so −0.003              nearly locked, one beat every 333 frames (11.1 s)
   100 Hz    3.330, so 0.330               three-frame cycle, drifting 0.01 period per cycle
   150 Hz    4.995, so −0.005              nearly locked, one beat every 200 frames (6.7 s)
   400 Hz    13.320, so 0.320              three-frame cycle, drifting 0.04 period per cycle
   2,000 Hz  66.600, so 0.600              five-frame cycle, exact
   ========= ============================= ==============================================================

A frame at exactly 30 frames per second (33.333 ms) would give 2,000 Hz a
three-frame cycle and lock 90 and 150 Hz exactly. The figures here are for the
master frame that the registers set by default.

The table below takes a 4 × 4 LED as setting the frame bit when at least three
of its four rows are dark, which ``COUNT`` = 8 does in 69 to 92% of such frames
(`Registers and defaults`_), and an LED that fills a tile's 64 rows as setting it
when any of its rows is dark. It runs both over 100 start phases φ\ :sub:`0` for 30 frames
and gives the share of start phases whose tile is active by frame 8. In
parentheses it gives the latest activation frame, where every start phase
activates within the 30 frames. Frame 1 is the LED's first frame, and the tile's
sites select *PS* from the frame after activation.

.. table:: Activation by frame 8, LPD 0.25 ms (``python3 -m model.flicker``, commit 7317de2)

   ========= ============= ============= ============= ============= ============= =============
   PWM       4 rows, 10%   4 rows, 25%   4 rows, 50%   64 rows, 10%  64 rows, 25%  64 rows, 50%
   ========= ============= ============= ============= ============= ============= =============
   90 Hz     0             0             0             0             0             0
   100 Hz    39%           84% (24)      100% (6)      0             24%           99% (9)
   150 Hz    0             0             0             0             0             0
   400 Hz    69% (18)      100% (6)      100% (6)      0             0             0
   2,000 Hz  100% (5)      100% (5)      98% (10)      0             0             0
   ========= ============= ============= ============= ============= ============= =============

At 30%, 35% and 40% duty (``python3 -m model.flicker --duties 0.3 0.35 0.4``) a
4 × 4 LED at 100 Hz reaches 99% (9), 100% (6) and 100% (6), and at 400 and
2,000 Hz 100% at each, by frame 6 and 5. An unlocked PWM leaves the LPD of a small LED dark in one or two
frames of each three-frame cycle at 50% duty, and in at least one frame of each
five-frame cycle at 2,000 Hz, and lit in the others. A low-duty LED is dark in most frames, and a
recurrence needs a frame between two dark ones in which the LED is caught. The
three-frame cycle gives one only when one of its three phases falls in the
window in which the LPD catches the LED, about *D* + 0.25 ms × *f* (1 − 2\ *D*)
of a period, which is 0.12 of a period at 100 Hz and 10% duty.

Reach
~~~~~

The mode is specified for the following, with the LPD at 0.25 ms:

* an LED of 4 × 4 sites within one tile at 2,000 Hz with a duty from 10 to 40%,
  at 400 Hz from 25% and at 100 Hz from 35%, active by frame 6 from every start
  phase,
* the same LED at 2,000 Hz and 50% duty, active by frame 8 from 98% of the start
  phases and by frame 10 from all,
* a 100 or 400 Hz LED of lower duty from the start phases in the table above
  only, and otherwise when the drift of its phase brings a caught frame, which
  at 100 Hz and 10% duty takes up to 69 frames (2.3 s) over 200 start phases and
  150 frames (``python3 -m model.flicker --frames 150 --phases 200``), and at
  400 Hz and 10% up to 18 frames.

Outside the mode's reach, stated with their figures and not claimed:

* A PWM locked or nearly locked to the frame rate, 90 and 150 Hz. The phase moves
  0.003 and 0.005 of a period per frame, so the LPD stays dark, or caught, for
  runs of up to 333 and 200 frames. An unbroken run of frame bits is never a
  recurrence, so the tile stays inactive, exactly as for a passing edge.
* An LED whose rolling-shutter bands fill a tile. A tile's 64 rows span
  1.894 ms, which is 0.19 of a period at 100 Hz, 0.76 at 400 Hz and 3.8 at
  2,000 Hz, so some row of a tile-filling LED is dark in nearly every frame. Only
  100 Hz at 50% duty still activates (99% of start phases).
* A small LED split by a tile edge, and an LED that moves into a new tile, which
  starts that tile's history afresh.

Periodic motion
~~~~~~~~~~~~~~~

A moving shape that returns to the same tiles within the eight-frame history
makes the two exposures disagree there periodically, and the mode treats it as it
treats an LED. The release 1.0 scene ``object`` is such a case. Its disc jumps
back to the start of its path every 4.4 frames and its sign every 5.3 frames, so
a tile on the disc's path sees a disagreement in one frame of four or five. That
is the recurrence that a 2,000 Hz LED gives with its five-frame cycle, and no
tile history can tell the two apart. The requirement asks for the SPD wherever
the exposures disagree periodically, so these tiles are the mode's intended
response and not false activations. In such a tile the sites whose index
reaches ``MARGIN`` take *PS* alone, which integrates over the whole SPD exposure,
in place of the motion-weighted blend. A shape that passes a tile once gives one
unbroken run of frame bits and never a recurrence, as in the edge scenes, and
those tiles are held to the bar of 2%.

RCCB reconstruction
-------------------

``model/arith.py`` (``reconstruct``) is the exact definition. The window is 5 × 5
around each site, with rows and columns reflected about the first and last site
(−1 reads 1, *H* reads *H* − 2), which keeps the CFA phase.

1. Window sums *S*\ :sub:`R`, *S*\ :sub:`C` and *S*\ :sub:`B` over the R, C and B
   sites. The counts depend on the phase (9, 12, 4 at an R site, 6, 13, 6 at a C
   site, 4, 12, 9 at a B site), so the sums are multiplied by per-phase constants
   that equalize them: (4, 3, 9) at R, (13, 6, 13) at C and (9, 3, 4) at B.
2. Ratio divide. The three scaled sums share one right shift that brings the
   largest within 18 bits (sums already within 18 bits are not shifted). The clear sum is clamped to at least 1, its reciprocal is taken
   once, and the red and blue ratios are ``scale``\ (*S* << 16) in U1.16, clipped
   below 2.
3. Clear at the site. At a C site it is the site value. At an R or B site it is the
   mean of the left and right clear neighbours when their difference is smaller than
   that of the upper and lower, the mean of the upper and lower when that is
   smaller, and the mean of all four otherwise, each rounded.
4. Block float. The exponent *e* = max(bit length of clear − 16, 0) is shared by
   the pixel, and the clear mantissa is clear >> *e* (16 bits). Red and blue are
   (clear mantissa × ratio + 2\ :sup:`15`) >> 16, except at their own sites, where
   they are the site value >> *e*. Mantissas are clipped to 17 bits.
5. Green is (*g*\ :sub:`C` *C* + *g*\ :sub:`R` *R* + *g*\ :sub:`B` *B* + 2\ :sup:`13`)
   >> 14, clipped to 0 to 2\ :sup:`17` − 1, with S3.14 coefficients
   (``GREEN_C``, ``GREEN_R``, ``GREEN_B``, defaults 1, −1, −1).
6. Colour matrix with S3.14 coefficients, rounded the same way, clipped to 0 to
   2\ :sup:`17` − 1. The outputs are the three mantissas and *e*.

Rows next to a gray row
~~~~~~~~~~~~~~~~~~~~~~~

A gray row reaches the reconstruction as a row of zeros, and the 5 × 5 window of
every row within two rows of it would read those zeros. ``rccb_recon`` therefore
sends row *r* gray when any of rows *r* − 2 to *r* + 2 inside the frame is gray.
Rows above row 0 and the flush rows below the last row do not count, because the
window reflects there instead of reading them. The defect correction and the
motion measure read only their own row, so no other unit reaches a neighbour.
A single dropped row in mid-frame therefore turns five rows gray, and a dropped
row 0 three rows (0 to 2).

The alternative was to treat the gap like the frame's top or bottom edge, and
reflect the window about it. That was rejected for two reasons:

- The ECU stitches four views and conceals a gray row from its own data. A
  reflected row would carry camera valid and plausible colour that was not
  measured, and the ECU could not tell it from a real row. A gray row tells it
  exactly which rows to conceal.
- Extending the flag costs two flag registers and a five-input OR at each row
  start, outside the data path. Reflection about a gap needs a select on each of
  the five 24-bit window rows, driven by the gray pattern, and still needs a
  gray fallback when the reflected row is missing too (two gaps within four rows,
  or a gap next to the frame edge, which leaves no row of the other CFA phase in
  the window). The cost of the rule chosen is four more gray rows per isolated
  dropped row, 0.4% of a 1,080-row frame.

Rows sent gray by this rule are flagged like the row that caused them. Bit 13 of
the status word is set, and bit 14 is the camera-valid sample taken at the row's
own read, so it stays set for rows read while the camera was live.
``DROPPED_ROWS`` counts every active row that is not complete in the ring at its
read point, whether the camera is live or not, and ``IRQ_STATUS.ROW_DROPPED`` is
set by the same event. Rows that are gray only because they are near such a row,
or only because the camera is not live, are not counted. A dropped row in
mid-frame therefore adds one to ``DROPPED_ROWS`` and sends five rows with status
bits 14 and 13 set.

Tone curve and YUV
------------------

``model/arith.py`` (``tone`` and ``to_yuv422``) is the exact definition. Each
channel's linear value *v* = mantissa × 2\ :sup:`e` (under 2\ :sup:`25`) is encoded
as a small float. For *v* < 16 the index is *v*. Otherwise, with *E* the position
of its leading one, the index is 16 (*E* − 3) + the next four bits, and the next
eight bits are the fraction. The 353-entry tone table of 12-bit values is
interpolated between the entry *T*\ [*i*] and the next one as *T*\ [*i*] +
(((*T*\ [*i*\ +1] − *T*\ [*i*]) *f* + 128) >> 8), with an arithmetic shift. The
exponent from the reconstruction is at most 8, so *v* < 2\ :sup:`25`, the index
is at most 351 and entry 352 is read only as the upper end of interval 351. The
RAM's words 353 to 511 are never read, hold zero in the bitstream and stay
unknown in the four-state run (``runs/fourstate-2.md``). Y, Cb and Cr follow BT.709 in
limited range, with coefficients scaled by 2\ :sup:`20` / 4,096.

.. table:: YUV coefficients

   ==== ========== ========== ========== ======
   Out  R'         G'         B'         Offset
   ==== ========== ========== ========== ======
   Y    11,919     40,097     4,048      16
   Cb   −6,570     −22,102    28,672     128
   Cr   28,672     −26,043    −2,629     128
   ==== ========== ========== ========== ======

Chroma is computed from R'G'B' filtered horizontally as (*a* + 2\ *b* + *c* + 2)
>> 2 (reflected at the row ends) and is co-sited with the even pixel. The even pixel's word carries
its Cb and the following odd pixel's word carries the Cr of the even pixel. All
three outputs are rounded and clipped to 1 to 254.

Statistics
----------

``camera_stats`` measures every frame of its camera in the core domain and keeps
the figures of the last complete frame in a double buffer that the control block
reads on ``clk_ctrl``. The entries and the window registers are defined for the
user in ``doc/interface.rst`` (Statistics). The unit taps two streams of its
camera:

* the merge output, with the plane, the gray flag and the priority select, which
  ``hdr_merge`` brings out beside the plane (``out_spd_alone`` where step 5 of
  `HDR merge`_ selects *PS* alone, ``out_lpd_alone`` where it selects *PL* alone,
  at the SPD floor or by the zero-weight rule)
* the tone output, whose Y is ``out_word[15:8]``

.. list-table:: ``camera_stats`` ports
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``
     - in
     - 1
     - core clock and the camera's pipeline reset
   * - ``window_x_start``, ``window_x_end``, ``window_y_start``, ``window_y_end``
     - in
     - 11 each
     - applied ``STATS_WINDOW_X`` and ``STATS_WINDOW_Y``
   * - ``plane_valid``, ``plane_sol``, ``plane_sof``, ``plane_eof``, ``plane_gray``
     - in
     - 1 each
     - merge output stream
   * - ``plane``, ``plane_spd_alone``, ``plane_lpd_alone``
     - in
     - 24, 1, 1
     - plane value and the merge's select, with the same delay
   * - ``luma_valid``, ``luma_sol``, ``luma_sof``, ``luma_eof``, ``luma_gray``
     - in
     - 1 each
     - tone output stream
   * - ``luma``
     - in
     - 8
     - output Y
   * - ``done``
     - out
     - 1
     - one-cycle pulse at each swap. ``camera_channel`` turns it into
       ``stats_done_toggle``, which only the power-on reset clears.
   * - ``read_clk``
     - in
     - 1
     - ``clk_ctrl``
   * - ``read_address``, ``read_data``
     - in, out
     - 8, 32
     - entry and its word, valid two ``read_clk`` cycles after the address changes

Window
~~~~~~

Each stream has its own column and row counters, started by ``sol`` and ``sof``.
A stream's pixels count from ``sof`` up to and including ``eof``, so the two flush
rows that follow the merge output's last row never count. A pixel is in the
window when its column lies from ``START`` to ``END`` of ``STATS_WINDOW_X`` and its
row from ``START`` to ``END`` of ``STATS_WINDOW_Y``. The unit opens the window on a
counter equal to ``START`` and closes it after a counter equal to ``END``, which
needs no magnitude comparator per pixel. A window whose ``START`` is above its
``END`` stays closed, from a comparison made once per frame. The site of a plane
value follows the CFA from the frame's first pixel (R at even row and even column,
B at odd row and odd column, C elsewhere).

Each stream leaves out the rows that its own ``gray`` flag marks:

* Entries 65 to 72 take ``plane_gray``, which ``expo_align`` sets for a row that is
  missing at its read point and for every row read while the camera is not live.
* The histogram takes ``luma_gray``, which is set for every row sent gray. That
  includes the rows within two rows of a missing row (`Rows next to a gray row`_).
* Entry 73 counts the rows with ``luma_gray`` set whose index lies in the window's
  rows, whatever the window's columns.

A row next to a missing row is therefore counted in entries 65 to 72 and left out
of the histogram. A dropped row in mid-window adds up to four rows to entries 65
to 72 that the histogram does not cover. The merge figures of a row are added as
it leaves the merge, two rows before the reconstruction decides whether it is sent
gray. The ECU compares entry 73 with the window's height before it uses the
histogram (``doc/interface.rst``, Statistics).

Figures and widths
~~~~~~~~~~~~~~~~~~

The largest frame that the geometry registers allow is 2,046 × 2,047 =
4,188,162 pixels, under 2\ :sup:`22`. Every count (histogram bins, entries 65 and
66) is therefore 22 bits wide and every plane sum 46 bits, because 4,188,162 ×
(2\ :sup:`24` − 1) is under 2\ :sup:`46`. None of them can wrap, and the unused
upper bits of each entry read 0. The gray-row count takes 11 bits and the frame
number 32 bits, which wrap after 2\ :sup:`32` frames.

The 64 bins are kept in one DP16KD (512 × 36, both ports on ``clk_core``). Each
pixel reads its bin, adds one and writes the bin back. A bin is read at edge *n*
and written at edge *n* + 3, so the next three pixels read the block RAM before
that write lands. The update takes the newest of the three writes in flight whose
bin matches, so equal bins one, two or three pixels apart count correctly and the
block RAM's result for a read and a write of one address at one edge is never
used. The three plane sums and the two select counts are flip-flop accumulators
with clock enables.

Swap
~~~~

The swap is a walk of 74 steps, one per cycle, that starts three cycles after the
edge that takes the last pixel of the frame (``eof`` of the tone output). It
visits entry 0, entries 65 to 73 and then bins 1 to 64. Each bin is read and
cleared through the same update path that counts pixels, so the walk also empties
the histogram for the next frame. Each word is written to the half that is not
shown four cycles after its step.

.. list-table:: Swap timing, in core cycles after the edge that takes the last luma pixel
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 17
     - the plane sums, the select counts and the gray-row count are cleared for the
       next frame
   * - 82
     - ``done`` is high and the shown buffer changes, at the same edge
   * - 83
     - ``stats_done_toggle`` changes

Because the figures are cleared at cycle 17, the next frame's first plane pixel
must reach the unit no earlier than 15 cycles after the last luma pixel. The
pipeline gives it more than a line, because the ``apply`` point at line
``V_TOTAL`` − 1 finds the pipeline empty and the next frame's row 0 is read after
it. The unit test passes at 15 cycles and fails at 14. The walk has also ended
long before the next frame's first luma pixel, two lines after its first plane
row.

After a reset the unit runs the same walk without writing the buffer, because a
power-on reset can cut a frame short and leave counted bins behind. The frame
number and the figures are reset. A frame cut by a reset, even during its walk, is
not published and raises no ``done``.

Double buffer and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The double buffer is one DP16KD used as 512 × 36, with its write port on
``clk_core`` and its read port on ``read_clk``. Address bits 8 and 7 select a
quarter. The core writes only the quarters with bit 7 set, half 0 (addresses 128
to 255) and half 1 (384 to 511). The other two quarters are never written and keep
the zeros of configuration, as do entries 74 to 127 of each half.

The shown buffer is a code of two bits, {*half*, *valid*}, that moves one bit at
every change. The first swap after a reset moves it from 00 to 01, and later swaps
between 01 and 11. A reset clears *valid* at once and *half* one cycle later, so
11 passes through 10 to 00. The read side passes the code through a two-flop
synchronizer (``async_reg``) and reads address {*half*, *valid* and not bit 7 of
the entry, bits 6 to 0 of the entry}. Codes 00 and 10 therefore read an unwritten
quarter, and so do entries 128 to 255 under every code. Because only one bit
changes at a time, the synchronizer gives the old or the new code and never a
third one. The reset's two steps are one core cycle apart, so the two bits' routed
skew must stay under 10 ns. Both bits reach their first flop within 1.05 ns out of
context and within 3.81 ns in the whole design on seed 1 (``runs/ooc-stats-1.md``).

The buffer data needs no synchronizer of its own:

1. A half is written only during a walk, while the code shows the other half or
   no half.
2. The code changes one core cycle after the walk's last write, and the read side
   uses a code that is at least two ``read_clk`` edges old. Every word of a half is
   therefore written before the first read of that half.
3. The read side leaves a half within three ``read_clk`` cycles (60 ns) of a swap
   or reset, and the core writes that half again only in the next frame's walk.

So no address is read in the cycle in which it is written, and each word is
static while it is read. A read whose address the block RAM takes within three
``read_clk`` cycles of a swap returns the word from either half, and a read within
the same time of the start of a reset returns the old word or 0. Each word comes
whole from one half, because the code selects the half as part of the address.

Verification
~~~~~~~~~~~~

``make unit-stats`` runs ``sim/unit/stats/tb_stats.v`` on stimulus that
``sim/unit/stats/vectors.py`` writes. The same script holds its own reference of
the entries, written from this section and ``doc/interface.rst``, not from the RTL.
It drives 68 frames on 16 geometries and 58 pairs of geometry and window (the reset
values, the whole frame, single pixels, empty windows, windows beyond the frame),
66 of which are published, with gray rows, all-gray
frames, a full-scale frame that carries into the high words, runs and repeats of
equal bins at distances one to five, a pipeline reset between frames, a reset in
mid-frame, a reset during a walk, and frames that follow with the 15 cycles that
the figures allow. In its last four frames the tone output is gray within two rows
of each row that is gray at the merge, so ten window rows count in entries 65 to 72
and not in the histogram. A reference that leaves those rows out of entries 65 to
72 fails against the RTL (``check: FAIL entry 65 ... gave 20, want 18``). The read side sweeps all 256 entries without a pause on a
49.3 MHz clock that drifts against the core, and the check accepts the old or the
new word only within 60 ns of a swap or reset. It also requires one swap per
published frame, 82 cycles after the frame's last pixel.

``make unit-stats-netlist`` runs the same test on the synthesized netlist with the
testbench's DP16KD model, which checks the mapping of both block RAMs, the read
port on its own clock and the zeros of configuration.
``make unit-stats-broken`` runs the same test on three broken copies and requires
each to fail: the update without the forward from the third write in flight, a
reset that keeps the shown buffer, and gray rows counted in the figures.
``make unit-merge`` compares the merge's select outputs with the model's select.
The comparison of the statistics with the model at the top level is not part of
these tests.

Resources
~~~~~~~~~

Out of context (``runs/ooc-stats-1.md``) the unit takes 849 logic cells (441 LUT4
and 169 CCU2C), 648 flip-flops, two DP16KD (the bins and the double buffer) and no
multiplier, and meets 163.27 MHz on ``clk`` and 191.68 MHz on ``read_clk`` on its
worst seed. The requirements give the tone curve, YUV and statistics together 1,200
LUTs, 6 block RAMs and 4 multipliers per camera. With ``tone_yuv`` the pair takes
2,022 cells, 5 DP16KD and 5 multipliers, so the LUT and multiplier estimates are
not met (`Resource budget`_).

Cable loss and relock
---------------------

The master schedule, not the sensor, decides when rows are read, so a lost
camera's pipeline sends gray rows with unchanged timing and the other three
cameras never see it. Each camera has a link monitor in the core domain that
drives its rx reset, its gearbox sequencer and its ``camera_live`` flag.

.. table:: Link monitor states

   ============ ======================================================= ==============================================
   State        Action                                                  Leaves for
   ============ ======================================================= ==============================================
   ``RESTART``  stop ``rx_eclk``, reset CLKDIVF, the IDDRX2F and the     ``TRAIN`` when the sequence ends (about 1 µs)
                receiver, release in order, restart ``rx_eclk``
   ``TRAIN``    the receiver trains every lane's DELAYF on the idle     ``ALIGN`` when every lane shows the idle
                pattern                                                 pattern in a valid eye, ``RESTART`` after
                                                                        ``RETRY_LINES`` without that, taken in
                                                                        the master active window
   ``ALIGN``    word and lane alignment on the next SOR                 ``WAIT`` on lock, ``RESTART`` after
                                                                        ``RETRY_LINES``, taken in the master
                                                                        active window
   ``WAIT``     rows are written to the ring, output still gray         ``LIVE`` at the first master frame start
                                                                        after a complete sensor row 0
   ``LIVE``     rows are sent                                           ``ALIGN`` on a row loss, ``RESTART`` on a
                                                                        clock loss
   ``NOCLOCK``  the receiver is held in reset                           ``RESTART`` after 16 clock-present toggles
   ============ ======================================================= ==============================================

A clock loss is declared when the clock-present toggle (rx SCLK / 16, a period of
213 ns) shows no edge for 2 µs, in any state. A row loss is declared when
``WATCHDOG`` consecutive rows are missing at their read points inside the master
active window (rows 0 to ``V_ACTIVE`` − 1). The monitor counts the aligner's
``row_missing`` pulses and clears the count on its ``row_present`` pulses, which
come in the same cycle of a row. The watchdog is never armed in vertical blanking, where a healthy sensor sends no row
for about 45 lines.
``RETRY_LINES`` is 64 lines (1.9 ms). A retry that expires in the vertical
blanking is held until the master timing reads row 0, so a receiver that has
trained in the blanking waits for the next row instead of training again. Any
state other than ``LIVE`` holds ``camera_live`` low, so the camera's rows are
gray with camera valid clear. The
aligner samples ``camera_live`` when it reads a row, and the transmitter sends
that same sample as the row's camera-valid bit, so a row is never sent with
camera valid clear and real pixels. The move to ``LIVE`` is taken a cycle before
the aligner samples row 0 of the new frame, so that row is sent. One core cycle after
every move to ``LIVE``, the move that sets ``IRQ_STATUS.RELOCKED`` (also the first
one after power-on or ``RESET.RX``), the camera pulses ``flicker_clear`` of its
merge for one cycle, which clears the LED-flicker tile map. A row loss or
clock loss does not clear it, and the gray rows that follow add nothing to it. The last two rows
read while the camera was live are sent gray with camera valid set, because their
windows reach the first row read after the loss. A relock adds no such row,
because row 0 of the first live frame reads no row above it.

The RTL monitor has no separate ``ALIGN`` state. Its ``TRAIN`` state covers
training and alignment, leaves for ``WAIT`` when the receiver reports lock (and
``WAIT`` goes back to ``TRAIN`` if ``rx_locked`` falls before the frame start), and
restarts once ``RETRY_LINES`` line starts have passed since its own entry and
the master timing reads an active row (read row below ``V_ACTIVE``). That compare
is registered, so the restart comes a core cycle after the line start. A row
loss in ``LIVE`` goes back to ``TRAIN`` with a relock request, which realigns the
receiver without new training. The receiver's ``RX_STATE`` tells the two steps
apart.

Relock budget
~~~~~~~~~~~~~

The budget below holds at any ``V_TOTAL`` that the register takes (up to 2,047
lines). It uses the line time *L* (29.6 µs at 1080p), the training time *T* (up
to 0.3 ms, 10.1 lines, while full-size rows arrive, because a tap is scored only in
the idle gaps between rows), the vertical blanking *B* = ``V_TOTAL`` −
``V_ACTIVE``, and the lead of each sensor row over its read, 1.6 lines (`Frame
synchronization, ring and latency`_). The clock-present detection and the restart
sequence take 2.4 µs after the clock pair connects.

When every pair connects at once, the first training locks, whatever the
blanking. A training that ends while rows of its frame remain locks on the next
row half, at most *T* / *L* + 1 lines after its entry. A training that ends after
the last row of a frame has started waits for sensor row 0 of the next frame.
Until then the master timing stays in its active window for at most the 1.6
lines by which it trails the sensor, so at most *T* / *L* + 3 line starts (14 at
1080p) pass there, far below ``RETRY_LINES``, and in the blanking no retry is
taken. Sensor row 0 is complete 0.7 line (21.4 µs) before the master reads it,
so the lock comes before the active window opens. The camera goes
live at the first master frame start after a complete sensor row 0. In the worst
case the training ends just after row 0 has started and waits a frame for the
next one, so the relock takes at most

   2.4 µs + *T* + (``V_TOTAL`` + 1.6) × *L*,

which is within two frames for any ``V_TOTAL`` of 12 lines or more at the 1080p
line time.

A link can also need a retry: a clock pair that reconnects before a data pair,
or a contact bounce shorter than the 2 µs clock-loss detection, can leave a
training or a gearbox that never locks. The retry then comes at most 64 lines
after the last contact, or, if that point falls in the blanking, when the master
reads the next row 0, at most 64 + *B* lines after the contact. The fresh
training then follows the bound above, so the relock takes at most

   2.4 µs + *T* + (64 + *B* + ``V_TOTAL`` + 1.6) × *L*,

which is within two frames when ``V_ACTIVE`` is 76 rows or more at the 1080p line
time (64 + 1.6 + 10.1 lines and the 2.4 µs). With fewer active rows, a relock
that needs a retry can take longer than two frames (up to 2.04 frames with 6
active rows in 2,047 lines of 4 µs), as it could before in any frame of fewer than
76 lines. A relock without a retry stays within the first bound.

.. table:: Relock bounds at the 1080p line time, 1,080 active rows

   =========== ====== ===================== ===================== ==========
   ``V_TOTAL`` *B*    Every pair at once    After a retry         Two frames
   =========== ====== ===================== ===================== ==========
   1,125       45     33.7 ms               36.9 ms               66.6 ms
   2,047       967    61.0 ms               91.5 ms               121.2 ms
   =========== ====== ===================== ===================== ==========

``make unit-link`` runs the link monitor against a model of the receiver that
trains for *T* and locks on the first row half that starts after that. It
reconnects at 32 phases of the frame for each of five geometries, among them
2,047 lines with 1,080 and with 6 active rows, and requires each relock within
these bounds, with no retry when every pair connects at once. Before this rule the
monitor restarted every 64 lines in the blanking too, which bounded the relock
only for a blanking of 51 lines or less at 1080p. The copy that keeps that rule
fails the same test on the long frames (``runs/tb-18.md``).

Resets
------

Each clock domain has its own reset with asynchronous assertion and release
synchronized to its clock. A reset of one domain alone has the effect below, and
the other domains carry on. No port accepts a transfer while the logic behind it
is in reset. A FIFO is flushed only when both of its sides have seen the reset.

.. table:: Resets of one domain

   ================= ============================ ===============================================================
   Reset             Source                       Effect
   ================= ============================ ===============================================================
   Power-on          PLL lock and ``rst_n``       every domain
   rx *i*            ``RESET.RX``, clock loss     link monitor to ``RESTART``: the gearbox, receiver and FIFO write
                                                  side of camera *i* are reset, the read side flushes once it has
                                                  seen the reset, rows are gray until the camera is ``LIVE`` again.
                                                  Leaving ``LIVE`` sets ``IRQ_STATUS.LOST`` as any loss does.
                                                  The clock-present toggle is never reset.
   core pipeline *i* ``RESET.PIPELINE``           taken at the next ``apply`` point (line ``V_TOTAL`` − 1), when
                                                  no pixel is in the pipeline. ``expo_align``'s read side,
                                                  ``hdr_merge``, ``rccb_recon``, ``tone_yuv``, ``camera_stats``
                                                  and the core side of ``lvds_tx`` are reset for 16 cycles, and
                                                  the statistics read 0 until the next frame ends. The rx FIFO,
                                                  the ring and its marks are kept (``expo_align`` has a separate
                                                  ``ring_reset`` on the power-on reset), because sensor row 0 is
                                                  already arriving, so the next frame is sent normally.
                                                  The LED-flicker tile words are cleared
                                                  (`Clears and interruptions`_).
   tx *i*            ``RESET.TX``                 transmitter *i*, its FIFO read side and its gearboxes. The core
                                                  side discards rows until it has seen the reset end, and then
                                                  writes from the next row start. The link sends idle, and rows
                                                  resume at the first line strobe that finds a row header.
   control           ``RESET.CONTROL``, ``rst_n`` register bank to defaults, calibration reload. Every camera's
                                                  ``camera_live`` is held low from the reset until the first frame
                                                  start after a complete load, so no frame mixes two calibrations.
                                                  SPI writes are refused with the busy status until the load ends.
                                                  The core keeps the settings it applied last, and so its timing,
                                                  until the first apply after the load ends (after ``rst_n``,
                                                  from its first apply, see the device row below).
   ================= ============================ ===============================================================

The receiver registers ``rx_reset`` once for each of its parts, so the trainer,
the sequencer, the FIFO write side and the decoder enter and leave reset one
``rx_sclk`` cycle after ``rx_reset``, and the lane aligners leave it one cycle
after the sequencer enters ``ALIGN``. In the first ``rx_sclk`` cycle of an rx
reset the FIFO write side can still take one entry, and the flush that the reset
starts removes it before the read side runs again. The trainer decodes its
sweeping and centring flags from its registered state, so each changes one
``rx_sclk`` cycle after the state that it reports.

A reset of one camera's domain leaves the ports of the other cameras and of the
control block untouched. The table below gives what each port does while the
logic behind it is in reset and in the first cycle after the reset ends.

.. list-table:: Ports around a reset
   :header-rows: 1
   :widths: 16 16 34 34

   * - Reset
     - Port
     - While in reset
     - First cycle after the reset
   * - control
     - SPI
     - no frame is taken up. A frame whose ``spi_cs_n`` fell before the reset
       ends is ignored to its end, with MISO low (status word 0x0000), and writes
       nothing.
     - a frame whose ``spi_cs_n`` falls in it is served. A read returns the
       reset value, a write is refused while the bank restores its read-back RAM
       (6.4 µs) or the loader runs.
   * - control
     - table ports
     - no strobe. The tables keep their contents.
     - a table write is taken as at any time, refused while the camera is live
   * - rx *i*
     - sensor link *i*
     - the lanes are not decoded and no row reaches the ring
     - the receiver trains on the idle pattern first, so a row that starts then
       is not taken. The camera's rows stay gray until it is ``LIVE`` again.
   * - pipeline *i*
     - table port *i*
     - the table port is on ``clk_ctrl`` and is never reset, so a write is taken
       when the camera is not live and refused when it is
     - as while in reset
   * - tx *i*
     - output link *i*
     - the edge clock is stopped, so the forwarded clock and the lanes hold still
     - the link sends idle, and the first line strobe that finds a row header
       starts a row. The frame count restarts at 0, and the next frame start sent
       makes it 1 (`Output link`_).
   * - device (``rst_n``)
     - every port
     - SPI as for the control reset, every sensor link as for an rx reset, every
       output link as for a tx reset. ``cam<i>_fsync`` and ``cam<i>_reset_n`` are
       driven low, so the sensors see their reset pins asserted.
     - the control reset ends two ``clk_ctrl`` edges after ``rst_n`` rises, and a
       frame from then on is served with the reset values. After configuration the
       geometry is the reset value (1080p). After ``rst_n``, the core's first apply
       takes back the settings that it applied before the reset, because the
       crossing's holding register is not reset. From the release until the first
       apply after the boot load, the frame timing and the frame-sync pulses
       therefore keep the pre-reset geometry, with every camera gray and
       ``CAM_STATUS.ENABLED`` at 0, and that apply takes the bank's values. You
       write the registers again and restart the timing (*Timing restart*) before
       you enable the cameras.

A ``RESET.CONTROL`` write resets the control domain for three ``clk_ctrl``
cycles, which end before a host that keeps the interface's 100 ns chip-select
high time can start its next frame, so the next frame is always served.

Model files
-----------

The model writes each test case into one folder, which the top-level testbench
reads. Every file is plain text, one value per token, in hexadecimal without a
prefix.

.. table:: Test case folder

   =============================== ====================================================================
   File                            Contents
   =============================== ====================================================================
   ``case.json``                   geometry, number of frames, register writes (address, data) in
                                   order, clock offsets in ppm, lane skews, events, and the name of
                                   every other file
   ``cam<i>_f<n>_lpd.hex``         LPD codes of camera *i*, frame *n*: one row per line, ``H_ACTIVE``
                                   three-digit codes
   ``cam<i>_f<n>_spd.hex``         SPD codes, same layout
   ``cam<i>_f<n>_out.hex``         expected output: one row per line, ``H_ACTIVE`` four-digit pixel
                                   words, then the header, status and CRC words
   ``tables.hex``                  table writes after the register writes: ``camera table index value``
   =============================== ====================================================================

The testbench builds the sensor framing (sync, header, idle) and the output
decoding from this specification, not from the model, so that both are checked.

Word lengths
------------

The merge's word lengths were set with ``make model-report``
(``runs/model-accuracy-1.md``), which compares the bit-exact merge with its float
reference on twelve rendered scenes and on a plane of every LPD code against
1,407 SPD codes at ratios 64 and 256. A pixel counts when the float merged value
is at least 64 plane units (4 LPD codes, the noise floor of this comparison), and
it misses when its relative error exceeds the specification's 0.1%. Each width is
the narrowest at which the scenes stay under 0.05% with no miss and the code plane
gains no miss.

.. list-table:: Word lengths
   :header-rows: 1

   * - Quantity
     - Format
     - Bound that set it
   * - Linear plane
     - U24 in 1/16 LPD code
     - ratio 256 × 12-bit code
   * - LPD and SPD weights
     - U9
     - block RAM width (9 bits cost no more than 8)
   * - Weights after motion
     - U9.8
     - code-plane misses at U8.8
   * - Motion factor *k*
     - U1.12
     - code-plane misses at U1.11 (ratio 256)
   * - Blend factor α
     - U0.17
     - code-plane misses at U0.16
   * - Reciprocal seed index
     - 9 bits
     - reconstruction ratio, one DP16KD either way
   * - Reciprocal *r*\ :sub:`1`
     - U0.18
     - largest error 1.508 × 10\ :sup:`-5`
   * - Reconstruction mantissas
     - U17 (clear U16)
     - one MULT18X18D per product
   * - Tone output
     - U12
     - interpolation of the 353-entry table

On the scenes the worst pixel is 0.0315%, a margin of 3.2 against the bar. On
the code plane, which holds pairs no scene produces, two classes remain above
0.1%: plane values under 500 units, where one plane LSB alone exceeds 0.1%, and
the LPD fade, where an LPD weight of 1 to 3 meets the 1/256 step of the scaled
SPD weight. Neither occurs in the rendered scenes.

Resource budget
---------------

The counts come from the out-of-context runs of each unit and the whole-design
synthesis (``runs/pnr-1.md``). A MULT18X18D takes two 18-bit operands, so each
count follows from the operand widths above.

.. list-table:: Resources per camera
   :header-rows: 1

   * - Unit
     - LUT4
     - FF
     - DP16KD
     - MULT18X18D
     - Contents of the counts
   * - ``lvds_rx``
     - 1,481
     - 886
     - 1
     - 0
     - rx FIFO
   * - ``expo_align``
     - 1,785
     - 1,440
     - 9
     - 0
     - ring 8, defect list 1
   * - ``hdr_merge``
     - 1,373
     - 1,790
     - 11
     - 9
     - weights 4, noise 1, motion 2, seed 1, delay lines 3; normalize, index, interpolation, motion scale, reciprocal 2, scale 1, blend 2
   * - ``rccb_recon``
     - 3,398
     - 4,553
     - 15
     - 18
     - line buffers 11, seed 1, delay lines 3; reciprocal 2, scale 2, red and blue 2, green 3, matrix 9
   * - ``tone_yuv``
     - about 1,000
     - 1,272
     - 3
     - 5
     - tone copies 3; interpolation 3, luma 1, chroma 1
   * - ``camera_stats``
     - 849
     - 648
     - 2
     - 0
     - bins 1, double buffer 1
   * - ``lvds_tx``
     - about 520
     - 494
     - 1
     - 0
     - tx FIFO
   * - Camera
     - about 10,450
     - about 11,550
     - 42
     - 32
     -

The LUT4 column counts placed logic cells (LUT4 and carry halves, TRELLIS_COMB)
from each unit's out-of-context run (``runs/ooc-*.md``). Four cameras take 128 of
the 156 multipliers and 168 of the 208 block RAMs, and the control block two more
block RAMs (its register read-back and its counters). The control block uses 2,686
logic cells against the requirements' 2,500 (``runs/ooc-ctrl-4.md``). The merge
and the reconstruction hold their long delay lines in block RAM, because
flip-flops, not LUTs, were the scarce resource in the first whole-design run
(``runs/pnr-1.md``). nextpnr's site list gives 81 multiplier sites on the left
side and 75 on the right, and at least 50 in each camera region, so the two
cameras of a side (64 multipliers) leave 17 and 11 spare (``doc/floorplan.rst``).
``runs/pnr-1.md`` had counted 84 and 72. The specification's estimate of 14 multipliers for the reconstruction
assumed fewer products than the green derivation and a full 3 × 3 matrix need.

Changes from the plan
---------------------

.. table:: Changes from the architecture plan

   =============================================== ================================================================
   Change                                          Reason
   =============================================== ================================================================
   No per-channel gain in ``expo_align``           The per-channel SPD ratio in the merge is that gain, and white
                                                   balance is in the colour matrix, so the stage had no job.
   Zero-weight rule in the priority select         Tables are loaded in the field, so the hardware must define the
                                                   result when both weights are zero after motion scaling.
   Merge weights divided as a blend factor α       The divide then needs one 17 × 18 product, and the blend two,
                                                   instead of a 41-bit numerator times the reciprocal.
   Motion index from a reciprocal in the noise     Avoids a third divide, and keeps the index within the 0.1% bar.
   table, motion table interpolated
   Count constants as small integers (shift-add)   Equalizing the site counts needs no multiplier.
   Output link words of 16 bits                    One YUV pixel per word, 651 words per lane and line.
   A zero-tap output DELAYF on the transmit pins   nextpnr 0.11 gives ECLK0 of each bank to the transmitter, which
   of cameras 0 and 2                              leaves two receivers on one CLKDIVF. The delay cell moves the
                                                   transmitter to ECLK1 (``doc/clocks.rst``).
   PLL reference over general routing, not the     nextpnr 0.11 leaves a PLL input driven through a DCCA unrouted
   primary clock network                           without an error, so three PLLs would have no reference.
   Settings and master timing registered again     A copy in each camera's region keeps the fan-out from the centre
   inside each camera                              to one route per camera (``runs/pnr-1.md``).
   LED-flicker reach narrowed to the derived beat  The plan expected dark frames to recur within three to five frames
                                                   at 100, 400 and 2,000 Hz. That holds for the phase pattern, but a
                                                   low-duty LED is dark in most frames and recurs only from some
                                                   start phases, so the reach is stated per duty (`Reach`_).
   A geometry change at an ordinary apply keeps    The plan clears the map so that no decision rests on another
   the LED-flicker tile words                      geometry. The restart that changes the geometry clears it, and a
                                                   compare of the applied geometry would cost 22 flip-flops in the
                                                   merge's budget for a case that ``ENABLE`` covers.
   The float reference takes the bit-exact         The plan has the float reference carry the detector. A decision
   flicker selection                               made twice, once on a float index, would differ at integer edges
                                                   and be counted as an arithmetic miss.
   =============================================== ================================================================
