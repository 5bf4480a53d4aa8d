Verification
============

The top-level testbench runs ``panay_isp_top`` as the board sees it. Four sensor
models drive the serial pins of the four cameras at bit level, each from its own
drifting clock, an SPI host configures the image through its pins, and four
deserializer models decode the output links and compare every pixel word with
the bit-exact model. The same testbench runs the RTL, the synthesized netlist and
a small stand-in image that checks the testbench itself.

The testbench is a C++ harness around a Verilator 5 model built with
``--timing``. The ECP5 primitive models in ``sim/ecp5`` (PLL, ECLKSYNCB, CLKDIVF,
IDDRX2F, ODDRX2F, DELAYF, USRMCLK) need the timing scheduler for their delays.
The harness steps the simulation itself: it computes every sensor edge in
picoseconds from that sensor's own clock, asks the model for its next timed
event, and advances to whichever comes first. A SystemVerilog testbench with
delay statements was not chosen, because each delay is rounded to the 1 ps time
precision, and a 300 MHz clock 100 ppm off differs from nominal by only 0.33 ps a
period. The harness computes the *n*-th edge directly, so drift is exact over any
run length. The harness also decodes the 16 output pins and compares rows without
any simulation events of its own.

Sources are in ``sim/tb``. ``tb_top.v`` is the board: it pulls up the I2C and QSPI
lines and exposes the other pins to the harness. The flash reads blank and no
sensor answers on I2C, except in the control-plane cases (*Control-plane cases*).

Sensor model
------------

Each sensor sends its forwarded 300 MHz clock and three data lanes at 600 Mb/s,
DDR, per the specification's *Sensor link*. The data is centre aligned: each
bit's nominal transitions lie half a bit before and after a clock edge.

.. table:: Sensor model parameters

   ======================= =====================================================================
   Parameter               Value
   ======================= =====================================================================
   Clock                   300 MHz × (1 + ppm × 10\ :sup:`-6`), start phase random per camera
   Lane skew               the case's skew per lane (whole bits, up to 35 in ``smoke``), plus a
                           fixed fraction of a bit per lane, −200 to +250 ps, so that every
                           lane's DELAYF training has work to do
   Data eye                every transition moves by a uniform random amount in ±250 ps, so a
                           sample within 250 ps of a nominal transition may see either bit
   Words                   every lane sends one continuous stream of 12-bit words, so a row
                           always starts on a word boundary of the stream and the word grid
                           never moves from frame to frame
   Idle                    0xAAA whenever no row is sent
   Line                    6 × ``H_TOTAL`` bits of the sensor's own clock (``H_TOTAL`` must be
                           even, so that a line is whole words): the LPD row from the line
                           start, the SPD row straight after it, then idle
   Frame sync              leading edge sampled on the sensor clock, two cycles of
                           synchronizer (eight in ``r2_blanking`` and ``full_length_a``), row 0
                           starts the case's latency later (one line per the specification,
                           1.6 lines in ``r2_blanking``, 1.55 and 0.42 lines in the full-length
                           cases) on the next word, the frame ends ``V_TOTAL`` − 2 lines after
                           the pulse
   Streaming               from the sensor's start, or from the host's command once the
                           receiver has trained (``--stream-on trained``)
   Dropped row             the LPD row, the SPD row or both are sent as idle
   ======================= =====================================================================

A frame-sync pulse that arrives before the sensor's frame has ended is ignored.
Once the case's frames have started it is also a failure, because the master
frame must always be longer than the sensor's.

The oscillator runs at 25 MHz + 30 ppm (−30 ppm in ``full_length_b``). The PLL
model measures its reference, so the core, control and transmit clocks all carry
the oscillator's offset.

.. table:: Sensor clock offsets (ppm)

   =============== ======== ======== ======== ======== =========================================
   Case            Camera 0 Camera 1 Camera 2 Camera 3 Source
   =============== ======== ======== ======== ======== =========================================
   ``smoke``       +40      −60      +100     −100     case file
   ``full_line``   +100     −100     0        +50      case file
   ``dropped_row`` −100     +30      +100     −30      testbench, because the case file's spread is
                                                       60 ppm
   ``r2_blanking`` −100     −100     −100     −100     case file: every sensor at the slowest clock
   full-length A   −100     −30      +30      +100     case description
   full-length B   +100     +30      −30      −100     case description
   =============== ======== ======== ======== ======== =========================================

Every case except ``r2_blanking`` spans at least 200 ppm, and ``case_plan.py``
refuses a narrower spread unless told otherwise (``--min-spread``).

Configuration and run sequence
------------------------------

The SPI host is a mode 0 master at 5 MHz, per ``doc/interface.rst``. Each frame
holds 16 command bits (read flag and 15-bit address) and 32 data bits, most
significant bit first. MOSI changes on the falling edge, MISO is sampled on the
rising edge, chip select falls 100 ns before the first rising edge and stays high
200 ns between frames. Every register in the design starts at zero, as the
device's flip-flops leave configuration (``--random-init`` gives random values
instead). A run goes through these steps:

1. Hold ``rst_n`` low for 2 µs, wait 30 µs, and read ``ID``.
2. Poll ``STATUS`` until ``LOADER_BUSY`` clears, and check ``PLL_LOCKED``.
3. Write the case's registers in order, then its table entries through each
   camera's ``TABLE_ADDR``, ``TABLE_DATA_HIGH`` and ``TABLE_DATA`` window, then
   ``COMMAND.RESTART_TIMING`` (with ``--restart-timing``), then the camera
   enables, which close the table windows.
4. Read back every written read-write register and check that
   ``IRQ_STATUS.WRITE_REFUSED`` is clear.
5. Poll ``CAM_STATUS`` of every camera continuously until every camera is live.
   The sensors send a frame on every frame-sync pulse from their start, with the
   codes of the case's first frame until the case starts, so each receiver trains
   its DELAYF in the idle gaps between rows. With ``--stream-on trained`` a sensor
   sends only idle until its camera's ``RX_STATE`` reports the lanes trained and
   waiting for a start of row (3), as an MCU could sequence it over I2C.
6. Start the case's frame 0 at the first frame-sync pulse after every camera is
   live, provided the pulse interval equals the case's frame period (so the case
   geometry is applied). At that pulse clear ``IRQ_STATUS`` and read every
   ``DROPPED_ROWS`` to clear it.
7. After the last row of the last frame, read ``IRQ_STATUS``, ``CAM_STATUS`` and
   ``DROPPED_ROWS`` of every camera.

The image comes out of reset with the 1080p30 geometry. Without a restart the
case's geometry takes effect at the next frame boundary, after one full default
frame (33.3 ms). Every case but ``r2_blanking`` runs with ``--restart-timing``, so
the restart brings in the case's geometry as soon as the registers are written,
about 1 ms into the run, and the first frame-sync pulse is the case's. The
sensors of these cases stay in standby until that pulse, with no clock and their
lanes low, and start through the image's clock-present detection. In
``r2_blanking`` the sensors stream from power-on through the default frame.

Output decoding
---------------

Each output deserializer samples its three lanes half a bit after every edge of
the forwarded clock, with the bit period measured from the last two edges. It
finds the start-of-row sync (0xFFFF, 0x0000, 0x0000, 0x8000) on all three lanes
at the same bit, reads each lane word by word until the end-of-row sync, and then
the status and CRC words. Between rows the bits must alternate as in 0xAAAA until
the next sync, which may start at any bit, because the specification does not tie
a row's start to the idle word grid. A row's start time is the clock edge of its
first sync bit.

The output frame that carries a case frame is the first output frame whose
row 0 starts after the sensor began that case frame's row 0.

Checks
------

Every check below counts once in the closing line ``N passed, N failed``, and the
run fails if any one fails. A run that ends without that line also fails.

.. table:: Checks

   ============================== ================================================================
   Check                          Passes when
   ============================== ================================================================
   Row, once per camera and row   every pixel word, the header and status bits 15 to 12 equal the
                                  model's, the CRC equals the model's and the CRC computed here,
                                  and the row has no format error
   Format, per row                header, end of row, status and CRC are the same on all three
                                  lanes, the fixed bits are right, the camera field names the
                                  camera, every Y, Cb and Cr lies in 1 to 254, a gray row holds
                                  only 0x8080
   Sequence, per row              row indices rise by one from a frame-start row 0, the frame
                                  count is constant within a frame and rises by one per frame,
                                  every case frame has ``V_ACTIVE`` rows
   Gray rows, per camera          no gray row where the model has none
   Latency, per camera            every case row starts at most 16 line times after the sensor
                                  started sending it
   Skew                           for every case row the four outputs start within one line time
   Eye, per camera                each data change lies within a quarter bit of a clock edge
   Framing, per camera            no sync on some lanes only, no unexpected word between rows
   Frame sync, per camera         no pulse during a running sensor frame once the case has started
   SPI                            ``ID`` reads 0x50495350, the loader finishes, the PLL is locked,
                                  written registers read back, no write refused, every status
                                  word carries the 0xA5 marker, MISO is stable 15 ns before every
                                  rising edge of ``spi_sclk``
   Closing status                 no ``IRQ_STATUS.LOST``, ``ROW_DROPPED`` set exactly for the cameras
                                  whose sensor leaves a case row out, every camera live and not
                                  lost, ``DROPPED_ROWS`` equal to the number of rows left out
   Statistics, per camera and     entries 1 to 73 equal the model's, entry 0 rises by one per
   frame (``stats`` case only)    frame and is the same before and after the reads
   ``H_ACTIVE``, per camera       ``H_ACTIVE`` at the transmitter's input has not changed for
                                  2,946 ns before each row start and does not change in the
                                  tx SCLK period (6.667 ns) after it
   Table writes, per camera       every table write meets the camera while it is not live, and
                                  no pixel that is not gray enters the transmitter within three
                                  line strobes after the camera's last table write
   ``TX_UNDERRUN`` (with          ``IRQ_STATUS.TX_UNDERRUN`` reads 0 on every camera after the
   ``--underrun-expected``)       timing restart, and at the end of the case it equals the bits
                                  given
   Time limit                     the case ends within 5 ms (40 ms without a restart, for the
                                  default frame), the configuration and the case's frames
                                  plus twelve
   ============================== ================================================================

The frame count in the status word is compared for continuity only. The model
starts it at 0 on the case's first frame, but the image counts every output frame
since its transmitter's reset, including the default frame and the warm-up
frames.

The ``H_ACTIVE`` and table write checks are the simulation checks of two static
crossings in the specification's *Clocks and crossings*. ``tb_top.v`` probes each
camera's ``H_ACTIVE`` input of ``lvds_tx``, its row start, its live flag and its
table writes under ``TB_PROBES``, and ``sim/tb/tb_quasi.cpp`` counts the misses.
Every case of the RTL builds runs them, so each case has eight checks more than
before them (``runs/tb-14.md``). The netlist build and the stand-in image have no
such probes and do not run them. The 2,946 ns window equals the routed bound of
the ``H_ACTIVE`` crossing, and the three line strobes cover the 2.1 lines from the
first table reader to the transmitter. The run log prints the first five misses
of each camera, for example ``tb_top: camera 0 H_ACTIVE read at a row start at
101.629 us, 26.67 ns after it changed``.

The ``TX_UNDERRUN`` check is taken only when the plan asks for it
(``case_plan.py --underrun-expected BITS``, which needs ``--restart-timing``).
The first read is the ``IRQ_STATUS`` read that ends the configuration, before the
harness clears it, so it shows that the restart's pipeline reset, which flushes
the tx FIFO, sets no underrun (the specification's *Output link*). The full-length
targets read the same bit at the end through ``--require-probes``
(*Stream figures*).

Cases
-----

``python3 -m model.vectors --case NAME --out DIR`` writes each case folder, in the
format of the specification's *Model files*. The two full-length cases are
described under *Full-length runs*. ``sim/tb/case_plan.py`` turns it into
the harness's plan, and ``sim/tb/run_case.sh`` runs both and the simulation.

.. table:: Cases

   =============== =================== ====== ===================================================== =========
   Case            Active, frame       Frames What it checks                                        In CI
   =============== =================== ====== ===================================================== =========
   ``smoke``       66 × 8, 14 lines of 3      four scenes and pipeline options, lane skews up to    yes
                   420 cycles                 35 bits, defect list, every pixel word
   ``dropped_row`` 48 × 12, 18 lines   2      a whole row missing on camera 1 and the SPD row on    yes
                   of 400 cycles              camera 2 turn exactly those rows and the two rows on
                                              either side gray, ten in all, and count two dropped
   ``full_line``   1,920 × 6, 12 lines 2      full 1,920-pixel rows at the default line timing      no
                   of 2,960 cycles
   ``stats``       1,920 × 6, 130      3      every statistics entry of every camera and frame,     no
                   lines of 2,960             windows, a gray row, a window change (*Statistics*)
                   cycles
   ``r2_blanking`` 48 × 1,080, 1,125   3      design review R2: full frame height over two frame    no
                   lines                      boundaries, slowest sensor clock, frame-sync latency
                                              1.6 lines, no gray row and no loss event
   =============== =================== ====== ===================================================== =========

How to run
----------

.. list-table:: Make targets
   :header-rows: 1
   :widths: 24 60 16

   * - Target
     - Runs
     - Where
   * - ``tb-selftest``
     - the harness's own checks and the stand-in image, clean and with each planted fault
     - ``tb-ci``
   * - ``tb-cell-check``
     - the netlist cell models against the RTL they were mapped from
     - ``tb-ci``
   * - ``tb-smoke``
     - the ``smoke`` case on the RTL
     - ``tb-ci``
   * - ``tb-dropped``
     - the ``dropped_row`` case on the RTL
     - ``tb-ci``
   * - ``tb-full-line``
     - the ``full_line`` case on the RTL
     - ``make full``
   * - ``tb-r2``
     - the ``r2_blanking`` case on the RTL
     - ``make full``
   * - ``tb-stats``
     - the ``stats`` case on the RTL
     - ``make full``
   * - ``tb-stats-negative``
     - the ``stats`` case with one wrong expected entry, which must fail
     - ``make full``
   * - ``tb-restart-status``
     - the ``smoke`` case with ``--underrun-expected 0``: ``IRQ_STATUS.TX_UNDERRUN`` must be 0 on
       every camera after the timing restart and again at the end of the case (``runs/tb-12.md``)
     - ``tb-ci``
   * - ``tb-restart-status-broken``
     - the same on a copy of ``rtl/`` whose camera 1 transmitter finds the last word of each row
       missing from output frame 6 on (case frame 0 with the committed clocks), a real underrun. The
       restart must still leave the flag at 0, the end must read camera 1's bit alone, and the run
       fails on camera 1's rows
     - ``make full``
   * - ``tb-bit-order``
     - ``smoke`` with both gearbox models reversed and both bit order parameters cleared, which must
       pass (*Gearbox bit order*)
     - ``tb-ci``
   * - ``tb-bit-order-negative``
     - ``smoke`` with each gearbox model reversed alone and the image's defaults, which must fail with
       its own symptom
     - ``make full``
   * - ``tb-hactive-broken``
     - ``smoke`` on a copy that flips bit 0 of ``H_ACTIVE`` in the core cycle before each line strobe,
       which must fail the ``H_ACTIVE`` check of every camera and nothing else (*Static crossings*)
     - ``tb-ci``
   * - ``tb-hactive-broken-hold``
     - the same with the bit flipped from the row start's own tx SCLK edge for the four cycles of the
       start sync
     - ``make full``
   * - ``tb-least-tx-cycle``
     - the bring-up case at the least ``TX_CYCLE`` of 302, whose restart row start must read
       ``H_ACTIVE`` within one tx SCLK period above the window on every camera (*Flush margin and least
       TX_CYCLE*)
     - ``make full``
   * - ``tb-least-tx-cycle-negative``
     - the same case up to 2.6 ms with the window at 2,950 ns, which must fail the ``H_ACTIVE`` check
       of every camera on the restart row start alone
     - ``tb-ci``
   * - ``unit-tx-flush-late``
     - the tx unit test on FIFO copies whose ``read_flush`` lags by 3 and by 4 tx SCLK cycles, the
       first of which must pass and the second fail the flush margin check
     - ``tb-ci``
   * - ``tb-flicker_mixed``, ``tb-flicker_enable``
     - the ``flicker_mixed`` and ``flicker_enable`` cases on the RTL (*LED-flicker cases*)
     - ``make full``
   * - ``tb-flicker_reset``, ``tb-flicker_relock``
     - the ``flicker_reset`` and ``flicker_relock`` cases on the RTL
     - ``tb-ci``
   * - ``tb-flicker-relock-broken``
     - ``flicker_relock`` on a copy without the relock clear, which must fail the status read of
       camera 2's first live frame and no check of another camera
     - ``make full``
   * - ``tb-ci``
     - ``tb-selftest``, ``tb-cell-check``, ``tb-smoke``, ``tb-dropped``, ``tb-restart-status``,
       ``tb-bit-order``, ``tb-hactive-broken``, ``tb-least-tx-cycle-negative``,
       ``unit-tx-flush-late``, the five reset and three first-cycle event cases,
       ``tb-reset-negative``, ``tb-table-broken``, the three short loader cases (*Control-plane
       cases*) and two LED-flicker cases, four jobs at a time unless a job server runs
     - ``make ci``, stage ``tb-ci``
   * - ``tb-coverage``
     - ``smoke``, ``dropped_row``, ``full_line`` and ``flicker_reset`` with line coverage, and the
       summary against 90% of the RTL's lines
     - ``make full``
   * - ``tb-netlist``
     - the ``smoke`` case on the synthesized netlist
     - ``make full``
   * - ``tb-full-length-a``
     - ``full_length_a`` on the profiled simulator (*Full-length runs*)
     - by hand
   * - ``tb-full-length-b``
     - ``full_length_b`` likewise
     - by hand
   * - ``tb-full-length-a-short``, ``tb-full-length-b-short``
     - each full-length description cut to 64 full-width rows in 70 lines, after a timing restart
     - by hand
   * - ``tb-full-length``
     - both full-length cases side by side
     - ``make full``

Each run writes ``build/tb/<case>/run.log``. It starts with the commit and the
simulator's build time, and holds progress lines stamped in simulation time, a
table per camera (rows, matches, gray rows, format and sequence errors, latency
range) and the output skew.

A simulated millisecond takes about 10 s of wall time while the sensors are in
standby and about 65 s while they stream, because every sensor and output edge is
a time slot of the model. With the timing restart a short case takes 0.5 to 2.5
minutes, against 8 to 10 minutes when it waited out the default frame
(``runs/tb-9.md``), ``tb-r2`` about an hour, and ``tb-full-length`` a little over
two hours on the profiled simulator. The netlist build takes about 12 minutes
and its simulation runs about 14 times slower than the RTL. To look at waveforms, build
with ``--trace-fst`` added to ``TB_VERILATE`` and pass ``--trace FILE
--trace-from-ms T`` to the simulator.

Self-test
---------

``tb-selftest`` builds the testbench around a stand-in image in
``sim/tb/stub``. The stand-in receives the sensor links with a simple receiver of
its own, keeps the rows, and sends each row two lines after the master reads it,
with the pixel word {LPD >> 4, SPD >> 4}. ``stub_case.py`` writes a random case
with those outputs, or rewrites a model case's outputs with them
(``--from-case``), so that the model's real inputs also run through the harness.
The self-test must pass the clean stand-in and fail each planted fault with its
own message.

.. table:: Planted faults

   ============ =========================================== ===================================
   Fault        Stand-in change                             Caught by
   ============ =========================================== ===================================
   ``pixel``    one pixel bit of row 3, camera 1            row check
   ``crc``      CRC bit of row 1, camera 2                  row check
   ``late``     rows sent 17 lines later                    latency
   ``skew``     camera 0 two lines later than the others    skew
   ``gray``     row 4 of camera 2 sent gray                 gray rows and closing status
   ``lane``     lane 1 of camera 3 one bit late             framing
   ``fsync``    one frame-sync pulse three lines early      frame sync
   ============ =========================================== ===================================

It also changes one word of an expected file, which must fail the row check, and
removes an input file, which must fail the case load.

Coverage and netlist runs
-------------------------

``tb-coverage`` builds with ``--coverage-line``, merges the four runs with
``verilator_coverage --write-info`` and counts the lines of files under ``rtl/``
only. The target is 90%. ``flicker_reset`` is among them because the other three
run the LED-flicker mode off, which leaves the tile map's walk unexercised. At
commit 62fa27a the four gave 93.0% (2,626 of 2,825 lines), with
``rtl/merge/flicker_tiles.v`` at 114 of 114, ``rtl/rx/lvds_rx.v`` at 45 of 53
and ``rtl/top/link_monitor.v`` at 63 of 81 (``runs/release-3.md``).

``tb-netlist`` converts the synthesis result (``build/top/synth.json``) to Verilog
with ``write_verilog`` and simulates it with the cell models that Yosys installs
under its share folder, read from there. Yosys ships DP16KD and MULT18X18D as
empty black boxes, so ``sim/tb/netlist`` holds behavioural models of both, for the
modes that Yosys maps: RAM widths 9, 18 and 36 without output registers, and
the combinational multiplier. Other modes stop the simulation. ``tb-cell-check``
synthesizes a small design with those RAM shapes, an initialized table and
signed and unsigned products, and compares the netlist with its RTL over 20,000
cycles; a copy of the DP16KD model with the halves of a 36-bit word swapped must
fail it.

Timing restart status
---------------------

A timing restart applies the new settings with a pipeline reset of 16 cycles,
which flushes the tx FIFO. A row that the link was sending then finds no pixel
words, and before the fix each first restart set ``TX_UNDERRUN`` on all four
cameras. The specification's *Output link* now counts a missing word as an
underrun only when the tx FIFO has not been flushed since the row's header was
written. ``tb-restart-status`` runs ``smoke`` with ``--underrun-expected 0`` and
checks the flag after the restart and at the end.

``tb-restart-status-broken`` shows that the check still sees a real underrun
after a restart. Its copy of ``lvds_tx`` never takes the last pixel word of a
row of camera 1 from output frame 6 on, which is case frame 0 with the committed
clocks, and the plan expects 2 (camera 1) at the end. The target passes only if
the run fails and both ``PASS TX_UNDERRUN 0 after the timing restart`` and
``PASS TX_UNDERRUN 2 at the end of the case`` are in its log. ``unit-tx`` checks
that rows cut by a core reset carry no underrun pulse (*Unit testbench checks*),
and the flush margin of the rule is measured on every flush (*Flush margin and
least TX_CYCLE*).

.. table:: Timing restart status runs (``runs/tb-12.md``)

   ===================================== ============================= =================================
   Command                               Before the fix                With the fix
   ===================================== ============================= =================================
   ``smoke`` with                        151 passed, 1 failed          152 passed, 0 failed
   ``--underrun-expected 0``             (``TX_UNDERRUN f after the
                                         timing restart``)
   ``make tb-restart-status-broken``     not given                     passes, the run with 123 passed
                                                                       and 25 failed, all on camera 1's
                                                                       last pixel words
   ===================================== ============================= =================================

Gearbox bit order
-----------------

The order of Q0 to Q3 of IDDRX2F and D0 to D3 of ODDRX2F is not confirmed, so
``rx_phy`` and ``tx_phy`` take it from ``RX_Q0_FIRST`` and ``TX_D0_FIRST``
(``doc/clocks.rst``, *Gearbox ports and bit order*). The primitive models of
``sim/ecp5`` take Q3 and D3 as the earliest bit when built with
``IDDRX2F_Q3_FIRST`` and ``ODDRX2F_D3_FIRST``, and ``tb_top.v`` passes both
parameters cleared under ``TB_GEARBOX_ORDER``. The sensor and output link models
keep their order on the wire, because the reversal lies inside the device.

.. table:: Bit order builds

   ======================== ============================== ========================== ===============
   Build                    Models                         Image                      Must
   ======================== ============================== ========================== ===============
   ``both_flipped``         both reversed                  both parameters cleared    pass ``smoke``
   ``rx_reversed``          IDDRX2F reversed               defaults                   fail
   ``tx_reversed``          ODDRX2F reversed               defaults                   fail
   ======================== ============================== ========================== ===============

``tb-bit-order`` runs ``smoke`` on ``both_flipped``. ``tb-bit-order-negative``
runs ``smoke`` on each of the other two builds up to 1.5 ms, past the time at
which the passing case has every camera live, and requires failed checks and the
symptom of each direction. With the receive order reversed, DELAYF training still
passes, because the idle pattern reads 0101, and the receivers stay in alignment.
``CAM_STATUS`` must then read 0x10a, 0x11a, 0x12a or 0x13a on every camera while
the harness waits for live cameras, and every camera must receive none of its 24
case rows. With the transmit order reversed, every camera is live, every camera
must show output framing errors, and the output link model must report
``camera 0 output: start of row with the bits of every nibble reversed``.

.. table:: Bit order runs (``runs/tb-13.md``, RTL of 66d941e)

   ================================== ========================= ================================
   Target                             Result                    Wall time
   ================================== ========================= ================================
   ``tb-smoke``, defaults             146 passed, 0 failed      22 s run
   ``tb-bit-order``                   146 passed, 0 failed,     78 s with its build
                                      every camera live at
                                      0.476 ms
   ``tb-bit-order-negative``, receive 31 passed, 10 failed      88 s to the 1.5 ms limit
   ``tb-bit-order-negative``,         31 passed, 10 failed      60 s to the 1.5 ms limit
   transmit
   ================================== ========================= ================================

Only ``smoke`` ran with the orders reversed. The gearbox loopback of the I/O check
design, the netlist and every other case ran with the defaults only, and no
simulation shows which order the device has.

Static crossings
----------------

The specification's *Clocks and crossings* lists four crossings whose data is
held static while the other clock reads it, with the check that shows each. The
two top-level checks are in *Checks*. The other two are unit tests (*Unit testbench
checks*). ``make cdc-report`` names each check in its last column and fails on a
crossing whose evidence is open (*Place and route reports*).

.. table:: Checks of the static crossings

   ============================ ================================= ==================================
   Crossing                     Check, where it runs              Shown failing by
   ============================ ================================= ==================================
   ``H_ACTIVE`` to tx *i*       ``H_ACTIVE`` check, every         ``tb-hactive-broken`` (``tb-ci``),
                                top-level case of the RTL         ``tb-hactive-broken-hold``
                                                                  (``make full``)
   control to table RAMs        table write check, every          ``tb-table-broken`` (``tb-ci``)
                                top-level case of the RTL
   core statistics to control   buffer collision check,           ``unit-stats-broken-shown``
                                ``unit-stats``                    (``make test``)
   flash data to control        flash data driven unknown         ``unit-loader-late``
                                outside its valid time,           (``make full``)
                                ``unit-loader``
   ============================ ================================= ==================================

``tb-hactive-broken`` runs ``smoke`` on a copy of ``rtl/`` whose
``camera_channel`` hands the transmitter ``H_ACTIVE`` with bit 0 flipped in the
core cycle before each line strobe. The transmitter reads the right value about
27 ns later, so every row is still correct and only the new check sees the
fault. ``tb-hactive-broken-hold`` flips the bit from the row start's own tx SCLK
edge for the four cycles of the start sync, which only the part of the check
after the read can see. Each target requires exactly four failures, one
``H_ACTIVE`` check per camera, and a log line that places the change on its own
side of the row start. ``tb-table-broken`` runs ``first_cycle_pipeline`` on a copy
whose bank has ``table_guard`` tied low, so that the case's table write reaches
a live camera, and requires the table write check to fail.

.. table:: Static crossing runs (``runs/tb-14.md``)

   ============================== ================================ =================================
   Run                            Result                           Figure
   ============================== ================================ =================================
   ``tb-smoke``                   154 passed, 0 failed             71 row starts per camera,
                                                                   ``H_ACTIVE`` held at least
                                                                   15,605 ns before a read
   ``tb-ctrl-loader_reload``      1,057 passed, 0 failed           1,059 table writes per camera,
                                                                   0 misses
   ``tb-hactive-broken``          150 passed, 4 failed, as it      least time held before a read
                                  must                             26 ns
   ``tb-hactive-broken-hold``     150 passed, 4 failed, as it      changed 0.00 ns after a row
                                  must                             start, 1 min 46 s
   ``tb-table-broken``            253 passed, 2 failed, as it      camera 2 written while live
                                  must
   ============================== ================================ =================================

The other failure of ``tb-table-broken`` is the case's own check that the write
is refused. The record also lists the reset, first-cycle and ``dropped_row``
cases with these checks, all passing. Some of those ran on an earlier form of the
table check that tested the applied ``ENABLE``, which ``loader_reload`` failed,
because a reload writes the tables with ``ENABLE`` set while ``settings_ready``
holds the camera not live. The check now tests the live flag, as the
specification states.

The shortest path of the argument, a row fetched before a timing restart and
sent ``TX_CYCLE`` cycles after it, is exercised by the bring-up cases. At the
least ``TX_CYCLE`` it is the committed case of *Flush margin and least
TX_CYCLE*. The pixel half of the table
check has never failed in a negative run, so only its write half has been seen
failing. Neither check runs on the netlist, whose routing in ``runs/pnr-8.md``
merged the four ``H_ACTIVE`` copies into one.

Flush margin and least TX_CYCLE
-------------------------------

Two figures of the specification were argued from the RTL and are now checked in
simulation: the margin between a tx FIFO flush and the first missing word of a
row that it cuts (*Output link*), and the least static time of ``H_ACTIVE``
before the row start that follows a timing restart (*Clocks and crossings*).

``sim/unit/tx/flush_margin.v`` holds the flush margin check. It watches one
``async_fifo`` of ``lvds_tx``. When a core reset begins while the writer wrote in
the cycle before, it keeps the write pointer just past that last word. On the
read side it notes the tx SCLK edge that reads the word and, at the next rise of
``read_flush``, the number of edges *d* between the two. The word needs four edges
(``fetched``, ``landed``, the buffer and the head flags) before the link can
find the next one missing, so the margin 4 − *d* must not be negative. A flush
that rises before the word is read discards it, and is counted as unread.

The tx unit test and every top-level case of the RTL (``TB_PROBES``) run the
check, one check per camera at the top level. In every top-level case run so
far, each reset that cut the writer came before the link had started the row
being written, so its last word was still in the FIFO for the flush to discard,
and the top-level check has measured no margin. The unit test reads that word
first. Its scenario has 30 rows of 960 pixels whose line strobe comes 30
cycles after the row start, each cut by a core reset at cycle 320 to 349, where
the link reads close behind the writer. The link would overtake the writer at
pixel 326 of such a row.

``unit-tx-flush-late`` runs the unit test on two copies of ``async_fifo`` whose
``read_flush`` lags the flush state. With a lag of 3 tx SCLK cycles the margin
falls to 0 and the test must still pass. With a lag of 4 the check must fail.
The second copy also sends an underrun pulse in a cut row, so the four edges
that the check allows are the true need of ``lvds_tx``.

The ``H_ACTIVE`` check of *Checks* has a committed case at its bound.
``bringup_least_tx_cycle`` is the bring-up case with 18 × 860 active pixels,
``H_TOTAL`` 380 and ``TX_CYCLE`` 302, the least that rule 2 of ``doc/model.rst``
allows. Its statistics windows are scaled to the narrower rows. Its timing
restart finds a row fetched before it, whose start reads ``H_ACTIVE`` 442 tx
SCLK periods (2,946.67 ns) after the settings copy changed it. ``tb_top.v``
prints every row start that reads ``H_ACTIVE`` within one tx SCLK period above
the window, and ``tb-least-tx-cycle`` requires one such line per camera and a
passing case. ``tb-least-tx-cycle-negative`` builds the testbench with the window
at 2,950 ns and runs the case up to 2.6 ms, past the restart row start. Each
camera's ``H_ACTIVE`` check must then fail on one row start held 2,946 ns, and
each miss must be printed at 2,946.x ns. The other failures of that run come from
the time limit and are not judged.

.. table:: Flush margin and least ``TX_CYCLE`` runs (``runs/tb-19.md``)

   ================================ ============================ ==========================================
   Run                              Result                       Figure
   ================================ ============================ ==========================================
   ``unit-tx``                      976 passed, 0 failed         11 of 32 cutting resets measured, *d* of
                                                                 0 or 1, least margin 3
   ``unit-tx-flush-late``, lag 3    976 passed, 0 failed, as     least margin 0
                                    required
   ``unit-tx-flush-late``, lag 4    973 passed, 3 failed, as     least margin −1 on 5 flushes, one
                                    required                     underrun pulse in a cut row
   ``tb-restart-status``            160 passed, 0 failed         one cutting reset per camera, no margin
                                                                 measured
   ``tb-least-tx-cycle``            17,358 passed, 0 failed,     restart row start 2,946.52 ns after the
                                    1,908 s                      change on every camera, 0.52 ns above
                                                                 the window
   ``tb-least-tx-cycle-negative``   101 passed, 30 failed, as    one miss per camera, at 2,946.52 ns
                                    required
   ================================ ============================ ==========================================

The derived time is 0.67 ns above the window. The simulated PLL outputs run
50 ppm fast (``runs/tb-17.md``), which takes 0.15 ns of it, so a case whose PLL
outputs ran more than about 220 ppm fast would miss the window at ``TX_CYCLE``
302.

Event cases
-----------

The event cases disturb one camera while all four stream, and check that the
disturbed camera behaves as the specification's *Cable loss and relock* and
*Resets* say while the other three stay bit-exact. They use the short frames of
``dropped_row`` (48 × 12 active, 18 lines of 400 cycles, 72 µs a frame) with the
four sensor clocks 200 ppm apart.

A case lists its timed events in ``case.json`` under ``events``, next to the
``drop_row`` events. ``case_plan.py --events FILE`` writes them into a file for
the harness, which takes it with ``--events FILE``. ``case_plan.py`` refuses a
case with timed events when no such file is asked for, so that no event is
skipped. Each event is placed at a phase of a sensor line: camera *c*, case frame
*f*, line *r* plus a fraction, counted from that camera's nominal row 0 start and
its own line length. Lines beyond ``V_ACTIVE`` fall in vertical blanking.

.. table:: Timed events

   ============= ================================================================
   Event         Action
   ============= ================================================================
   ``spi_write`` an SPI write of one register, started 48 SPI bits early so that
                 its last bit lands at the given phase (9.6 µs, 2.4 lines at
                 5 MHz)
   ``cable``     the pairs listed as connected (``clock``, ``lane0`` to
                 ``lane2``) follow the sensor, every other pair is held low
   ``retry``     a check that the camera's link monitor went from ``TRAIN`` to
                 ``RESTART`` at least once since the camera's last cable event
   ``spi_read``  an SPI read of one register, started at the given phase, whose
                 masked word must equal the case's value
   ``relock``    a check at the end that the camera's last gray window ended with
                 its first live row at this frame and row
   ============= ================================================================

The sensor model keeps its own timing while a pair is held low, so on contact
the lane resumes in the middle of its word stream, as a real sensor would. The
windows of a register write open when its last bit has been sent.

Gray window
~~~~~~~~~~~

An event that takes a camera out of ``LIVE`` opens a gray window for it: a
``RESET.RX`` write, or a cable event that leaves any pair open. The window closes
when every pair is connected again, or at once for a reset. In the window an
output row of that camera, counted by its start on the output link, may be the
model's row or a gray row. A gray row is expected with 0x8080 in every pixel word,
the model's header, status bit 13 (gray) set, and the CRC of its pixel words. Its
bit 14 (camera valid) is taken as sent, because the rows read just before a loss
are gray with camera valid set (the specification's *Rows next to a gray row*).
A gray row with camera valid set after one with it clear in the same window
fails. Once the camera has sent a model row after its gray rows, a further gray
row fails. Every row that starts later than two frames after
the contact (``V_TOTAL`` lines) must be the model's row, plus a retry's 64 lines
where a pair connects late, because a failed training waits ``RETRY_LINES`` before
it restarts. A retry that expires in the vertical blanking also waits for the next
active row, which the 64 lines do not cover. The cases with a late pair have 6
lines of blanking.

A ``RESET.TX`` write opens a pause window instead, from the write to three
lines later. In it that camera's link may leave rows out and cut the row in
progress (a start of row inside a row ends it), and its row index and frame
count may restart once, up to the next frame start. A row left out after the
window fails. Note that the frame count restarts because it counts frames since
the transmitter's reset.

A reset of the register bank, ``control_reset`` (a ``RESET.CONTROL`` write) or
``device_reset`` (``rst_n`` held low), opens both windows on every camera and
keeps them open while the harness sets the image up again. The bank returns to
its defaults, so until the case's registers are written and the timing is
restarted the outputs follow the 1080p geometry, and a row of another length in
the pause window is left out instead of failing the format check. The harness
then reads ``H_ACTIVE`` in a frame that starts in the first ``clk_ctrl`` cycle
after the control reset ends, placed by a probe of that reset in the RTL builds
(``TB_PROBES``), and expects the reset value with the 0xA5 marker. After
``rst_n`` it first sends a write of ``IRQ_ENABLE`` while the pin is low, which
must come back with status word 0x0000 and read back as the reset value. It
then waits for the loader, writes the registers and the tables, restarts the
timing and writes the enables, as at the start. The windows close when that
configuration ends, and every row that starts two frames later must be the
model's. Instead of a gray row in each window, these resets need a gray or
left-out row on every camera. A gray row that a window allows is left out of the
latency, because it carries no sensor row.

The gray window adds these checks to those of every case:

.. table:: Event checks

   ================= ===========================================================
   Check             Passes when
   ================= ===========================================================
   Event done        every event took place within the time limit
   Contact           every window closed
   Effect            each window holds at least one gray row
   Relock            the camera sent a row that is not gray after each window,
                     and no gray row after it
   Loss              ``IRQ_STATUS.LOST`` is set exactly for the cameras whose
                     clock pair was open or whose receiver was reset
   Order             no gray row with camera valid set follows one with it clear
                     in the same window
   Retry             at each ``retry`` event, a ``TRAIN`` to ``RESTART`` change
                     of that camera since its last cable event
   Other cameras     every camera without a gray window keeps its link monitor
                     in ``LIVE`` from the time all four were live to the end
   ================= ===========================================================

The event build (``flow/tbevents.mk``) defines ``TB_LINK_STATE``, which gives
``tb_top`` a probe of each camera's link monitor state. The harness prints every
change with its time, camera, old and new state, for example
``[   34.152881 ms] link monitor camera 3: TRAIN -> RESTART``. The *Retry* and
*Other cameras* checks need the probe, and the *Retry* check fails in a build
without it. ``make tb-selftest`` plants a gray row with camera valid set after one
with it clear, and a retry check with no restart before it, and requires both
checks to fail, and a retry check after a planted restart to pass.

``ROW_DROPPED`` and ``DROPPED_ROWS`` of a camera with a gray window are printed
and not compared. The specification counts every active row missing at its read
point, live or not, but how many rows are missing depends on where the loss falls
in the ring's read schedule, which the case does not model. They are compared for
the other three, against the rows their sensors leave out.

.. table:: Event cases

   ======================== ====== ============================================================
   Case                     Frames Events
   ======================== ====== ============================================================
   ``reset_rx``             5      ``RESET.RX`` of camera 1 in frame 1, line 4.1 (in the row)
   ``single_drop``          3      camera 2's sensor leaves out row 6 of frame 1. No timed
                                   event, so no window: rows 4 to 8 must be gray with camera
                                   valid set, ``DROPPED_ROWS`` 1, and every camera stays
                                   ``LIVE``
   ``reset_pipeline``       3      ``RESET.PIPELINE`` of camera 2 in frame 1, line 5.1. The
                                   reset is taken at the next apply point, so every row of
                                   every camera must match the model.
   ``reset_tx``             3      ``RESET.TX`` of camera 0 in frame 1, line 8.46, the middle
                                   of output row 4
   ``cable_drop``           8      camera 2 loses every pair in frame 1 line 4.1 and regains
                                   them in frame 2 line 6.1, then loses them in frame 4 line
                                   2.1 and regains them in line 14.5 (vertical blanking)
   ``staggered_reconnect``  18     camera 3 loses every pair in frame 1 line 3.1, regains the
                                   clock pair and lanes 0 and 1 in frame 2 line 5.1 and lane 2
                                   two lines (8 µs) later, then loses them again in frame 5
                                   line 3.1 and regains lane 2 80 lines (320 µs) after the
                                   others, longer than one 64-line retry. A ``retry`` check
                                   just before lane 2's contact requires that retry
   ``reset_control``        8      ``RESET.CONTROL`` in frame 1, line 4.1, then the first-cycle
                                   read, the configuration again and the restart
   ``reset_device``         8      ``rst_n`` low for 20 µs from frame 1, line 4.1, with a write
                                   during it, then as ``reset_control``
   ``first_cycle_rx``       5      ``RESET.RX`` of camera 3 in frame 3, placed so that a sensor
                                   row starts in the first rx SCLK cycle after the release
   ``first_cycle_pipeline`` 4      ``RESET.PIPELINE`` of camera 2, then a ``TABLE_DATA`` write
                                   taken in the first ``clk_ctrl`` cycle after the reset ends
   ``first_cycle_tx``       3      ``RESET.TX`` of camera 0, placed so that a line strobe meets
                                   the first tx SCLK cycle after the reset
   ``frame_grow``           4      ``FSYNC_LINE`` 21 in frame 1, line 3.1, and ``V_TOTAL`` 24
                                   in line 7.1, so the apply at the end of that frame takes
                                   a frame of 24 lines in place of 18
   ``relock_long_frame``    4      6 active rows in 2,047 lines: camera 2 loses every pair in
                                   frame 0 line 2.1 and regains them in line 1,019.1, 1,028
                                   lines before the next row 0
   ======================== ====== ============================================================

In ``frame_grow`` the harness also keeps the leading edge of every frame-sync
pulse and the start of every output row from the case start. Every pulse interval
must be the old frame (18 lines), the new one (24) or the old frame's tail after
its pulse plus the new frame's head (also 24), at least one of them new. Every
output row must start one line after the row before it, each within 20 ns. Row 0
of case frames 1 and 2 must follow the old blanking (7 lines), because the writes
land in case frame 1 and its frame keeps the old length, and row 0 of case frame 3
the new blanking (13 lines). Every row must also match the model, which shows that
no sensor row missed its read point across the change.

``reset_pipeline`` cannot tell a reset that was taken from one that was ignored,
since both give model rows. It shows that the reset does not disturb the output.

``relock_long_frame`` has the largest blanking that the registers allow (2,041
lines) with the 48-pixel rows of the other cases, and 6 active rows, which keep
the model and the frames short. Camera 2's training after the contact ends more
than 1,000 lines before the next row, so it must wait through 16 retry periods for
row 0 without a restart. ``make tb-relock-long-frame`` runs it on the event
testbench and requires, beyond the case's checks, one ``TRAIN`` to ``WAIT`` and no
``TRAIN`` to ``RESTART`` of camera 2 in the state log after the contact. The
contact line also sets where a retry every 64 lines from it would fall. With a
frame of 2,047 lines (32 retries less one line), such retries start 3.3, 2.3 and
1.3 lines before row 0 in the three frames after the contact, so a training
restarted there, which takes 11.4 lines with these rows, cannot end before the
last of the 6 rows has started. ``make tb-relock-long-frame-broken`` runs the case on a copy of
the RTL that takes the retry in the blanking too, as before, and must fail on gray
rows of camera 2 in case frame 3, after its deadline. Each run takes about an hour
on a loaded machine, so both are stages of ``make full``.

Run a case with ``make tb-<case>``, all of them side by side with ``make tb-events``
(``TBE_JOBS`` at a time, 5 unless you set it). Each writes
``build/tbevents/<case>/run.log`` and takes 1 to 2.5 minutes. ``make full`` runs
``tb-events`` and ``tb-events-negative``. ``make tb-events-negative`` runs
``reset_rx`` with its gray window taken away and must fail on the gray rows of
camera 1. It shows that the window is what lets those rows pass.

``RESET.CONTROL`` with a calibration image in the flash, which brings back the
case geometry, is run by ``r10_control_reset``, and with a corrupt image, which
leaves the reset geometry, by ``r10_corrupt`` (*Control-plane cases*).

The ``first_cycle_*`` cases place an access in the first cycle after one
camera's reset, and the harness measures where it fell with the probes of
``TB_PROBES``: each camera's rx, pipeline and tx resets, the bank's SPI write
pulse and the transmitter's synchronized line strobe. A ``first_cycle`` event
names the camera and the reset to watch, and the next end of that reset is
judged as follows.

.. table:: First-cycle checks

   ============ ===================================================== ==========================================
   Reset        Placement, which must hold                            Outcome
   ============ ===================================================== ==========================================
   rx           a sensor row starts 0 to 6.67 ns (one rx SCLK) after  the link monitor is still in ``TRAIN``
                the receiver's reset ends                             3 µs later, so the row was not taken
   pipeline     the bank takes a ``TABLE_DATA`` write 0 to 20 ns (one the write is refused, since the camera is
                ``clk_ctrl`` cycle) after the pipeline reset ends     live, and ``INDEX`` keeps its value
   tx           a line strobe reaches the transmitter less than one   no row starts on that strobe, and the next
                tx SCLK after its reset ends                          row starts at a later strobe
   ============ ===================================================== ==========================================

Each write that makes the access is placed by its phase in ``model/vectors.py``,
found by running the case, reading the offset that the harness prints, and
moving the write. The offsets are fixed for the committed clocks and seed. A
change of the sensor clocks, the seed or the reset sequences moves them, and the
placement check then fails until the phase is found again. The first runs, with
the writes out of place, failed the placement checks (``runs/tb-9.md``).

``tb-ci`` runs the five reset cases, the three first-cycle cases,
``tb-reset-negative``, which sends the control reset of ``reset_control`` as a
plain write with no windows and no configuration after it, and must fail, and
``tb-table-broken`` (*Static crossings*). ``cable_drop``,
``staggered_reconnect``, ``single_drop`` and ``frame_grow`` run in ``make full``
through ``make tb-events``, and ``tb-events-negative`` as a stage of its own.

Results
~~~~~~~

The runs are in ``runs/tb-8.md``, and those of the reset and first-cycle
cases in ``runs/tb-9.md``. Every case passes, with every row of every camera
equal to the model or, inside a window, to an allowed gray row:

.. table:: Event case results

   ======================= ======== ===========================================================
   Case                    Result   Disturbed camera
   ======================= ======== ===========================================================
   ``reset_rx``            passes   11 gray rows, two of them with camera valid set, live
                                    again 62 µs after the reset
   ``reset_pipeline``      passes   no gray row
   ``reset_tx``            passes   one row cut and left out, the next row sent
   ``single_drop``         passes   rows 4 to 8 gray with camera valid set, ``DROPPED_ROWS`` 1,
                                    no ``LOST``
   ``cable_drop``          passes   46 gray rows, live again 54 and 92 µs after the contacts
   ``staggered_reconnect`` passes   107 gray rows, one retry while lane 2 was open, live again
                                    50 and 98 µs after lane 2's contacts
   ``relock_long_frame``   passes   6 gray rows, one training of 1,027.5 lines without a
                                    restart, live again 4.12 ms (0.50 frame) after the
                                    contact (``runs/tb-18.md``). The copy with the old rule
                                    restarts 80 times and fails 10 checks
   ======================= ======== ===========================================================

``reset_control``, ``reset_device`` and the three first-cycle cases passed in the
same runs, and their figures are not repeated here.

``frame_grow`` is in ``runs/tb-12.md``. It passes with 256 checks: every camera
sees pulse intervals of 18, 18 and 24 lines and a widest row gap of 13 lines
(52.0 µs), after the old blanking of 7 lines before case frames 1 and 2. The
earlier RTL, which ran the frame of the apply on to the larger ``V_TOTAL``, fails
it with 77 checks: a pulse 6 lines after the previous one, which the sensors
ignore, and 12 gray rows per camera.

The earlier failures (``runs/tb-5.md``) were the last rows read before each loss.
Their reconstruction window read the zeros of the rows after the loss, and they
went out with camera valid set. They are now gray, as the specification's *Rows
next to a gray row* requires.

LED-flicker cases
-----------------

The LED-flicker cases run the mode of the specification's *LED-flicker mode* at
the top level, over enough frames for a tile to become active, with every output
word and every camera's ``FLICKER_STATUS.ACTIVE_TILES`` compared with the model.
The case writer keeps one tile map per camera across the frames of a case
(``FlickerDetector`` of ``model/pipeline.py``) and gives each frame the
``ENABLE`` that the apply point before it takes, together with the clears that
the case's events cause.

Each camera crops a flicker scene (``model/flicker_scenes.py``, 20 ms SPD) to
126 × 64 sites from scene row 64 and column 64. The crop starts on a tile corner,
so its two tiles are the scene's tiles (1, 1) and (2, 1), and every scene places
an LED in tile (1, 1). The renderer times each row by its scene row, so the
cropped rows keep their place on the rolling shutter and each LED beats against
the frame as in the whole scene. The LEDs of tile (1, 1) are 4 × 4 to 16 × 16
sites and lie wholly inside the crop, so each tile's dark count and frame bits
are those of the whole scene, apart from the noise, which the renderer draws
afresh for the frame size. The frame is 70 lines of 480 cycles (0.336 ms), so
``H_TOTAL`` is below 900 and the frame after a clear at the apply point adds
nothing to the tiles.

The mode's register accesses are timed events (*Event cases*):

.. table:: Events of the LED-flicker cases

   ========================== ====================================================================
   Event                      Timing and model
   ========================== ====================================================================
   ``FLICKER_CTRL`` write     row 20 of the frame before the one that applies it, so that the
                              apply point at the end of that frame takes it. A rising ``ENABLE``
                              clears the map, and that frame adds nothing.
   ``RESET.PIPELINE``         row 44 of frame *f*. The reset is taken at the apply point that
                              ends frame *f*, and frame *f* + 1 adds nothing.
   Cable drop and reconnect   line ``V_ACTIVE`` + 3.5 of their frames, in the vertical blanking
                              after the last row read, so the frame before the drop counts whole
                              and every frame up to the relock is gray. The relock frame adds
                              nothing. A ``relock`` event names the first live frame.
   ``FLICKER_STATUS`` read    row 40 of every frame *f* of every camera
   ========================== ====================================================================

The status read in frame *f* follows the first site of frame *f*, so it returns
the active tiles after the walks of frame *f* − 1. It must read 0 when ``ENABLE``
is clear in frame *f* or a clear comes before frame *f*, and otherwise the
model's count after frame *f* − 1. The first live frame of a relock is fixed in
the case, because the model cannot time the link. The case writer prints, per
camera and frame, the mode, the active tiles after the frame and the sites that
select *PS* alone.

.. table:: LED-flicker cases (``model/vectors.py``)

   ==================== ====== =================================================================
   Case                 Frames What it checks
   ==================== ====== =================================================================
   ``flicker_mixed``    30     the mode on in cameras 0 (``led_100``) and 1 (``led_400``) from
                                frame 1 and off in cameras 2 (``led_2000``) and 3
                                (``led_moving``). The LED tiles of cameras 0 and 1 become active
                                with the walks of frames 5 and 4, and the cameras with the mode
                                off equal release 1.0.
   ``flicker_enable``   16     the mode set in mid-stream on cameras 1 (from frame 7) and 3 (from
                                frame 8), whose LEDs flicker from frame 0, and on camera 0 cleared
                                for frame 8 and set again from frame 9. The tiles of cameras 1, 3
                                and 0 become active with the walks of frames 11, 11 and 14, each
                                at least three frames after its clear.
   ``flicker_reset``    15     ``RESET.PIPELINE`` of camera 1 in frame 7 with its tile active. The
                                tile is inactive from frame 8 and active again after frame 11,
                                while cameras 0 and 3 keep their active tiles.
   ``flicker_relock``   18     camera 2 (``led_100``) drops its cable after frame 6 with its tile
                                active and reconnects after frame 7. Frames 7 and 8 are gray, the
                                camera is live again at frame 9 with its map cleared, and the tile
                                is active again after frame 14.
   ==================== ====== =================================================================

Every case has frames in which the active tiles select *PS* alone (up to 320
sites a frame) after each activation, so the words check the selection as well as
the status reads check the detector.

Results
~~~~~~~

``runs/tb-22.md`` holds the runs of these cases on 266e460, on a machine with a
load of about 23. Every output word, every ``ACTIVE_TILES`` read and the relock
frame matched the model, so no case found the RTL or the model away from the
specification.

.. table:: LED-flicker runs on 266e460

   ================================ ================================== ============
   Target                           Result                             Wall time
   ================================ ================================== ============
   ``tb-flicker_mixed``             7,985 passed, 0 failed             16.5 minutes
   ``tb-flicker_enable``            4,292 passed, 0 failed             6.7 minutes
   ``tb-flicker_reset``             4,027 passed, 0 failed             7.9 minutes
   ``tb-flicker_relock``            4,823 passed, 0 failed             7.3 minutes
   ``tb-flicker-relock-broken``     fails as it must, 4,776 passed,    6.1 minutes
                                    47 failed
   ``tb-full-length-a-short``       857 passed, 0 failed               5.1 minutes
   ``tb-full-length-b-short``       857 passed, 0 failed               8.8 minutes
   ================================ ================================== ============

The wall times are the simulator's own, taken side by side with other runs, so
they vary by a factor of about 1.5 with the load. ``tb-ci`` with
``tb-flicker_reset`` and ``tb-flicker_relock`` took 915 s at four jobs, within
the 20-minute aim. ``flicker_mixed`` alone takes longer than the rest of
``tb-ci``, so it runs in ``make full`` with ``flicker_enable``.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``tb-flicker-relock-broken`` runs ``flicker_relock`` on a copy of
``rtl/top/camera_channel.v`` whose ``flicker_clear`` follows the timing restart
alone. Camera 2 then keeps its active tile through the gray frames, and the
target passes only if the status read of frame 9 fails on camera 2 and no check
of another camera fails.

Fault cases of release 2.0
--------------------------

Release 2.0 (RTL of 9a4d8e1) had four faults that no case caught: a ``WATCHDOG``
of 2 or more never declared a row loss, one bad row on one lane took a camera out
of ``LIVE``, ``FLICKER_CTRL.COUNT`` 1 latched the LED-flicker tiles, and a
transmitter reset set ``TX_UNDERRUN`` after an odd number of underrun rows. Each
case below is written from the specification and the interface guide, fails on
the RTL of 9a4d8e1 and passes on the mended RTL. Each ``-broken`` target plants a
fault back into a copy of the current RTL (each ``sed`` checked with ``! cmp``)
and must fail with that fault's own message.

.. list-table:: Fault cases
   :header-rows: 1
   :widths: 28 58 14

   * - Target
     - What it checks
     - Runs in
   * - ``tb-row_loss``
     - camera 2 omits rows 4 and 5 with ``WATCHDOG`` 2: live after row 4, lost after row 5 (``CAM_STATUS``, ``IRQ_STATUS.LOST``), later rows gray with camera valid clear, live again at row 0 of the next frame
     - ``tb-ci``
   * - ``tb-row_loss_single``
     - the same with ``WATCHDOG`` 1 and one omitted row
     - ``tb-ci``
   * - ``tb-data_drop``
     - camera 3's data pairs open with the clock pair kept: lost after ``WATCHDOG`` rows, relock when they return
     - ``tb-ci``
   * - ``tb-bad_sor``, ``tb-bad_sor-flipped``
     - one row with start code 0x801 on lane 1, in both gearbox orders: that row dropped alone, ``DROPPED_ROWS`` + 1, no ``LOST`` or ``RELOCKED``, no link state change
     - ``tb-ci``
   * - ``tb-bad_rows``
     - six kinds of broken row two frames apart (start code, sync, header, end code, one word short, one long), each judged as in ``tb-bad_sor``
     - ``make full``
   * - ``tb-link-broken``
     - the watchdog copy fails ``row_loss`` and ``data_drop``, and the copy with the old receiver count and ``LIVE`` exit fails ``bad_rows``
     - ``make full``
   * - ``unit-rx`` (``bad_rows``)
     - the receiver stays ``LOCKED`` through nine single bad rows and realigns after a bad pair
     - ``make test``
   * - ``unit-rx-count-broken``
     - the receiver copy that counts error events leaves ``LOCKED`` at the first single row
     - ``make test``
   * - ``unit-flicker`` (``COUNT`` 1 phase)
     - the tile map against its reference walk with ``COUNT`` 1 written while tiles are active and while none are
     - ``make test``
   * - ``unit-flicker-count-one-broken``
     - the same with the dead band's count at ``COUNT`` / 2 alone
     - ``make test``
   * - ``tb-flicker_count_one``
     - camera 0's tile clears eight walks after its last dark frame with ``COUNT`` 1, camera 1's becomes active with ``COUNT`` 1 written before, every read and word against the model
     - ``make full``
   * - ``tb-tx-underrun-reset``
     - four rounds of underruns at ``TX_CYCLE`` 320, a restart to 514 and ``RESET.TX``: ``TX_UNDERRUN`` 0 after each, one round with an odd number of underrun rows
     - ``make full``
   * - ``tb-mode-broken``
     - the copies with the dead band's count at ``COUNT`` / 2 and with the underrun toggle reset by the transmitter fail their cases
     - ``make full``

.. table:: Results, release 2.0 RTL against the mended RTL

   ============================ ============================= ========================= =====================
   Target                       9a4d8e1                       Mended                    Record
   ============================ ============================= ========================= =====================
   ``tb-row_loss``              270 passed, 8 failed          276 passed, 0 failed      ``runs/tb-23.md``
   ``tb-row_loss_single``       276 passed, 0 failed          276 passed, 0 failed      ``runs/tb-23.md``
   ``tb-data_drop``             273 passed, 11 failed         278 passed, 0 failed      ``runs/tb-23.md``
   ``tb-bad_sor``               201 passed, 16 failed         217 passed, 0 failed      ``runs/tb-23.md``
   ``tb-bad_sor-flipped``       198 passed, 15 failed         213 passed, 0 failed      ``runs/tb-23.md``
   ``tb-bad_rows``              717 passed, 15 failed         732 passed, 0 failed      ``runs/tb-23.md``
   ``unit-rx`` ``bad_rows``     62 passed, 6 failed           68 passed, 0 failed       ``runs/tb-25.md``
   ``unit-flicker``, 132 wide   69,087 passed, 51,679 failed  102,814 passed, 0 failed  ``runs/tb-24.md``
   ``tb-flicker_count_one``     4,176 passed, 115 failed      4,291 passed, 0 failed    ``runs/tb-24.md``
   ``tb-tx-underrun-reset``     50 passed, 1 failed           51 passed, 0 failed       ``runs/tb-24.md``
   ============================ ============================= ========================= =====================

``row_loss_single`` passes on both, because ``WATCHDOG`` 1 worked in release 2.0,
and of the six broken rows of ``bad_rows`` only the changed start code took the
camera out of ``LIVE`` there. Either half of the second mend alone (the receiver's
row count or the monitor staying in ``LIVE``) makes ``bad_rows`` pass at the top
level, so the receiver's count is shown by ``unit-rx`` and
``unit-rx-count-broken``. ``unit-rx-length`` runs a pair of rows that end as rows
of 1,919 and 1,921 pixels and expects a realignment, which the specification's
*Sensor link* does not ask for. It fails (62 passed, 2 failed) and stays out of
``make test`` as a listed miss.

Full-length runs
----------------

The full-length cases show the image sustaining four 1080p30 streams. Every
camera runs 1,920 × 1,080 active pixels in the 1,125-line frame of 2,960 cycles,
which are the register defaults, so the case geometry is in force from the reset
on. The links run at bit level at 600 Mb/s, each camera has its own rendered
scene, and every output row of the three case frames is compared with the model.
The receivers train on the idle lanes in the default frame and lock on the first
sensor rows, which follow the frame-sync pulse at its end. Every camera is live
from the next master frame, and the case starts at the frame-sync pulse after
that. Each run therefore simulates about 165 ms:
the default frame, one live frame and the three case frames.

Each case is described in ``tests/cases/full_length_a.json`` or
``full_length_b.json``. ``python3 -m model.fullrun DESCRIPTION --out DIR`` checks
that the description keeps the default geometry and four different scenes, and
writes the case folder through ``model.vectors`` (309 MB, 3.5 minutes with three
cameras written side by side on idle cores, 8 to 10 minutes on a loaded machine). ``run_case.sh`` does this into
``build/tb/full_length_a/case`` at every run.

.. table:: Full-length cases

   ====================== ============================== ==============================
   Setting                ``full_length_a``              ``full_length_b``
   ====================== ============================== ==============================
   Scenes, cameras 0 to 3 edge, ``led_400``,             sky, ``led_2000``, knee256,
                          headlights, ``led_100``        ``led_moving``
   LED-flicker mode       on in cameras 1 and 3 from     on in cameras 1 and 3 from
                          frame 1                        frame 1
   Sensor clocks          −100, −30, +30, +100 ppm       +100, +30, −30, −100 ppm
   Oscillator             +30 ppm                        −30 ppm
   Row 0 after the pulse  1.55 lines and 8 cycles        0.42 lines and 2 cycles
   Side of the ring       late                           early
   window
   ====================== ============================== ==============================

The scenes include moving edges (``edge``), whose position changes from frame
to frame, and saturated regions (the lamps of ``headlights``, the bright side of
``edge``, the sky of ``sky``), and every frame has its own noise. Cameras 1 and 3
show flicker scenes (20 ms SPD) rendered at 1,920 × 1,080, whose PWM LEDs lie in
the first 640 × 384 sites. Their ``FLICKER_CTRL.ENABLE`` is
written in row 20 of case frame 0, as in the LED-flicker cases, and every
camera's ``FLICKER_STATUS`` is read in row 40 of every frame, so the targets pass
``--events`` to the plan and the harness. At 2,960 cycles a line the clear of the
rising ``ENABLE`` ends before frame 1, which counts. Frames 1 and 2 then walk
every tile at full width, but three case frames leave no room for a recurrence,
so no tile becomes active and no site selects *PS* alone in these runs. The
selection is checked by the LED-flicker cases.

``tb-full-length-a-short`` and ``tb-full-length-b-short`` write each description
through ``model.fullrun --rows 64 --origin 64``, which keeps 64 full-width rows
from scene row 64, the tile row of the LEDs, in a frame of 70 lines of 2,960
cycles, and run it with the timing restart. They show in minutes that the model,
the events and the status reads of the full-length descriptions start and match.

Frame-sync latency range
~~~~~~~~~~~~~~~~~~~~~~~~

The specification's *Frame synchronization, ring and latency* gives the window
in which the master may read a row: both of its rows are complete 25.96 µs
(0.877 line) after its line starts, and row *r* + 3 starts three lines later, so
the 19.2 µs (0.649 line) read must start between 0.877 and 2.351 lines after
the row's line start. The frame-sync edge (line 1,122, cycle 1,184) lies 2.6
lines before the master frame, and the master reads row *r* at the start of its
line *r*. With row 0 *L* lines after the edge, the read of row *r* therefore
comes 2.6 − *L* lines after the row starts, shifted by the sensor's drift over
*r* lines. A sensor 130 ppm slower than the core (−100 ppm against a +30 ppm
oscillator) is 0.140 line late at row 1,079, and one 130 ppm faster is 0.140
line early, so every row stays in the window for

   0.249 + 0.140 = 0.389 ≤ *L* ≤ 1.723 − 0.140 = 1.583 lines.

Case A takes 1.55 lines, which leaves camera 0 a late margin of 96 core cycles at
row 1,079, and case B 0.42 lines, which leaves camera 0 an early margin of 91
cycles. ``case.json`` lists the margin of every camera, computed with each
camera's clock and the oscillator's, and the case writer refuses a case that
misses the window. R2's latency of 1.6 lines is outside this range at 1,920
pixels: the −100 ppm sensor's last rows would complete 52 cycles after their
read. R2 passes with it because its 48-pixel rows are complete 0.25 line after
their start.

Stream figures
~~~~~~~~~~~~~~

After the camera table, every run prints a second table per camera: rows
matched, ``DROPPED_ROWS`` as read at the end, case rows not sent, gray rows,
rows sent twice, rows later than 16 lines, the peak occupancy of the rx FIFO and
the lowest level of the tx FIFO. The FIFO levels come from taps on both binary
pointers of each FIFO in ``tb_top.v`` (built with ``TB_PROBES``, which the RTL
builds define and the netlist build cannot). They are sampled after every
evaluation from the start of the case to its last row. The tx level is taken
only while the core writes a row and the link sends that row, because between
rows the FIFO is empty by design. It counts FIFO entries and leaves out the
four-entry show-ahead buffer of ``lvds_tx``.

In the full-length targets the harness takes ``--require-probes``, which adds
these checks:

.. table:: Checks of the full-length targets

   ============================== ================================================================
   Check                          Passes when
   ============================== ================================================================
   FIFO samples                   the levels were sampled at least once in the case
   rx FIFO, per camera            the occupancy stays below the 512 entries of the FIFO
   tx FIFO, per camera            the level stays above 3 entries while a row is written and sent
   tx underrun                    ``IRQ_STATUS.TX_UNDERRUN`` is clear at the end of the case
   ============================== ================================================================

A write reaches the tx FIFO's reader through the Gray pointer synchronizer up to
three core cycles later, so a reader that has run dry still shows up to three
entries in the probe. That is why the tx level must stay above 3.

The checks were seen to fail on bad inputs. A run of 0.06 ms, which ends before
any case frame, fails the samples check and every tx check. A copy of
``tb_top.v`` with the rx read pointer taps tied to zero fails every rx check on
``full_line`` (peak 1,023 of 512). ``full_line`` with ``TX_CYCLE`` at 300 instead
of 1,024 underruns from pixel 1,673 of every row, and every row differs from the
model, while the probe's lowest tx level is 2. The first form of the tx check
(above zero) passed that run, so it was raised to above 3, and the
``TX_UNDERRUN`` check was added. The same run then failed both (``TX_UNDERRUN``
0xf, level 2 on every camera). At ``TX_CYCLE`` 330, still below the lower limit
of 514 that ``doc/model.rst`` derives, every row matched with the tx level down
to 5 entries.

In ``smoke`` and ``dropped_row`` the tx level has no sample, because the core has
written its short rows before the transmit strobe, and the rx FIFO peaks at 3 or
4 entries.

Run time
~~~~~~~~

A profile (``perf record``) of the CI simulator on ``full_line`` put the harness's
own code at about 4% of the run time. The rest is the Verilator model, mostly
its trigger evaluation and timing scheduler, because every sensor, lane, DELAYF
and clock edge is its own time slot (about 18 slots per simulated nanosecond).
Removing work from the harness's step therefore gains little. The full-length
targets use a simulator built with a GCC profile and link-time optimization
instead (``build/tb/full/tb_sim``). The profile comes from 1.2 ms of
``full_line``, which ends inside the default frame, so the data path is compiled
as without a profile.

.. table:: Simulator builds on 1.5 ms of ``full_line``

   ================================= ============== ================================
   Build                             CPU time       Wall time to 1 ms
   ================================= ============== ================================
   CI build (``-O2``)                112 s          81 s
   ``-O3``                           113 s          80 s
   profile                           92 s           66 s
   profile and link-time             85 s           not taken
   optimization
   ``--threads 2``                   not taken      242 s
   ``--threads 4``                   not taken      configuration (0.37 ms) not
                                                    reached in 334 s
   ================================= ============== ================================

These were taken side by side on a shared machine with a load of 15 to 20, so
the wall times vary by about 10%. Threads lose because each time slot evaluates
only a few processes, which the threads must then synchronize.

The CI build with the probes and the profiled build were run on ``smoke`` and
``dropped_row`` against the simulator of the harness before these changes (commit
578ef48). All three printed the same lines, to the picosecond stamps, the
latencies and the closing ``146 passed, 0 failed``, except the new table. Side by side
at low priority on the loaded machine, the profiled build took about 1,150 s
for each of these runs and the CI build about 1,340 s.

Results
~~~~~~~

Both cases ran side by side at commit b699ccd, on the RTL of 578ef48, and both
passed with 13,019 checks and no failure. They are recorded in
``runs/tb-full-1.md`` and ``runs/tb-full-2.md``.

.. table:: Full-length results, every camera

   ======================================= ==================== ====================
   Figure                                  ``full_length_a``    ``full_length_b``
   ======================================= ==================== ====================
   Rows matched per camera                 3,240 of 3,240       3,240 of 3,240
   Dropped, gray, repeated and late rows   0                    0
   rx FIFO peak (of 512 entries)           4                    4
   tx FIFO lowest level (of 1,024)         786                  786
   Latency (lines, limit 16)               3.234 to 3.450       4.473 to 4.689
   Output skew                             0 ns                 0 ns
   Simulation wall time                    7,435 s              7,533 s
   ======================================= ==================== ====================

Every camera was live at the first master frame start after the first sensor
rows (33.4 ms), so each case started at the second frame-sync pulse and
simulated 165.3 ms. The runs took 2 hours 13 minutes and 2 hours 16 minutes
from ``make``, including the case writer, while the machine ran other jobs at a
load of 14 to 38 on 15 cores.

The latency spreads show that the core ran about 20 ppm off the oscillator's
offset in both runs (+50 ppm for +30, −50 ppm for −30), because the PLL model
measures one period of its reference and the harness places the reference
edges on whole picoseconds. The ring margins in ``case.json`` assume the
nominal offset. Camera 0 therefore drifted 150 ppm against the core instead of
130, and the margins left at the end of each frame were about 32 cycles (case
A, late) and 27 cycles (case B, early) instead of 96 and 91.

These runs used the first form of the tx FIFO check (above zero) and did not
read ``TX_UNDERRUN``. Both cases were run again with ``make tb-full-length`` on
the RTL of 1d6d68c, which adds the control plane, the statistics, the timing
restart and the gray reach of the reconstruction, and with the checks above
(``runs/tb-full-3.md``). Both passed with 13,020 checks, ``TX_UNDERRUN`` 0 and the
figures of the table above, in 7,132 s and 7,344 s. The release run ran both
again on the RTL of dae29a3, which adds the aligner change, the underrun rule, the
apply line and the receiver registers: 13,028 checks passed in each, with the same
rows, latencies, skew and FIFO levels (``runs/release-1.md``).

Statistics
----------

The ``stats`` case reads the statistics window of every camera after every case
frame and compares it with ``model/stats.py``, which computes the entries of
``doc/interface.rst`` from the model's output Y, merged plane and merge
selections of the same frame. ``model.vectors`` writes the expected entries 0 to
73 of camera *i*, frame *n* into ``cam<i>_f<n>_stats.hex``, one hexadecimal word
per entry, and lists the window writes made between frames under
``stats_writes`` in ``case.json``. Cases without these files run as before.

At the start of the case the harness enables the four ``STATS_DONE`` interrupts.
Whenever ``irq_n`` is low and no read is running, it reads ``IRQ_STATUS``,
clears the ``STATS_DONE`` bits it found, and for each camera that swapped it
writes ``STATS_INDEX`` to 0, reads ``STATS_DATA`` 74 times (entries 0 to 73 by
auto-increment), writes ``STATS_INDEX`` to 0 again and reads entry 0 once more.
An entry 0 that changed means that the buffers swapped during the reads, and
that frame fails. The swap is taken to belong to the last case frame whose last
row the camera's sensor has started.

Each SPI frame takes 9.9 µs in the harness (48 bits at 5 MHz, plus the select
setup and gap), so one camera takes 77 frames (0.76 ms) and four cameras
3.05 ms, plus 20 µs for the interrupt. The case's frame is therefore 130 lines
of 29.6 µs (3.85 ms). The swap comes about 9 lines into the frame, the reads end
near line 113, and the window writes after frame 0 land before the next sensor
frame starts (13 lines in ``runs/tb-7.md``), which the harness checks for each
write. Swaps of frames after the case are logged and not read.

.. list-table:: Windows of the ``stats`` case (columns, rows)
   :header-rows: 1
   :widths: 10 18 45 27

   * - Camera
     - Scene
     - Frame 0
     - Frames 1 and 2
   * - 0
     - ``tunnel``
     - 100 to 1,799, 1 to 4
     - 0 to 959, 0 to 2
   * - 1
     - ``patches``
     - 1 to 1,918, 0 to 5 (row 2 of frame 1 dropped, so gray)
     - 961 to 1,919, 2 to 5
   * - 2
     - ``sky``
     - the reset values, 0 to 1,919, 0 to 1,079, whose plane sums carry into
       the high words
     - 640 to 2,047, 3 to 2,047
   * - 3
     - ``object``
     - 333 to 1,500, 2 to 3
     - 0 to 1,919, 5

Entry 0 counts frames since the pipeline reset, which includes the default
frame and the warm-up frames, so it is checked for a step of one per case frame
and not for its value. Entries 74 to 255 of every camera are read once per case,
after the reads of the last case frame, so that the buffers hold a live frame's
figures (728 reads and four index writes, 7.2 ms). The first comparison of
every run is also made against a copy of the expected entries with one
matching, nonzero entry raised by one, and must report exactly one more
difference, which shows the comparison failing on a wrong expected value in
each run.

``tb-stats-negative`` runs the case with entry 69 of camera 2, frame 0 expected
as zero and passes only if that comparison and its camera's summary are the two
failures.

Camera 1, frame 1 checks the rows next to a dropped row. Its window holds rows
2 to 5, and its sensor drops row 2, so rows 0 to 4 are sent gray. Entry 73
counts the three gray rows inside the window and the histogram covers row 5,
while entries 65 to 72 cover rows 3 to 5, because only the dropped row is gray
at the merge (the specification's *Statistics*, *Window*).
``model/stats.py`` takes the two gray flags the same way.

``tb-stats`` takes about 37 minutes of wall time, so it runs in ``make full``
and not in ``tb-ci``. The timing restart already ends the default frame, and
the time goes into about 30 ms of simulated frames of 1,920-pixel rows at about
1 ms per wall minute. The 130-line frame that the reads need takes 3.85 ms, so
the case simulates a 4 ms wait for the sensors' first frame sync, two frames to
reach live, three case frames and 7.2 ms of reads of entries 74 to 255. The
results are in ``runs/tb-7.md``.

Entry 66 counts the merge's zero-weight rule with the SPD floor, as
``doc/interface.rst`` states, but no pixel of the ``stats`` case meets that rule,
so only ``unit-merge`` checks the select there. The top-level case runs one
window change. A window whose start is beyond its
end is covered by the model tests only, and a window change under
``SETTINGS_HOLD`` by none.

Control-plane cases
-------------------

The control-plane cases drive the sensor I2C masters and the calibration loader
at the top level, with the video of all four cameras checked row by row as in
every other case. They add three models to the harness, which a control file
switches on (``--control FILE``): an I2C target on each camera's bus, a QSPI
flash behind ``USRMCLK``, and a script that issues the SPI accesses of the case
and checks the registers. ``model/control_cases.py`` writes each case folder and
its control file. The harness build for these cases (``flow/tbctrl.mk``) defines
``TB_FLASH_PROBES``, so that ``tb_top.v`` can read ``MCLK`` and ``USRMCLKTS`` of
the ``flash_clock`` instance and the control block's ``qspi_oe`` and ``qspi_out``,
and ``TB_PROBES`` for the control reset. The other builds tie the flash probes
off, because the stand-in image has none of them.

Sensor I2C targets
~~~~~~~~~~~~~~~~~~

Each camera's bus has its own target (``sim/tb/tb_i2c.cpp``) with a register file
of 65,536 bytes addressed by 16 bits and its own 7-bit device address (0x10,
0x21, 0x32 and 0x43 for cameras 0 to 3). The target acknowledges its own address
only, writes data bytes from the register address on and sends them back in a
read, and moves its own SDA 300 ns after SCL falls. It can hold SCL low after the
acknowledge of its address for a set time, and a hold of 1 ms or more counts as
the timeout mode, after which the target waits for the next START. The harness
pulls the line low in ``tb_top.v`` whenever the target drives it, next to the
pull-up, so that the image's open-drain drivers and the target share the wire.

The target measures every edge of the bus against the fast-mode limits of the
I2C-bus specification, characteristics of the SDA and SCL bus lines. The bus has
ideal edges here, so the data hold is taken from the SCL fall, and the 300 ns
that the specification asks of a transmitter to bridge the undefined region of
that fall are checked as the least hold. Every measure below its limit counts as
one failed check, and so does a START or STOP inside a byte, or SDA low while the
target sends a one.

.. list-table:: Fast-mode limits checked on every bus
   :header-rows: 1
   :widths: 50 20 30

   * - Measure
     - Limit
     - Between
   * - SCL low time
     - 1.3 µs
     - SCL fall and rise
   * - SCL high time
     - 0.6 µs
     - SCL rise and fall
   * - SCL period
     - 2.5 µs
     - two SCL rises (400 kHz)
   * - data setup
     - 100 ns
     - SDA change and SCL rise
   * - data hold
     - 300 ns
     - SCL fall and the master's SDA change
   * - START hold
     - 0.6 µs
     - SDA fall (START) and SCL fall
   * - repeated START setup
     - 0.6 µs
     - SCL rise and SDA fall
   * - STOP setup
     - 0.6 µs
     - SCL rise and SDA rise
   * - bus free time
     - 1.3 µs
     - STOP and the next START

Each target also records every transfer as a line of bus symbols, which the
script compares with the sequence of the command in the interface guide's *Sensor
I2C commands*: ``S 20+ 30+ 00+ a0+ P`` is a START, the device address 0x10 with
the write bit, acknowledged, the register address 0x3000, the data 0xA0 and a
STOP. ``Sr`` is a repeated START and ``-`` a NACK.

Calibration flash
~~~~~~~~~~~~~~~~~

The flash model (``sim/tb/tb_flash.cpp``) holds a calibration image at
0x400000 and reads 0xFF everywhere else. It answers the quad output fast read
(0x6B) of the interface guide: command and 24-bit address on IO0, eight dummy
clocks, then bit 7 of each byte first on IO3. A new nibble is driven from each
falling clock edge, with random levels from 1 ns until the output is valid 7 ns
after the edge, so that a loader that samples inside that window reads noise.

.. list-table:: Flash checks
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Fails when
   * - Mode 0
     - the clock is high when CS falls or rises
   * - Framing
     - CS rises in the command, address or dummy clocks, or CS stays high less
       than 50 ns between passes (assumed, from typical serial NOR flash)
   * - Command, address and dummy clocks
     - the command is not 0x6B, the address not 0x400000, or the data do not
       start after eight dummy clocks
   * - Clock rate
     - a clock period inside a pass lies outside 39.5 to 40.5 ns (25 MHz, so a
       pause of the clock inside a pass also fails), or a high or low time is
       below 18 ns
   * - IO0 timing
     - IO0 changes less than 5 ns before or after a rising clock edge of the
       command and address (assumed, from typical serial NOR flash)
   * - CS timing
     - less than 5 ns between CS and the first or last rising clock edge
   * - Bus ownership
     - the image drives an IO line while the flash drives it, ``USRMCLKTS`` is high
       while CS is low, or, outside a command while ``USRMCLKTS`` is low, IO0 is
       not driven low and IO2 and IO3 not driven high (from 40 ns after CS rises
       or the clock is taken)
   * - Passes
     - the load does not read the whole image in each pass, the number of passes
       differs from the case's (two for a complete load, one for a failed first
       pass), or ``USRMCLKTS`` is not high again after the load

Calibration images
~~~~~~~~~~~~~~~~~~

``python3 -m model.calib DESCRIPTION --out FILE`` turns a JSON description into
the calibration image of the interface guide, with its CRC-32. The description
lists register writes under ``registers``, each by ``name`` (with ``camera`` for
a camera register) or by ``address``, with a ``value`` or with ``fields`` over
the register's reset value, and table records under ``tables``, each with its
``camera``, table ``name``, ``first`` entry and ``entries``, or ``"default"`` for
the default table. Registers come first in the image and tables after them, in
the order given. An address that is not a RW register, a table entry beyond the
table, a value wider than the table and an unknown table stop the command with an
error, as they make the image invalid. A table record with no entry is valid. ``--flip WORD:BIT`` flips one bit
of the finished image for a corrupt copy, ``--check FILE`` compares a committed
image with a fresh generation, and an ``--out`` name ending in ``.bin`` gives the
raw bytes to program into a flash. ``tests/model/test_calib.py`` checks the CRC
against its check value 0xCBF43926 for ``123456789``, the encoding of every
record, every invalid record and the bits that the loader ignores. With the
unreflected polynomial, a table bound one entry too loose, the high bits of a wide
entry kept, or only read-only registers refused, the tests fail.

The loader and R10 cases share image A in ``tests/cases/calibration``: the case
geometry (48 × 12 active in 18 lines of 400 cycles), calibration A of every
camera (black levels, the ratios of its scene, three matrix coefficients),
``CAM_CTRL`` with ``ENABLE`` set, and the default tone curve scaled by 0.90 on
every camera, 1,552 words in all. ``image_a_corrupt.hex`` is the same image with
bit 0 of word 4, the data of the first register record, flipped. ``make
calib-images`` writes the description and both images from
``model/control_cases.py``, and ``make calib-images-check``, part of ``make
test``, fails when a committed file differs from a fresh generation. Each image
file names the command that made it in its header.

Calibration B, which the cases write over SPI, has other black levels and matrix
coefficients on the same registers and the tone curve scaled by 0.97. The case
builder runs the model with A, with B, and with A's registers over B's tables
and the reverse, and refuses the case if any row of A equals the same row of one
of the others, so a row that mixes the two calibrations always differs from the
expected one.

Cases
~~~~~

Every case streams the four sensors of the event cases (48 × 12 active, sensor
clocks 200 ppm apart) and compares every case row with the model, except
``loader_spi_write``, which has no video and ends once its checks are done. Like
the other short cases, they are planned with ``--restart-timing``, so the case
geometry applies at once instead of after the default 1080p frame.

.. list-table:: Control-plane cases
   :header-rows: 1
   :widths: 20 12 68

   * - Case
     - Frames
     - What it checks
   * - ``i2c_sensors``
     - 18 of 60 lines
     - one-byte writes on all four cameras at once (the four transfers must
       overlap on the buses), a second command to busy camera 0 refused (status
       word and ``WRITE_REFUSED``) with the first one unchanged on the bus, the
       nine recovery clocks and STOP before the first START, ``I2C_DONE`` with
       ``irq_n`` and its clear, two-byte writes, one- and two-byte reads
       (``READ_DATA``), a wrong device address (``NACK``), a 400 µs stretch that
       completes, a 2.5 ms hold that ends with ``TIMEOUT`` and no ``NACK`` while
       SCL is still held, at least 1 ms after the hold began, and a write and read
       on the same bus after it. Every bus sequence is compared with the
       interface guide's.
   * - ``loader_boot``
     - 3
     - image A at power-on: busy after the reset, two passes, ``LOADED``,
       ``LOAD_DONE``, no ``CRC_ERROR``, every register of the image read back, and
       the video bit-exact with A's registers and tone tables, with no SPI write
   * - ``loader_corrupt``
     - 2
     - the corrupt image at power-on: one pass, ``CRC_ERROR`` in ``STATUS``,
       ``IRQ_STATUS`` and the status word, ``LOADED`` clear, ``LOAD_DONE``, every
       register of the image at its reset value, no camera live, four gray rows
       on every camera. Calibration B's registers are then written over SPI, and
       the video must match them with the default tables, which shows that no
       table record of the image was written.
   * - ``loader_spi_write``
     - none
     - during the power-on load, writes to a register of the image, to
       ``IRQ_ENABLE``, to ``I2C_TARGET`` and ``COMMAND.RELOAD``, each with the busy
       status and the next status word showing the refusal, ``ID`` read during the
       load, then ``WRITE_REFUSED``, every register at the image's or its reset
       value and only two passes
   * - ``loader_reload``
     - 20
     - ``COMMAND.RELOAD`` in frame 1, row 4.1, with calibration B streaming: the
       rows turn gray with unchanged line and frame timing, every camera is live
       again from row 0 of the first frame after the load, and every row after
       that equals A
   * - ``r10_control_reset``
     - 20
     - the same with ``RESET.CONTROL`` (design review R10), and the first read
       after it served with the busy status
   * - ``r10_corrupt``
     - 3
     - ``RESET.CONTROL`` with the corrupt image: every camera stays gray to the end
       with ``CRC_ERROR``, every register of the image at its reset value, and
       the reset geometry after the load, seen after a timing restart

In the reload and R10 cases, ``core_ready`` falls within about 100 ns of the
write, and the aligner samples the live flag when it reads a row, so every row of
the event frame read after the write must be gray with camera valid clear. The
write lands at row 4.1 of the sensor's frame, and each read trails its sensor row
by 1.6 lines, so rows 0 to 2 are read before it and rows 3 to 11 after it, each at
least half a line away. Rows 1 and 2 are then gray with camera valid set, as the
specification's *Rows next to a gray row* requires, and row 0 is calibration B's.
The model gives each row of the event frame, and every gray row of the later
frames must have camera valid clear. Once a camera has sent a gray row, its
first row that is not gray must be row 0 of a frame whose row 0 starts more than
two lines after the load ended, and the row 0 of the frame before it must start
less than five lines after the load's end. Output row 0 starts about 3.8 lines
after the apply that precedes its frame, so this picks the first frame whose apply
follows the load. A gray row after that fails. Every output
row must start one line after the previous one, or ``V_TOTAL`` − ``V_ACTIVE`` + 1
lines after it at a frame start, within 20 ns, until the end of the case.

In ``r10_corrupt`` the load fails, and the case checks the outcome that the
interface guide gives under *Control reset*:

* The rows keep the case timing up to the first apply after the load. Every row
  that starts more than 2.8 lines after the write, and so was read after it, is
  gray with camera valid clear, to the end of the case.
* That apply takes the reset geometry at line 17, the last line of its case
  frame, so the frame of the reset geometry follows at once (the specification's
  *Settings apply and frame length*). Each camera's last case row must be row 11
  of a frame and start less than one case frame after the load ended. Row 0 of the
  reset geometry, with frame start, must follow it within one case frame and five
  reset lines, and the next rows, at least six in all, must each start one line of
  2,960 cycles after the one before (within 20 ns).
* After that apply, ``STATUS.CRC_ERROR`` and ``IRQ_STATUS.CRC_ERROR`` read 1 and
  ``STATUS.LOADED`` reads 0.
* The case then writes ``COMMAND.RESTART_TIMING``, as you would to see the reset
  geometry without waiting out that frame. The write must not be refused, because
  every ``ENABLE`` is 0. Every camera must then send row 0 with frame start and
  the next five rows, each of 1,920 pixels and starting one line of 2,960 cycles
  after the previous row (within 20 ns). One row whose header the link fetched
  before the restart may come first, and is printed.
* Every register of the image reads its reset value after the load and again
  after these rows, and ``CAM_STATUS.LIVE`` is 0 on every camera at the end.

The expected geometry comes from the register map's reset values, written into
the control file's ``reset_geometry`` line. The rows of the reset geometry before
the restart show that the first apply took it, and those after it that the
restart's own apply copies the same values. The row count of a whole 1080p frame
is not checked, because the frame takes 33.3 ms, more than the harness allows the
case.

A reload or control reset case ends early, with the rows not received counted as
failures, once a camera has sent no row for two frames of the case geometry or more
than 16 rows off its line grid, because the rest of the case would then wait out a
default frame of 33 ms.

The script polls the end of a load on the status word and on
``STATUS.LOADER_BUSY`` together, back to back, and counts every read whose data
disagree with the status word, because the interface guide says that reads are
served during a load. ``loader_spi_write`` reads ``ID`` back to back from its
refused writes to the end of the load for the same reason.

At the end of these three cases ``IRQ_STATUS.LOST`` is printed and not compared,
and neither are ``ROW_DROPPED`` and ``DROPPED_ROWS``, because the interface guide
does not say whether the gray rows of a reload count as lost or dropped.

How to run
~~~~~~~~~~

.. list-table:: Make targets of the control-plane cases
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``tb-ctrl-<case>``
     - one case, writing ``build/tbctrl/<case>/run.log``
   * - ``tb-i2c``
     - ``i2c_sensors``
   * - ``tb-loader``
     - the four loader cases, three at a time
   * - ``tb-r10``, ``tb-r10-corrupt``
     - ``r10_control_reset`` and ``r10_corrupt``
   * - ``tb-ctrl``
     - all seven, three at a time
   * - ``tb-ci``
     - also runs ``loader_spi_write``, ``loader_corrupt`` and ``loader_boot``
       (``TB_CI_CONTROL``), which add about 25 s to its wall time and the build of
       the control testbench
   * - ``tb-reload-broken``
     - ``loader_reload`` on a copy of ``rtl/`` whose ``ctrl_top`` keeps
       ``settings_ready`` high while the loader runs, which must fail on rows that
       differ from the model. Part of ``make full``
   * - ``tb-bringup``
     - the ``bringup`` case (*Bring-up case*), part of ``make full``
   * - ``tb-bringup-negative``
     - ``bringup`` with ``I2C_DONE`` on the wrong bits up to 3 ms, which must fail on
       the first command's interrupt. Part of ``make full``
   * - ``tb-bringup-long-blanking``
     - ``bringup_long_blanking``, the bring-up case with 12 active rows in its
       900-line frame (*Bring-up case*), part of ``make full``
   * - ``tb-geometry``
     - the ``geometry`` case (*Geometry case*), part of ``make full``
   * - ``geometry-rules-check``
     - the geometry case's rules against the guide's examples and six broken
       frames, part of ``make test``
   * - ``tb-geometry-negative``, ``tb-geometry-fsync-broken``
     - ``geometry`` with ``FSYNC_LINE`` at ``V_TOTAL`` − 2, and on the copy with
       the frame-sync pulse moved and widened, each of which must fail. Part of
       ``make full``
   * - ``calib-images``, ``calib-images-check``
     - write or check the committed calibration images

Results
~~~~~~~

The runs are in ``runs/tb-6.md``. At deb8e2d six of the seven cases pass every
check, and every compared row matches the model. ``r10_corrupt``, whose silence
check missed after the failed load at deb8e2d, passes with the checks above at
decc141:

.. list-table:: Control-plane case results
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Result
   * - ``loader_boot``, ``loader_corrupt``, ``loader_spi_write``,
       ``loader_reload``, ``i2c_sensors``, ``r10_control_reset``
     - pass (211, 171, 37, 1,049, 999 and 1,049 checks). The master's least data
       hold is 399.98 ns, and all 89 reads of ``ID`` during the load are served.
   * - ``r10_corrupt``
     - pass (246 checks at decc141, 365 s). The case rows stop 12.7 lines after
       the load, and every camera sends rows of 1,920 pixels in lines of 2,960
       cycles from row 0 after the restart. ``r10_control_reset`` passes again
       at decc141 with 1,049 checks. With the checks of the reset geometry after
       the first apply, the case passes with 246 checks in ``runs/tb-12.md``, row
       0 of the reset geometry 111.974 µs after the last case row.

Bring-up case
~~~~~~~~~~~~~

The ``bringup`` case brings the image up from power-on in the order of the
interface guide's *Bring-up*, and then serves ``irq_n`` as ECU firmware would.
It was written from the guide and the register tables alone.
``model/control_cases.py --case bringup`` writes the case and its calibration
image, and the ``bringup`` script of ``sim/tb/tb_control.cpp`` plays it. The
case has 48 × 860 active pixels in lines of 400 core cycles and frames of 900
lines (3.6 ms), five case frames, and the sensors at −100, +30, +100 and −30 ppm.
The frame is long enough for the statistics reads of four cameras (3.05 ms). The
image holds the statistics windows of cameras 1 to 3 and the default tone curve
of every camera (1,436 words). Camera 2 loses its cable in case frame 1 and
regains it in frame 2, with the gray window of a cable event.

.. table:: Bring-up checks

   =========================== =============================================================
   Step                        Passes when
   =========================== =============================================================
   Power-on                    the status word of the first ``ID`` read carries 0xA5, and a
                               write of ``IRQ_ENABLE`` during the boot load is refused
   Boot load                   ``LOADER_BUSY`` clears, ``LOADED`` and ``LOAD_DONE`` are 1,
                               ``CRC_ERROR`` and ``TABLES_DIRTY`` are 0, and the loaded
                               registers read back
   Sensor commands             each command on all four cameras ends with ``I2C_DONE`` on
                               ``irq_n``, no ``BUSY``, ``NACK`` or ``TIMEOUT``, the right
                               ``READ_DATA``, and ``irq_n`` high after the last clear
   Configuration               the frame registers, the timing restart and the enables are
                               taken without a refusal, and every camera goes live
   Interrupt service           every service finds an enabled event, the statistics of every
                               case frame are read at ``STATS_DONE`` and equal the model
                               (entry 73 and entry 0 only in a frame that the drop turns
                               gray), and camera 2 raises one ``LOST`` and one ``RELOCKED``
   End                         every camera live and not lost, and no missing row except on
                               camera 2
   =========================== =============================================================

Every row of every camera is also compared with the model, as in every case.
``tb-bringup-negative`` writes the case again, moves the ``I2C_DONE`` field of
the control file onto the ``STATS_DONE`` bits (27:24), and runs it to 3 ms. The
script then enables and waits for the wrong bits, and the target requires the
failure ``no I2C_DONE interrupt within 1000 us``.

The runs are in ``runs/tb-15.md``, made with ``make tb-bringup`` at c1a0a20.

.. table:: Bring-up runs

   ======================== ========================= ===========================================
   Run                      Result                    Figures
   ======================== ========================= ===========================================
   ``tb-bringup``           17,346 passed, 0 failed,  4,300 rows per camera matched, 1,323 of
                            1,340 s                   camera 2's gray, statistics of 20 of 20
                                                      frames as expected, ``irq_n`` low 0.50
                                                      lines after the drop, camera 2 live again
                                                      0.668 frames after the reconnection
   ``tb-bringup-negative``  48 passed, 27 failed,     fails on the missing ``I2C_DONE``
                            37 s                      interrupt, as it must
   ======================== ========================= ===========================================

``tb-bringup-long-blanking`` runs the same case with 12 active rows in the
900-line frame, 888 lines of vertical blanking. It failed while the link monitor
took its 64-line retry in the blanking, because camera 2 kept restarting and was
not live again two frames after its reconnection (``runs/tb-16.md``). With the
retry held to the active window it passes with 394 checks in 2,824 s, and camera
2 is live again from case frame 3 row 0, 1.0 frame after the contact
(``runs/tb-18.md``).

``tb-bringup`` takes about half an hour, so it runs in ``make full`` with
``tb-bringup-negative``. It does not toggle ``CAM_CTRL.SENSOR_RESET``, does not
read statistics entries 74 to 255, and tries one cable drop only.

Geometry case
~~~~~~~~~~~~~

The ``geometry`` case sets up a frame other than 1080p from the interface guide's
*Timing for another geometry* alone. ``model/control_cases.py --case geometry``
derives the eight timing registers with the guide's rules, refuses a frame that
breaks an allowed range or the relock limit G6, and writes the case through
``model/vectors.py`` with the guide's values in place of the case writer's own.
The frame has 1,278 pixels, the width of the guide's 1,280 × 720 example, cropped
to 30 rows in 75 lines of 2,200 cycles. It keeps G6 but not the retry limit G7,
which needs 76 rows, and runs no relock. The four
sensors run at −100, +30, +100 and −30 ppm against an oscillator at +30 ppm, for
two case frames. The RTL testbench build plays it with ``--sensor-start standby
--restart-timing --underrun-expected 0``, so the harness writes the registers,
restarts the timing and sets the enables in the order of the guide's *Timing
restart*, and the sensors leave standby at the first frame-sync pulse.

.. table:: Timing registers of the geometry case

   ================= ======= =================================================================
   Register          Value   Rule of the guide
   ================= ======= =================================================================
   ``H_ACTIVE``      1,278   a multiple of 6 (213 × 6)
   ``V_ACTIVE``      30      4 to ``V_TOTAL`` − 4
   ``H_TOTAL``       2,200   even, at least 1,478, 1,756 and 1,018 + 1,166 + 16 = 2,200, and
                             at least *S* + 364 = 2,104 for G6
   ``V_TOTAL``       75      at least 34, and 11.7 + 240 / 2,200 = 11.8 for G6
   ``FSYNC_LINE``    72      ``V_TOTAL`` − 3
   ``FSYNC_CYCLE``   880     0.4 × 2,200, in 0 to 2,199 (*δ* = 9.4)
   ``FSYNC_WIDTH``   1,000   1,000 on a line longer than 1,000 cycles
   ``TX_CYCLE``      1,018   the highest allowed, 2,200 − *R* − 16 with *R* = 1,166, in 442 to
                             1,024
   ================= ======= =================================================================

The harness option ``--check-bringup`` times three checks from the end of the
SPI frame that writes ``RESTART_TIMING``. Every row of every camera is compared
with the model, as in every case.

.. table:: Checks of ``--check-bringup``

   ======================= ==============================================================
   Check                   Passes when
   ======================= ==============================================================
   First frame-sync pulse  it starts on every camera within 1 µs of ``FSYNC_LINE`` + 1
                           lines and ``FSYNC_CYCLE`` cycles after the restart
   Frame-sync pulses       each later pulse starts a frame after the one before within
                           100 ns, and every pulse lasts ``FSYNC_WIDTH`` cycles within 20 ns
   First live frame        every camera reads live by the frame start 2 × ``V_TOTAL`` + 1
                           lines after the restart, with 200 µs for the status poll
   ======================= ==============================================================

The simulated clocks are rounded to whole picoseconds, which makes the core
clock up to 20 ppm fast against its nominal offset, so a frame of 1.65 ms may
differ by 33 ns. That is why the pulse interval is allowed 100 ns.

``make geometry-rules-check``, part of ``make test``, compares the registers that
the case's rules derive with the guide's 1080p30 column and its two worked
examples, which keep every limit, and requires six frames that each break one
rule to be refused: ``H_ACTIVE`` a multiple of 6, G7, the gap of G6, an even
``H_TOTAL``, the ``V_TOTAL`` of G6 (checked without G7, which it cannot break
alone) and ``TX_CYCLE``. The line that breaks ``TX_CYCLE`` also breaks G3 and
G6.

``tb-geometry-negative`` writes ``FSYNC_LINE`` as ``V_TOTAL`` − 2, one line later
than the guide allows, and runs to 4 ms. Each sensor row then starts 0.6 lines
before its read, less than the 1,740 cycles of its two rows, so the target
requires the first live frame check to fail. ``tb-geometry-fsync-broken`` runs
the case on a copy of ``rtl/`` whose frame-sync pulse starts 200 cycles after
``FSYNC_CYCLE`` and lasts ten cycles more than ``FSYNC_WIDTH``, which the ring
window still holds. It must fail the first pulse and the pulse width of every
camera, and pass the first live frame.

The runs are in ``runs/tb-20.md``, made at d039d2c on the shared machine, and
``tb-geometry`` again at 551d0c5 with the same figures in 393 s.

.. table:: Geometry runs

   ============================== ========================= ====================================
   Run                            Result                    Figures
   ============================== ========================= ====================================
   ``tb-geometry``                309 passed, 0 failed,     60 rows per camera matched, first
                                  356 s                     pulse 291 ns early, every camera
                                                            live 154.8 lines after the restart
                                                            (limit 151 lines and 200 µs), tx
                                                            FIFO low 859
   ``tb-geometry-negative``       48 passed, 11 failed,     fails the first live frame, as it
                                  175 s                     must
   ``tb-geometry-fsync-broken``   41 passed, 18 failed,     fails the first pulse (+1,709 ns)
                                  288 s with the build      and the width of every camera
   ============================== ========================= ====================================

``tb-geometry`` takes about 6 minutes on the shared machine, over what ``tb-ci``
allows a case, so it runs in ``make full`` with both negative targets. The case
does not run the guide's examples at full height, a line of 1,000 cycles or less,
or a relock.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check of these cases has been seen to fail once:

* The I2C timing limits and the flash checks fail in ``make tb-selftest``, which
  runs the target and the flash against masters of the harness with each limit
  broken (SCL low 1.0 µs, high 0.5 µs, hold 100 ns, setup 50 ns, START hold and
  STOP setup 0.5 µs, bus free 1.2 µs, a 33 MHz flash clock, the command 0x0B).
* The loader, register and I2C checks failed against the control block's stand-ins
  before the loader and the masters existed (``runs/tb-6.md``).
* The case builder refuses ``loader_reload`` when both tone scales are 0.90,
  because rows of A's registers with B's tables then equal A's.
* ``make calib-images-check`` fails with one hex digit of ``image_a.hex`` changed.
* ``make tb-bringup-negative`` fails on the missing ``I2C_DONE`` interrupt when the
  script takes the field from the wrong bits (``runs/tb-15.md``).
* ``make tb-geometry-negative`` fails the first live frame check with ``FSYNC_LINE``
  one line late, and ``make tb-geometry-fsync-broken`` fails the first pulse and
  pulse width checks of every camera (``runs/tb-20.md``).
* ``make tb-reload-broken`` runs ``loader_reload`` on a copy whose crossing stays
  ready while the loader runs. The cameras stay live through the reload, and 102
  to 154 rows per camera differ from the model.
* The reset-geometry check of ``r10_corrupt`` fails on every camera when the case
  runs with its control file's ``reset_geometry`` line changed to lines of 2,200
  cycles (``runs/tb-6.md``).

Assumptions
-----------

The testbench assumes the following where the specification is silent:

* ``H_ACTIVE`` is a multiple of 3, so that every lane carries the same number of
  pixel words. The harness stops on any other width.
* The camera enables are written after the table entries (the case file's
  ``enable_writes``), because a table write to a live camera is refused.
* The sensor's data is centre aligned to its forwarded clock.
* Each sensor lane is one continuous word stream, so rows start on its word grid.
* The LPD and SPD rows of a line follow each other without idle words.
* An output row may start at any bit of the idle pattern.
* The status word's frame count is checked for continuity, not for its value.

Open items
----------

.. table:: Not yet covered

   ========================================= ===================================================
   Item                                      State
   ========================================= ===================================================
   Other cases on the netlist                only ``smoke`` has run on the netlist
                                             (``runs/tb-4.md``), without the static crossing
                                             checks, which need the RTL probes
   First-cycle placement                     fixed for the committed sensor clocks and seed;
                                             a change of either needs the writes placed
                                             again (*Event cases*)
   Sensor reset pins                         the sensor models ignore ``cam<i>_reset_n``,
                                             which a device reset drives low, and no case
                                             toggles ``CAM_CTRL.SENSOR_RESET``
   Cable drop and relock (R7)                ``cable_drop`` and ``staggered_reconnect`` pass
                                             (*Event cases*), on short frames, and the
                                             ``bringup`` case in frames of 900 lines
   Relock after a retry, few active rows     a relock that needs a training retry can take
                                             more than two frames with fewer than 76 active
                                             rows at the 1080p line time (specification's
                                             *Relock budget*). ``unit-link`` shows it, and
                                             no top-level case runs a retry in a long
                                             blanking
   Gearbox bit order                         both orders run in simulation only, on
                                             ``smoke``, and the device's order is not known
   ``H_ACTIVE`` read soon after a change     no case reads it less than 14,985 ns after a
                                             change (``runs/tb-14.md``)
   Pixel half of the table write check       never seen failing
   Corrupt calibration image and a control   ``loader_corrupt``, ``r10_control_reset`` and
   reset during traffic (R8, R10)            ``r10_corrupt`` (*Control-plane cases*)
   Sensor I2C                                ``i2c_sensors`` (*Control-plane cases*)
   Reload with a corrupt image               no case: ``COMMAND.RELOAD`` runs only with the
                                             good image
   Statistics windows                        a window whose start is beyond its end is
                                             covered by the model tests only, and a window
                                             change under ``SETTINGS_HOLD`` by none
   ========================================= ===================================================

Planted bugs
------------

CI plants faults in copies of the design and its settings and requires the
checks to catch each one. The faults are listed in ``tests/mutations.csv``. Each
row changes exactly one line, which it finds by the line's whole text, and names
the make target that must fail on it.

.. list-table:: Mutation table columns
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - ``id``
     - ``M`` and a number that is never reused
   * - ``file``
     - path in the repository
   * - ``line_hint``
     - line number in the commit the row was drawn from, shown in messages only
   * - ``original``
     - the whole line as committed, which must stand at exactly one line of the file
   * - ``operator``
     - one of the operators below
   * - ``mutated``
     - the whole line with the fault
   * - ``check``
     - make target expected to fail
   * - ``status``
     - ``active``, ``full`` when its check runs too long for CI and the fault
       runs in ``make full``, ``equivalent`` when no check can see the fault, or
       ``outside-ci`` when no check of the CI flow catches it
   * - ``reason``
     - why an equivalent fault changes no behaviour, why a row runs in
       ``make full`` only, or why a fault outside CI is not caught there

``scripts/mutation/draw.py`` picks the lines with a fixed seed (1) from the
committed files. The random stream depends only on the seed and the number of
rows already in the table, so a draw can be repeated. Only lines whose text is unique in their file can be
drawn, and a line already in the table is not drawn again. It draws the line first,
then one of the operators that apply to it, then one site and value. RTL lines
come from ``rtl/**/*.v`` outside comments, ``ifdef`` blocks, system tasks and
loop headers, and never from inside a bit select, a replication count or a
parameter override. An RTL fault that makes ``make lint`` fail is skipped and
the next one is drawn, because CI's lint would stop it before any check ran.

To draw from new RTL alone, give ``--files`` with the files to draw from and
``--since`` with a commit, and only the lines added or changed after that commit
(``git diff``) can be drawn (``DRAW_FILES`` and ``DRAW_SINCE`` of
``make mutants-draw``). A file that is otherwise not drawn can then be named. The
seed and the stream are the same as for a whole draw, so the draw can be
repeated from its command.

.. table:: Operators

   ==================== =============================================================
   Operator             Change
   ==================== =============================================================
   ``relational``       ``<`` and ``<=``, ``>`` and ``>=`` swapped
   ``equality``         ``==`` and ``!=`` swapped
   ``arithmetic``       binary ``+`` and ``-`` swapped
   ``logic-swap``       ``&&`` and ``||``, binary ``&`` and ``|`` swapped
   ``constant``         a literal plus or minus one, within its width
   ``invert-condition`` ``if (c)`` becomes ``if (!(c))``
   ``drop-term``        one term of a sum removed
   ``concat-swap``      two neighbouring operands of a concatenation swapped
   ``locate-move``      a ``LOCATE`` moved to an unused pin of the same bank
   ``io-type``          an ``IO_TYPE`` changed to another of LVDS, LVCMOS33,
                        LVCMOS25 and LVCMOS18
   ``frequency``        a ``FREQUENCY`` scaled by 0.9 or 1.1
   ``drop-option``      one option removed from a synthesis or packing command
   ``change-option``    the device, package or speed grade option changed
   ==================== =============================================================

.. table:: Checks by source

   ================================================= ===================
   Source                                            Check
   ================================================= ===================
   ``rtl/align``                                     ``unit-align``
   ``rtl/rx``, ``async_fifo``, ``sync_bit``,         ``unit-rx``
   ``sync_pulse``
   ``recip``, ``scale``                              ``unit-recip``
   ``rtl/io``, ``reset_sync``                        ``io-sim``
   ``rtl/ctrl``                                      ``unit-ctrl``
   ``flicker_tiles``                                 ``unit-flicker``
   ``hdr_merge``                                     ``unit-merge`` and
                                                     ``unit-flicker``
   ``delay_line``                                    ``unit-merge`` and
                                                     ``unit-recon``
   ``rtl/recon``                                     ``unit-recon``
   ``rtl/stats``                                     ``unit-stats``
   ``rtl/tone``                                      ``unit-tone``
   ``rtl/tx``                                        ``unit-tx``
   ``video_timing``                                  ``unit-timing``
   ``camera_channel``, only with ``--files``         ``tb-smoke``
   ``constraints/panay_isp.lpf``                     ``io-pinout``
   ``flow/synth.tcl``, device and pack options of    ``pack``
   ``flow/top.mk``
   ================================================= ===================

``panay_isp_top``, ``camera_channel`` and ``link_monitor`` are not drawn,
because only the top-level testbench covers them and one of its cases takes
about half an hour, well beyond the CI budget. ``camera_channel`` is drawn
when ``--files`` names it, and its rows name ``tb-smoke``, the CI case that
builds the whole design. Change the check of such a row to the case that
exercises its line when ``tb-smoke`` cannot, as M10 and M12 were changed to
the LED-flicker cases. ``io_check_top`` is the pin
plan's check design and not part of the image. ``flow/floorplan.py`` and the
place and route options are not drawn, because only place and route, which runs
outside CI, reads them.

Running the faults
~~~~~~~~~~~~~~~~~~

``make mutants`` runs every active row. ``scripts/mutation/run.py`` first looks
up each row's original text in the committed file. A row whose text is absent,
or stands at more than one line, is stale at once and nothing is copied for it.
A text that has moved is found at its new line, and the run says so next to the
hint. For each row found, it exports the commit into ``build/mutants/<id>/tree``,
replaces the line, runs ``make lint`` for an RTL fault,
and then runs the row's check with its own build folder. The same lint and
each check also run once on an unchanged copy in ``build/mutants/clean``, and must
pass there. Up to 12 make runs, clean or planted, go side by side
(``MUTANT_JOBS``), and a fault that waits for its clean check holds none. The run prints
its progress, writes ``build/mutants/report.csv`` and ends with
``N passed, N failed``, where a caught fault counts as passed.

.. table:: Verdicts

   ============== ================================================ ==========
   Verdict        Meaning                                          Counts as
   ============== ================================================ ==========
   caught         the check failed on the fault                    passed
   missed         the check passed, or ran past 900 s              failed
   stale          the original text is absent or not unique        failed
   not built      ``make lint`` fails on the fault                 failed
   no baseline    the lint or the check fails on the clean copy    failed
   ============== ================================================ ==========

A full run also fails if the table has fewer than three active rows or none in
the constraints or flow settings. ``ci-mutants`` runs ``mutants-lookup`` and
then ``mutants`` for the CI flow. ``mutants-lookup`` runs ``run.py`` on a table
of two rows, one whose text is in no file and one whose text (``end``) stands at
two lines of ``rtl/rx/lvds_rx.v``, and passes only if both are stale before
anything is copied. With the repeated-text test taken out of the lookup, it
fails. It then marks the second row ``full`` and requires ``--status full`` to
take that row alone, a run of the active rows to list it without running it,
and ``--status full`` on a table with no such row to fail. With ``run.py``
taking both statuses in every run, those three checks fail. Use ``--only ID``
to rerun rows by hand, and ``--worktree`` to test your uncommitted changes
instead of ``HEAD``. A row marked ``full`` or ``outside-ci`` is listed with its
reason and not run, except when ``--only`` names it.

``make full-mutants`` runs the rows marked ``full`` (``run.py --status full``)
in ``build/mutants-full`` with up to four make runs side by side
(``FULL_MUTANT_JOBS``), after ``mutants-lookup``. It is a stage of
``make full``. Their checks are the top-level LED-flicker cases, each a build
of the top-level testbench and a run of 15 to 18 short frames. The clean copy
and the fault each take 6 to 8 minutes, about 25 minutes for both rows one at
a time, which CI's 20 minutes cannot hold beside ``tb-ci`` (about 15 minutes)
and ``ci-mutants`` (about 10). Both cases run clean in ``tb-ci``.

Changing the table
~~~~~~~~~~~~~~~~~~

The table is committed on its own before any run that uses its new rows. Rows
are only ever appended. A row leaves the table only when its fault does not
build or its line is gone, in a commit that says which. When you show that a
fault cannot change behaviour, mark it and draw a replacement, each in its own
commit:

.. code-block:: sh

   python3 scripts/mutation/draw.py --mark-equivalent M5 --reason "..."
   make mutants-draw DRAW_RTL=1 DRAW_FLOW=0

A fault that no check catches yet is marked the same way with
``--mark-outside-ci ID --reason "..."``. It stays in the table and in the known
issues until a check catches it. A fault that only a check too long for CI
catches is marked with ``--mark-full ID --reason "..."`` and runs in
``make full-mutants``.

A row marked equivalent is made active again, in a commit of its own, when a
change of the design makes its fault visible. A row is not changed when its line
moves. If its text changes or is repeated, the row goes stale and leaves the
table, in a commit that says which, because its line is gone.

Results
~~~~~~~

``make mutants`` at commit 8840da3 (Verilator 5.046, the machine shared with
other runs at a load of about 14) took 122 s of wall time for six active rows,
and every fault was caught.

.. table:: Planted faults at commit 8840da3

   == ===================================== ==================== ============== ======================================
   Id Line                                  Operator             Check          Result
   == ===================================== ==================== ============== ======================================
   M1 ``rtl/rx/lvds_rx.v:166``              ``constant``         ``unit-rx``    caught, receiver not locked at the end
   M2 ``rtl/tone/tone_yuv.v:145``           ``relational``       ``unit-tone``  caught, 1,388 of 15,106 checks failed
   M3 ``rtl/recon/recon_interpolate.v:133`` ``concat-swap``      ``unit-recon`` caught, 41 of 52 checks failed
   M4 ``rtl/recon/recon_interpolate.v:110`` ``constant``         ``unit-recon`` caught, 4 of 52 checks failed
   M5 ``rtl/io/tx_phy.v:48``                ``constant``         ``io-sim``     equivalent, not run
   M6 ``constraints/panay_isp.lpf:136``     ``io-type``          ``io-pinout``  caught, LVCMOS18 is not in the plan
   M7 ``rtl/recon/rccb_recon.v:86``         ``constant``         ``unit-recon`` equivalent, not run
   M8 ``rtl/rx/rx_row_decode.v:263``        ``invert-condition`` ``unit-rx``    caught, receiver not locked at the end
   == ===================================== ==================== ============== ======================================

M5 and M7 were missed on their first runs and were then shown to be
equivalent. M5 ties ``LOADN`` of the transmit DELAYF low, which only reloads
``DEL_VALUE``, and ``MOVE`` is tied low, so the delay never changes. M7 lets the
row counter of ``rccb_recon`` alternate between 4 and 5 instead of holding 4,
and the counter is only compared with 2, 3 and at least 2. M7 and M8 were drawn
in their place.

M7 is active again since commit 5358872. Since commit 27fdc06 the gray reach of
``rccb_recon`` takes the row two above only when the row counter is 4, so the
fault drops it on every other row. ``make mutants`` at commit 5358872, after
``merge_delay`` and ``recon_delay`` became ``delay_line``, caught all seven
active rows in 148 s, M7 with 16 mismatches in ``unit-recon``'s case
``gray_second_16x10`` (``runs/tb-10.md``).

The third draw took six rows from the lines that the LED-flicker mode added
after release 1.0 (``--since 5919701``) in ``flicker_tiles``, ``hdr_merge`` and
``camera_channel``, and none fell in ``hdr_merge``. A fourth draw took two rows
from ``hdr_merge``'s new lines alone. ``make mutants`` with three jobs at commit
6bd94c6 caught all twelve active rows in 308 s, and ``make ci-mutants`` with one
job, as CI runs it, in 591 s (``runs/mutants-1.md``).

.. table:: Planted faults of the LED-flicker RTL at commit 6bd94c6

   === ================================= =============== ================ ================================
   Id  Line                              Operator        Check            Result
   === ================================= =============== ================ ================================
   M9  ``rtl/merge/flicker_tiles.v:253`` ``constant``    ``unit-flicker`` caught, 17,466 failed (one tile)
   M10 ``rtl/top/camera_channel.v:410``  ``logic-swap``  ``tb-smoke``     missed, outside CI
   M11 ``rtl/merge/flicker_tiles.v:59``  ``logic-swap``  ``unit-flicker`` caught, 115 failed (three tiles)
   M12 ``rtl/top/camera_channel.v:433``  ``constant``    ``tb-smoke``     missed, outside CI
   M13 ``rtl/merge/flicker_tiles.v:125`` ``logic-swap``  ``unit-flicker`` caught, 22,797 failed (one tile)
   M14 ``rtl/merge/flicker_tiles.v:225`` ``logic-swap``  ``unit-flicker`` caught, 17,463 failed (one tile)
   M15 ``rtl/merge/hdr_merge.v:460``     ``concat-swap`` ``unit-merge``   caught, 9,828 failed
                                                         ``unit-flicker``
   M16 ``rtl/merge/hdr_merge.v:356``     ``constant``    ``unit-merge``   missed, outside CI
                                                         ``unit-flicker``
   === ================================= =============== ================ ================================

M10 clears the tile map only when a timing restart and a relock come together,
and M12 starts the active-tile count at 1. ``tb-smoke`` runs the mode off and
never reads ``FLICKER_STATUS``, so both were missed. M16 gives a quiet site an
index of at most 4,095 instead of 0, which changes its ``MARGIN`` compare only
at a ``MARGIN`` of 1 to 15, and the merge tests then ran the mode off or at
``MARGIN`` 0, so it was missed too.

The three rows are caught now. M10 names ``tb-flicker_relock`` and M12
``tb-flicker_reset``, the top-level LED-flicker cases, which read
``FLICKER_STATUS`` of every camera in every frame. They are marked ``full`` and
run in ``make full-mutants``, because each case takes 6 to 8 minutes for the
clean copy and again for the fault. ``unit-flicker`` runs its merge-level test
a second time at ``MARGIN`` 2 with the default noise table, where sites whose
PS stands one code above PL are quiet and must leave their tiles clear, and M16
is active with that check.

.. table:: LED-flicker faults caught since commit e29a3f8

   === ========== ===================== =============================================
   Id  Status     Check                 Result
   === ========== ===================== =============================================
   M10 ``full``   ``tb-flicker_relock`` caught, camera 2's status read in frame 9 is 1
   M12 ``full``   ``tb-flicker_reset``  caught, all 60 status reads one too high
   M16 ``active`` ``unit-flicker``      caught, 770 failed at ``MARGIN`` 2
   === ========== ===================== =============================================

At commit e29a3f8 ``make full-mutants`` caught M10 and M12 in 751 s with four
jobs, and ``make ci-mutants`` with one job caught all 13 active rows in 631 s
(``runs/mutants-1.md``).

Pin plan faults
~~~~~~~~~~~~~~~

``io-pinout`` compares every port with the frozen plan (``doc/pinout.csv``), so
a ``locate-move`` or ``io-type`` row in the constraints is caught even when the
new pin or type is legal. Two such faults that passed the earlier check, which
tested legality only, are now part of ``make test``: ``cam0_sda`` moved from A3
to F13 (``io-pinout-moved``) and ``cam0_tx_data[1]`` changed from LVDS to
LVCMOS25 (``io-pinout-plan``).

Four-state reset check
----------------------

The release needs a short four-state run in Icarus that shows no unknown control
output after reset. ``sim/fourstate/tb_fourstate.v`` runs ``panay_isp_top`` with
the primitive models of ``sim/ecp5`` in Icarus 13. Unlike Verilator and the
device, Icarus starts every register that has neither a reset nor an initial
value at X, so the run shows every output that still depends on such a register
once all domains have left reset.

The testbench is the board at rest. The oscillator runs at 25 MHz, ``rst_n`` is
held low for 2 µs, the SPI host keeps ``spi_cs_n`` high, and the I2C and flash
lines have weak pull-ups. The sensors are either absent, with clock and lanes
low, or idle, with a 3.334 ns forwarded clock and 0xAAA on every lane, sent MSB
first and centre aligned. The window opens 1 µs after the last of these
releases and lasts 110 µs.

.. table:: Releases before the window

   ============================= ==================================================
   Domain                        Released when
   ============================= ==================================================
   PLLs                          all four ``LOCK`` outputs are high
   core and control              ``core_reset`` and ``ctrl_reset`` are low
   pipeline *i*                  ``pipeline_reset`` of camera *i* is low
   tx *i*                        ``tx_start_seq`` has released ``tx_reset``
   rx *i* gearbox                ``rx_clock_seq`` reports ``ready``
   rx *i*                        ``rx_reset`` is low, in the idle run only, because
                                 an rx domain without its clock stays in reset
   ============================= ==================================================

With the default 1080p30 timing, every link is due to start its first (gray) row
about 99 µs after the core reset ends. After the window the testbench reads
``ID`` once over SPI, with every check still running, and the window and the
read together hold that whole row. The driven outputs are sampled at every edge of ``osc_clk``,
``clk_core``, ``clk_ctrl`` and each transmit ECLK and SCLK, and again whenever
one of them changes. No sensor clock times an output, so the rx clocks are not
used. The open-drain lines are sampled by their strength at every edge of
``clk_ctrl``, the clock of the control block, which owns them.

.. table:: Four-state checks

   ============================= ==================================================
   Check                         Passes when
   ============================= ==================================================
   Reset release                 every release above has happened 50 µs after
                                 power-up
   Driven outputs, per pin       ``spi_miso``, ``irq_n``, ``qspi_cs_n`` and each
                                 camera's ``fsync``, ``reset_n``, ``tx_clk`` and
                                 ``tx_data`` are never X or Z in the window
   Open-drain lines, per pin     each camera's ``scl`` and ``sda`` is only pulled up
                                 (Pu1) or driven low (St0)
   Flash lines                   every ``qspi_io`` line is pulled up (Pu1) or driven
                                 low or high (St0, St1), never X or Z
   Start of row, per camera      ``tx_data`` carries 16 ones on all three lanes (the
                                 first start-of-row sync word) in the window
   SPI                           MISO is known at all 48 rising SCLK edges, the
                                 status word carries 0xA5, ``ID`` reads 0x50495350
   ============================= ==================================================

The start-of-row check is there because Icarus, as the language requires, takes
the ``else`` branch of an ``if`` whose condition is X. An unknown register that
only steers a multiplexer can then leave a link at the idle pattern, which is
known but wrong, where a row is due.

Run it with ``make sim-4state``, which is part of ``make test``. It runs the
absent and idle cases and a broken copy side by side, in about two minutes on
three cores, and writes ``absent.log``, ``idle.log`` and ``broken.log`` in
``build/fourstate``. The broken copy is ``rtl/`` with the reset of the register
bank's ``write_refused`` flag removed. The flag goes out in the SPI status word,
so the copy must fail ``spi_miso never X or Z``, and the target fails if it does
not. ``FOURSTATE_WINDOW_US`` sets another window length. Note that the start-of-row
check needs at least 100 µs.

The run covers only the power-on reset of a board at rest. It sends no
frame-sync pulse (the first comes about 33 ms after reset), no receiver locks,
and no sensor streams. Resets of one domain, I2C commands, a flash that holds a
calibration image and the synthesized netlist are not run in four-state. The
loader runs, reads the blank flash through the pull-ups and fails the load, so
the status word reads 0xA508 (``CRC_ERROR``).

.. table:: Four-state runs

   ========= ============================ ============================ ======================
   Run       First run (``runs/           Second run (``runs/          Sample instants
             fourstate-1.md``, d18d83c)   fourstate-2.md``, 30f9875)
   ========= ============================ ============================ ======================
   absent    32 passed, 4 failed          36 passed, 0 failed          137,885
   idle      32 passed, 4 failed          36 passed, 0 failed          137,885
   broken    30 passed, 6 failed, caught  34 passed, 2 failed, caught  137,885
   ========= ============================ ============================ ======================

The first run failed the start-of-row check on every link, because the
transmitter's slot phase had no reset. With that reset added, every link starts
its first row on the pins at 101.681 µs, and the target passes. The three runs
of the second record took 124 s together.

The run also bounds the tone RAM reads, together with ``unit-tone``'s address
check (*Unit testbench checks*). Every valid pixel of the ``idle`` run read
word 0, seen with a probe that is not part of the repository, and words 353 to
511, which have no initial value in the RTL, are zeros in the netlist
(``runs/fourstate-2.md``).

Path report
-----------

nextpnr-ecp5 names only the worst path of each clock, and a place and route of
the whole image takes about 30 minutes. ``scripts/path_report.py`` therefore
times every endpoint of a routed run and lists all that fail at a given period,
grouped by unit, so that you can fix them together before the next run. Run it on
the folder of a finished run::

   python3 scripts/path_report.py build/top/seed1 [--clock NAME] [--period NS] [--top N]

The folder must hold ``report.json``, written with ``--report`` and
``--detailed-timing-report``, ``routed.json`` from ``--write``, and the log
``pnr.log``, as the ``pnr`` target writes them. By default the report covers the
core clock at its constraint and lists the 10 worst paths. ``--clock`` takes a
clock name or the end of one (``clk_ctrl``, ``tx_sclk[2]``). The script needs only
the Python standard library and the Trellis database installed with the tools
(set ``TRELLIS_DB`` to that ``database`` folder if it is elsewhere). On the whole
image it takes about 35 s and 0.9 GB.

Timing graph
~~~~~~~~~~~~

The script rebuilds nextpnr's own timing graph of the routed design, so that its
figures are the ones nextpnr used in the run.

.. table:: Timing graph of the path report

   =================== ============================================================
   Part                Taken as
   =================== ============================================================
   Launch points       flip-flop Q, every block RAM output (the read is
                       synchronous, so a ``NOREG`` output launches at its read
                       clock, 4.10 or 4.26 ns later), registered multiplier
                       outputs, IOLOGIC outputs and input pads
   Cell arcs           LUT inputs to F, carry halves (LUT inputs and FCI to F and
                       FCO), wide multiplexers (to OFX), multipliers without
                       registers (A and B to P), distributed RAM reads (read
                       address to F) and the RAM write-port feedthrough
   Routed delays       summed pip by pip along each routed net, from the pip class
                       delay and per-fanout adder of the Trellis speed-grade data
   Capture points      flip-flop DI, M, CE and LSR, block RAM inputs, distributed
                       RAM write inputs, registered multiplier inputs, IOLOGIC
                       inputs and output pads, each with its setup time
   Cell figures        the Trellis speed-grade data, split into LUT halves as
                       nextpnr splits a slice, and nextpnr's own 0.5 ns clock to
                       output and 0.1 ns setup for IOLOGIC
   =================== ============================================================

Note that ``detailed_net_timings`` cannot supply the routed delays. It holds the
arrival time at each register endpoint, not the delay of each routed connection,
so the script uses it as a check instead.

Path report checks
~~~~~~~~~~~~~~~~~~

A check that fails stops the script with exit status 1 and a ``path_report: FAIL``
line that names the cause. Failing endpoints alone do not, because they are the
report.

.. table:: Checks of the path report

   ===================== =========================================================
   Check                 Fails when
   ===================== =========================================================
   Inputs                a file or report section is missing, the netlist is not
                         an ECP5 design after routing, or the log has no Max
                         frequency line after ``Routing complete``
   Model                 a cell type or connected port is not modelled, a timed
                         pin has no routed wire, a pip has no timing class, or the
                         graph has a combinational loop
   Critical path steps   a path in ``critical_paths`` does not begin at a
                         startpoint, breaks, or does not end in its setup step (a
                         truncated path), or any clock to output, logic, routing
                         or setup step differs from the graph by more than 1 ps
   Worst path            the graph's worst path or Fmax of any clock in the run
                         differs from nextpnr's by more than 5%
   Endpoint arrivals     the arrival at any endpoint differs from
                         ``detailed_net_timings`` by more than 1 ps, or an
                         endpoint or launch clock is found on one side only
   Log                   a clock's Max frequency after routing differs between
                         the log and the report
   ===================== =========================================================

Reading the report
~~~~~~~~~~~~~~~~~~

The report begins with the comparison with nextpnr and a table of the cell
figures, each with its source and the number of critical path steps that
confirmed it. The slack of an endpoint is the period less its arrival and setup
time, or half the period between opposite edges of one clock, as nextpnr counts
it. A unit is the first three levels of the hierarchy with generate indices
folded (``gen_camera[*].channel.align``), and *Per instance* gives its failing
endpoints by camera. Every unit of the clock is listed with its worst slack,
passing units too, so you also see which limit comes next. A second table folds
the failing endpoints by register and pin. In the worst paths, *Levels* counts
the cells entered through a LUT input and *Carry steps* those entered through
FCI, and the logic delay includes clock to output and setup, as in nextpnr's own
summary. Paths between the clock and another clock or a pad are not timed. They
are only counted, as pairs of endpoint and launch clock.

Results on run 3
~~~~~~~~~~~~~~~~

Run 3 of ``runs/pnr-2.md`` (netlist of commit 9db063e, seed 1) was reported by
``python3 scripts/path_report.py`` on its folder at commit 606dc84, in 32 s. All
310 steps of its 49 critical paths matched within 1 ps, the worst path of each
of the ten clocks matched exactly, and so did all 79,366 endpoint arrivals of
``detailed_net_timings``.

.. table:: Core clock at 10 ns on run 3

   ======================================= ========= ================
   Unit                                    Failing   Worst slack (ns)
   ======================================= ========= ================
   ``gen_camera[*].channel.align``         394       −3.132
   ``gen_camera[*].channel.transmitter``   0         +0.730
   ``gen_camera[*].channel.merge``         0         +1.225
   ``gen_camera[*].channel.recon``         0         +1.733
   ======================================= ========= ================

Of 53,160 core endpoints, 394 fail (95, 96, 97 and 106 in cameras 0 to 3), all in
the aligner's ring writer: the slot index enables (264), the slot flags, the
slot register and the write address. All ten worst paths start at the rx FIFO's block RAM output in
camera 3. The merge and the reconstruction, divides included, pass with 1.2 ns
and 1.7 ns to spare. The same checks also passed on the comparison run of run 1
without a floorplan and on run 2 without regions, with 647 and 735 failing
endpoints.

The script was seen to fail on five bad inputs made from run 3.

.. table:: Bad inputs of the path report

   ============================================ ==============================================
   Input                                        Message
   ============================================ ==============================================
   the last two steps of the core's critical    ``ends with a logic step instead of setup``
   path removed
   one routing step of that path 0.5 ns longer  ``is 829 ps in the report and 329 ps here``
   the report without ``detailed_net_timings``  ``report has no 'detailed_net_timings' section``
   the core's Fmax set to 90 MHz in the report  ``76.15 MHz here, 90.00 MHz in the report``
   and the log
   a folder whose log was overwritten by a      ``has no 'Routing complete' line``
   later, unfinished run
   ============================================ ==============================================

No run so far has registered multipliers, block RAMs with ``OUTREG``, wide
multiplexers (synthesis uses ``-nowidelut``) or a same-clock path between
opposite edges, so those parts of the model are first checked by the run that
has them. Hold time is not analysed (the log lists nextpnr's hold violations),
and clock skew is not modelled. nextpnr did not model it in these runs either,
since every arrival agreed.

Unit testbench checks
---------------------

The unit testbenches under ``sim/unit`` run in ``make test``, which is a stage of
``make ci``. The checks below came with the changes that their records describe,
and each has a broken copy that must fail it.

.. list-table:: Unit checks and their broken copies
   :header-rows: 1
   :widths: 16 34 30 20

   * - Target
     - Check
     - Broken copy, which must fail
     - Where, record
   * - ``unit-tx``
     - a row cut by a core reset carries no underrun pulse, and every late row
       gives exactly one
     - ``unit-tx-broken``: ``lvds_tx`` without the excuse of a flushed row, which
       must fail on ``underrun pulses in a row cut by a core reset``
     - ``make test``, ``runs/tb-12.md``
   * - ``unit-tx``
     - ``read_flush`` rises at most four tx SCLK cycles after the read of the last
       word written ahead of each core reset that cuts the writer
     - ``unit-tx-flush-late``: ``read_flush`` 4 cycles late, which must fail
       ``flushes showed more than 4 tx SCLK cycles``
     - ``make test``, the broken copy in ``tb-ci``, ``runs/tb-19.md``
   * - ``unit-timing``
     - the frame that holds an apply ends at the apply line, whatever
       ``V_TOTAL`` the apply brings in
     - ``unit-timing-mutants``: four copies of the restart, the apply line
       dropped among them
     - ``make test``, ``runs/tb-12.md``
   * - ``unit-tone``
     - the tone RAM read address of every valid pixel is at most 351, and 351 is
       reached
     - ``unit-tone-broken``: the table index formed one octave high, which must
       fail ``tone RAM reads of valid pixels reach word``
     - ``make test``, ``runs/fourstate-2.md``
   * - ``unit-stats``
     - no quarter of the statistics double buffer is read within 20 ns of a
       write to it
     - ``unit-stats-broken-shown``: statistics written into the shown half, which
       must fail ``no buffer quarter read while written``
     - ``make test``, ``runs/tb-14.md``
   * - ``unit-loader``
     - the flash model drives unknown data from its output hold (2 ns) to its
       output valid time (8 ns), and the loaded registers and tables equal the
       image
     - ``unit-loader-late``: output valid at 32 ns, after the loader's sampling
       edge, which must fail
     - ``make full``, ``runs/tb-14.md``
   * - ``unit-rx``
     - ``rx_tb`` compares every register that holds a compare, flag or reset a
       cycle early with the expression it replaces, on every rx cycle after the
       first 30, and ``fifo_tb`` does the same for ``write_blocked``
     - ``unit-rx-broken``, third copy: ``count_low`` of ``rx_train`` lags the count
       by a cycle, which must print ``CHECK FAIL`` with missed register
       comparisons
     - ``make test``, ``runs/ooc-rx-3.md``
   * - ``unit-link``
     - every reconnection at 32 phases of five frames (1,125 and 2,047 lines
       with 1,080 active rows, 2,047 with 6, 900 with 12 and 18 with 12) goes
       live within the specification's *Relock budget*, and within two frames
       with no restart when every pair connects at once
     - ``unit-link-broken``: the retry taken in the vertical blanking too, which
       must print ``MISS every pair`` on the 2,047-line and 900-line frames with
       few active rows
     - ``make test``, ``runs/tb-18.md``

``unit-link`` drives ``link_monitor`` alone, in lines of 100 core cycles, with a
model of the receiver that trains for a fixed time after the monitor releases it
(0.3 ms of 29.6 µs lines, or 11.4 lines for the 48-pixel cases) and locks at the
end of the first row half that starts after that. A second pass breaks the first
training after each contact, which stands for a gearbox left wrong by a contact
bounce, and requires a retry and the bound after a retry.

The receiver's comparison covers ``count_zero``, ``count_low``, ``count_end``,
``lane_good``, ``last_point``, ``last_tap``, ``seek_at_end``, ``retry_end``,
``head_present``, ``decode_clear``, ``reset_align`` and ``write_blocked``, each in
the states that read it, so the multicycle use of these compares is checked in
simulation. The other two broken copies of ``unit-rx-broken`` keep rows whose
headers disagree and invert one pointer bit in the FIFO's full test.

.. table:: Unit check runs

   =============================== =========================================== ======================
   Run                             Result                                      Record
   =============================== =========================================== ======================
   ``unit-tx``                     720 passed, 0 failed, 2 pulses for 2 late   ``runs/tb-12.md``
                                   rows (716 passed, 4 failed before the fix)
   ``unit-tx-broken``              716 passed, 4 failed, caught                ``runs/tb-12.md``
   ``unit-timing-mutants``         4 of 4 caught                               ``runs/tb-12.md``
   ``unit-tone``                   15,107 passed, 0 failed, highest word 351   ``runs/fourstate-2.md``
   ``unit-tone-broken``            highest word 367, 3,492 reads beyond 351,   ``runs/fourstate-2.md``
                                   caught
   ``unit-stats``                  22,316 passed, 0 failed, 4,907 buffer       ``runs/tb-14.md``
                                   writes and 22,251 reads, no collision
   ``unit-stats-broken-shown``     19,721 passed, 2,595 failed, 3,352          ``runs/tb-14.md``
                                   collisions
   ``unit-loader-late``            ends at the 20 ms limit, 1 passed, 1        ``runs/tb-14.md``
                                   failed, 3 min 53 s
   ``unit-rx``, six cases          38,775 to 276,492 register comparisons per  ``runs/ooc-rx-3.md``
                                   case, none missed
   ``unit-rx-broken``              all three copies caught                     ``runs/ooc-rx-3.md``
   ``unit-link``                   320 passed, 0 failed, worst relock 1.004    ``runs/tb-18.md``
                                   frames with every pair, 2.060 after a
                                   retry at 900 lines and 5.284 at 18 lines,
                                   whose retry alone is 3.6 frames
   ``unit-link-broken``            28 passed, 36 failed (2,047 lines) and 34   ``runs/tb-18.md``
                                   passed, 30 failed (900 lines), caught
   =============================== =========================================== ======================

The netlist runs leave two of these checks out. ``unit-tone-netlist`` has no
``index4`` by name and prints the address check as skipped, and
``unit-stats-netlist`` has no buffer addresses to probe and runs one check fewer.
The loader passed with an output valid time of 28 ns in a run by hand, so the
late copy's 32 ns lies just past the sampling edge.

Merge unit on the flicker scenes
--------------------------------

``tb_merge_flicker`` streams frames of the LED-flicker scenes through
``hdr_merge`` and compares the unit with the bit-exact model frame by frame.
``sim/unit/merge/flicker_vectors.py`` renders each frame with
``model/flicker_scenes.py``, aligns it with the default registers of the flicker
setting and merges it with ``arith.merge``, passing the model's tile map
(``flicker.TileMap``) of the earlier frames. It then counts and walks the frame in
the tile map and writes one binary record per pixel, idle cycle run, setting,
clear, reset, table write and check. The testbench plays the records into the unit
with the same harness as ``tb_merge`` (``merge_harness.vh``) and checks the
following:

* every plane value, ``out_spd_alone``, ``out_lpd_alone`` and the stream flags,
  41 cycles after the pixel, on every site and both flush rows of every frame,
* after the walks of each frame, the number of ``flicker_tile_active`` pulses
  against the ``ACTIVE_TILES`` that ``TileMap.update`` returns (0 for a frame that
  adds nothing),
* after each frame, all 1,024 tile words in the unit's block RAM against
  ``TileMap.words``,
* on every cycle, that no tile word is read in the cycle in which it is written,
* on every cycle, that a tile row's walk has ended when the next row's first site
  reaches the tile map. The walk may take its last tile in that very cycle,
  because the site reads its word one cycle later.

Rows are ``H_ACTIVE`` consecutive pixels followed by the row blanking of the case
(idle cycles),
and every frame ends with the two flush rows of zeros. ``FLICKER_CTRL`` changes in
the vertical blanking, 1,500 cycles ahead of the ``sof`` unless a case says
otherwise. A clear, a reset or a rising ``ENABLE`` placed 400 cycles ahead of the
``sof`` makes the frame add nothing, and one placed 1,500 or more cycles ahead
lets it count from the cleared map. The generator refuses any lead in between,
where the outcome depends on the RTL's latencies. Each case starts with
``ENABLE`` clear, a pipeline reset and the tables of its sensor written through
the table port.

.. table:: Cases of ``make unit-merge-flicker``

   ================ ============= ======== ======= ==============================================
   Case             Size          Blanking Frames  Settings and events
   ================ ============= ======== ======= ==============================================
   ``led_100``      516 × 300,    20       30      defaults (``MARGIN`` 16, ``COUNT`` 16).
                    20 ms SPD     (least)          Tile row 1 (rows 64 to 127) and rows 0, 63,
                                                   150 and 299 gray in frames 12 and 13.
                                                   ``flicker_clear`` between rows 150 and 151 of
                                                   frame 16, 400 cycles ahead of frame 25 and
                                                   1,500 ahead of frame 28
   ``led_2000``     516 × 140,    200      30      mode off in frames 0 to 3, ``ENABLE`` set
                    11.1 ms SPD                    between rows 70 and 71 of frame 4,
                                                   ``MARGIN`` 8 and ``COUNT`` 24 in frames 10 and
                                                   11, a reset after site 41,480 of frame 12,
                                                   resets 400 cycles ahead of frame 13 and 2,000
                                                   ahead of frame 21, mode off in frames 25 and
                                                   26, ``ENABLE`` set 400 cycles ahead of frame 27
   ``led_400``      516 × 240,    200      16      ``PREFER_SPD`` set, ``MARGIN`` 24, ``COUNT`` 8
                    20 ms SPD
   ``led_100 c300`` 516 × 300     40       14      ``MARGIN`` 8, ``COUNT`` 300, so that a count of
                                                   the 24 × 24 LED that wraps at 512 instead of
                                                   saturating falls below ``COUNT``
   ``edge_10``      552 × 200     60       8       defaults, a moving edge and no LED, which must
                                                   leave every tile inactive
   ================ ============= ======== ======= ==============================================

The least row blanking is 2 × ⌈``H_ACTIVE`` / 64⌉ + 2 idle cycles. None of the
sizes is a multiple of 64 in either direction, so every frame ends on a partial
tile row and column. Where no tile of the map is active, the generator also
merges the frame with release 1.0's merge (commit 5919701) and stops if the two
differ, so the mode-off frames and the frames after a clear are compared with
release 1.0 as well.

``make unit-merge-flicker-full`` runs the 100 Hz scene at 1,920 × 1,080 for 12
frames, 30 × 17 tiles with a last tile row of 56 rows, with the master line of
2,960 cycles (1,040 of row blanking) and 45 lines of vertical blanking. It is a
stage of ``make full``. Its 400 MB of records take about a minute to write and
two to play.

A frame with a clear or reset in mid-frame adds nothing to the tile words, as the
specification requires. The sites that reach the tile map before the request
still take the map of the earlier frames, and only the later ones equal
release 1.0, so the testbench expects exactly that. In ``led_100`` frame 16, 448
sites above row 151 select *PS* alone before the clear.

Broken copies
~~~~~~~~~~~~~

``make unit-merge-flicker-bad`` builds six copies of ``flicker_tiles`` with one
fault each (``sim/unit/merge/flicker_mutants.py``) and plays the short cases on
each. Every copy must fail. The collision copy must fail on the tile word
assertion, and the short cases of ``led_100`` with 19 idle cycles after each row,
one below the least, must fail on the walk assertion. The testbench stops after
200 failures.

.. table:: Broken copies of the tile map

   ================ =========================================================== ==========================
   Copy             Fault                                                       First failure
   ================ =========================================================== ==========================
   ``recurrence``   a set bit above a set bit counts as the gap                 ``led_100`` frame 2
   ``saturation``   the dark count wraps at 512                                 ``led_100 c300`` frame 0
   ``clear``        a clear leaves ``HISTORY`` and ``ACTIVE``                   ``led_100`` frame 16
   ``dead_band``    the frame bit needs ``COUNT`` after a set bit too           ``led_2000`` frame 24
   ``gray``         gray rows count their dark sites                            ``led_100`` frame 12
   ``collision``    the span's tile word is read again as it is written         ``led_100`` frame 0, by
                                                                                the tile word assertion
   row blanking 19  vectors one cycle short of the least blanking               ``led_100`` frame 0, by
                                                                                the walk assertion
   ================ =========================================================== ==========================

With one cycle too few, the walk's last read meets the next row's first site, but
every plane value and tile word still matched, so only the assertion shows it.
The ``dead_band`` copy shows first in one tile word of ``led_2000`` in frames 24
to 26, and in plane values only from frame 3 of ``led_100 c300``.

.. table:: Merge unit flicker runs (commits 9cd74b5 to 0918017, ``runs/tb-21.md``)

   ================================= ========================================= ==============
   Run                               Result                                    Wall time
   ================================= ========================================= ==============
   ``unit-merge-flicker``            12,013,370 passed, 0 failed               93 s
   ``unit-merge-flicker-bad``        6 of 6 copies and the short blanking      71 s, 4 jobs
                                     caught
   ``unit-merge-flicker-full``       24,941,580 passed, 0 failed               173 s
   ================================= ========================================= ==============

Both short targets are part of ``make test``. In ``make ci`` at 95a6881 they
passed, and the whole run took 1,191 s.

The testbench does not cover a clear in the middle of a row, a change of
``MARGIN`` or ``COUNT`` inside a frame, or a change of ``H_ACTIVE`` or
``V_ACTIVE`` at an ordinary apply. It reads the tile words through the hierarchy
(``dut.tiles.words``), so a renamed memory breaks the build rather than passing.

Place and route reports
-----------------------

Four reports read a routed run of the whole image in ``build/top/seed<n>``.
``make sta-reports`` runs all four on every seed of ``SEEDS`` (1 to 4) and goes
on after a failure. It is part of the ``place-and-route`` stage of ``make full``.

.. table:: Reports of a routed run

   ====================== ==================================================================
   Report                 Fails when
   ====================== ==================================================================
   ``skew-report``        a gearbox misses its ECLK and SCLK skew or STOP window, a clock
                          sink is unrouted, a clock misses its frequency, or the log holds
                          an error (``doc/clocks.rst``)
   ``cdc-report``         a crossing path exceeds the bound of its row of the
                          specification's crossing table, matches no row, has a row without a
                          bound, or the row's evidence is open
   ``io-timing``          a routed pin path exceeds the allowance of its interface budget,
                          a link net has no routing, or an input file is missing
   ``placement-report``   a cell of a camera is unplaced or outside its region or DSP row
                          band, a camera has no cells or no region, or a transmit STOP
                          flip-flop is outside its STOP region (``doc/floorplan.rst``)
   ====================== ==================================================================

``make sta-reports-bad`` runs each report on bad copies of one seed's files
(``SEED``, 1 by default), and each bad input must fail with its own message. It
runs by hand only, after ``make pnr`` and the reports of that seed, and neither
``make ci`` nor ``make full`` runs it.

.. table:: Bad inputs of the reports

   ========================== =============================================================
   Target                     Bad inputs
   ========================== =============================================================
   ``skew-report-bad``        two gearboxes with a late ECLK or SCLK
   ``cdc-report-bad``         every bound scaled by 0.2, a row without a bound, a crossing
                              left out of the list (4 paths then match no row), and
                              ``H_ACTIVE`` with its evidence taken away
                              (``--open-crossing``)
   ``io-timing-bad``          a link net without its routing, a run without its report, and
                              a forwarded clock 300 ps late (0.300 ns against the 0.100 ns
                              allowance)
   ``placement-report-bad``   a missing design, a cell without placement, a camera with no
                              cells and one with no region, and a block RAM, a multiplier's
                              operand flip-flop and a STOP flip-flop moved out of their
                              regions, counted apart from the seed's own failures
   ========================== =============================================================

.. table:: Report runs

   ================================== ================================================== =====================
   Run                                Result                                             Record
   ================================== ================================================== =====================
   ``cdc-report``, seed 1 of run 8    2,652 crossing paths, 0 over their bound,          ``runs/tb-14.md``
                                      0 unmatched, 0 open
   ``cdc-report-bad``                 every bad input fails                              ``runs/tb-14.md``
   ``io-timing``, seeds 1 to 4 of     pass after the MISO allowance was raised to 5.0 ns ``runs/sta-2.md``
   run 8                              (seed 2 had 4.070 ns against 4.0 ns)
   ``io-timing-bad``, seed 1          every bad input fails                              ``runs/sta-2.md``
   ``placement-report``, seeds 1 to 4 pass, each camera's LUTs 92.5 to 100% on its own   ``runs/floorplan-1.md``
   of run 8                           side
   ``placement-report-bad``, seed 1   every bad input fails                              ``runs/floorplan-1.md``
   ================================== ================================================== =====================

The loop of ``make sta-reports`` ran twice on the files of run 8, each time with
one report still outside it: with the skew, crossing and pin reports on seeds 1
and 2 (``runs/sta-2.md``), and with the skew, crossing and placement reports on
seeds 1 to 4 (``runs/floorplan-1.md``). Both times the skew report failed on
seed 2, the receive clock miss of ``runs/pnr-8.md``, and the loop went on. The
loop with all four reports has not run, and no report has yet read a release
run. Every figure is nextpnr's delay model, which has no delay through the I/O
buffers, the DELAYF, the gearboxes or the edge clocks.

CI and full runs
----------------

``make ci`` runs its stages side by side, each into ``build/ci/<stage>.log``,
with ``CI_JOBS`` (4) jobs for all of them together through make's job server.
Packing waits for synthesis, and the planted bugs run one at a time
(``CI_MUTANT_JOBS``). The run ends with ``ci stages: N passed, N failed`` and
fails if any stage failed.

.. table:: Stages of ``make ci``

   ================ ================================================================
   Stage            Runs
   ================ ================================================================
   ``synth``        synthesis of the whole image
   ``pack``         packing for the device
   ``tb-ci``        the top-level cases and negative runs of ``tb-ci`` (*How to run*)
   ``test``         the unit, model and script tests, the pin plan checks, the
                    four-state run and the broken copies listed in them
   ``ci-mutants``   the planted bugs (*Planted bugs*)
   ``lint``         Verilator lint of the whole image and of the units
   ``docs-check``   every document parses without a warning
   ================ ================================================================

``make full`` gives the release figures. It writes the commit and start time
into ``build/full/summary.md``, builds the simulators that several stages share
and the synthesis result first (``shared.log``), and then runs every stage of
``FULL_STAGES`` side by side within ``FULL_JOBS`` (12) jobs. Each stage writes
``build/full/<stage>.log`` and adds a line with its result and wall time to
``summary.md``, and the run goes on after a failed stage. It ends with ``full: N
stages passed, N failed`` and fails if any stage failed.

.. table:: Stages of ``make full``

   ================================ ==================================================
   Stage                            Contents
   ================================ ==================================================
   ``tb-full-length``               both full-length cases
   ``place-and-route``              synthesis, seeds 1 to 4, ``sta-reports`` and the
                                    bitstream of the committed seed, going on after a
                                    miss
   ``tb-netlist``                   ``smoke`` on the netlist
   ``tb-bringup``,                  the bring-up case and its negative
   ``tb-bringup-negative``
   ``tb-geometry``,                 the geometry case, its negative and the moved
   ``tb-geometry-negative``,        frame-sync pulse
   ``tb-geometry-fsync-broken``
   ``tb-least-tx-cycle``            the bring-up case at ``TX_CYCLE`` 302
   ``tb-bringup-long-blanking``     the bring-up case with 888 lines of blanking
   ``tb-relock-long-frame``,        ``relock_long_frame`` and its run on the copy
   ``tb-relock-long-frame-broken``  that retries in the blanking
   ``tb-coverage``                  line coverage
   ``tb-stats``,                    the ``stats`` case and its negative
   ``tb-stats-negative``
   ``tb-ctrl``                      the seven control-plane cases
   ``tb-events``,                   the event cases and the case without its gray
   ``tb-events-negative``           window
   ``tb-reload-broken``             ``loader_reload`` on the broken crossing
   ``tb-restart-status-broken``     the planted underrun
   ``tb-full-line``, ``tb-r2``      the ``full_line`` and ``r2_blanking`` cases
   ``tb-bit-order-negative``        each gearbox order reversed alone
   ``unit-loader-late``             flash data valid after the sampling edge
   ``tb-hactive-broken-hold``       ``H_ACTIVE`` changed after the row start
   ``sim-4state``                   the four-state run
   ``model-report``,                the merge accuracy report and the model's case
   ``model-vectors``                folders
   ``tb-flicker_mixed``,            the two longer LED-flicker cases and the copy
   ``tb-flicker_enable``,           without the relock clear
   ``tb-flicker-relock-broken``
   ``full-mutants``                 the planted bugs marked ``full`` (M10, M12)
   ``unit-merge-flicker-full``      the merge unit testbench at 1,920 × 1,080 with
                                    the LED-flicker mode on
   ``flicker-report``               the LED-flicker report on every scene, which
                                    fails on any miss of its bars
   ``tb-flicker_count_one``,        ``COUNT`` 1 written to an active and an idle
   ``tb-tx-underrun-reset``,        tile, ``TX_UNDERRUN`` over a transmitter reset,
   ``tb-mode-broken``               and both cases on copies with the release 2.0
                                    faults planted back
   ``tb-bad_rows``,                 every kind of single broken row, and the link
   ``tb-link-broken``               cases on copies with the release 2.0 watchdog
                                    and error-count faults planted back
   ================================ ==================================================

The release 2.1 run (``runs/release-3.md``) took 4,272 s with these stages at
12 jobs, of which the full-length cases took 4,106 s and set its length. The restart status, bit order, static crossing and
bring-up checks were each recorded on their own commit before they were merged
(``runs/tb-12.md`` to ``runs/tb-15.md``), and their check counts differ from
record to record. ``runs/tb-19.md`` holds a ``tb-ci`` run with all of them and
the flush margin targets, 973 s at three jobs against 840 s without the two new
targets, and ``runs/tb-22.md`` one with two LED-flicker cases added, 915 s at
four jobs. ``make ci`` from a clean clone with all of them and the link cases
of release 2.1 passed at commit cf48769 in 1,032 s (``runs/release-3.md``).

Checks seen to fail
-------------------

Each check that the project writes has a broken input that must fail it. The
control-plane cases keep their own list (*Control-plane cases*). The targets
below were added with the checks of this plan, and each passes only if the
check fails on its input.

.. table:: Targets that show a check failing

   ================================ ================================================ ==================
   Target                           Check that must fail                             Where
   ================================ ================================================ ==================
   ``tb-restart-status-broken``     ``TX_UNDERRUN`` at the end (camera 1 alone) and  ``make full``
                                    the row check of camera 1
   ``tb-bit-order-negative``        live cameras and case rows (receive), output     ``make full``
                                    framing (transmit)
   ``tb-hactive-broken``            ``H_ACTIVE`` before the read, every camera       ``tb-ci``
   ``tb-hactive-broken-hold``       ``H_ACTIVE`` after the read, every camera        ``make full``
   ``tb-table-broken``              table writes                                     ``tb-ci``
   ``tb-least-tx-cycle-negative``   ``H_ACTIVE`` at its bound, every camera          ``tb-ci``
   ``unit-tx-flush-late``           flush margin of the tx FIFO                      ``tb-ci``
   ``tb-bringup-negative``          the first command's ``I2C_DONE`` interrupt       ``make full``
   ``tb-geometry-negative``         the first live frame                             ``make full``
   ``tb-geometry-fsync-broken``     the first frame-sync pulse and its width         ``make full``
   ``tb-flicker-relock-broken``     ``ACTIVE_TILES`` in the first live frame after   ``make full``
                                    a relock, camera 2 alone
   ``unit-tx-broken``               underrun pulses in rows cut by a core reset      ``make test``
   ``unit-tone-broken``             tone RAM address                                 ``make test``
   ``unit-stats-broken-shown``      buffer collisions                                ``make test``
   ``unit-loader-late``             registers and tables loaded from the flash       ``make full``
   ``unit-rx-broken``               register comparisons (third copy)                ``make test``
   ``unit-link-broken``             relock with every pair, long frames              ``make test``
   ``tb-relock-long-frame-broken``  camera 2 live two frames after the contact,      ``make full``
                                    and no restart after it
   ``cdc-report-bad``               crossing bound, table, and open evidence         by hand
   ``io-timing-bad``                pin routing, report inputs and clock skew        by hand
   ``placement-report-bad``         placement inputs and regions                     by hand
   ================================ ================================================ ==================

The older negative targets (``tb-stats-negative``, ``tb-events-negative``,
``tb-reset-negative``, ``tb-reload-broken``, the self-test's planted faults, the
cell check's swapped RAM and the four-state broken copy) are described with their
cases.
