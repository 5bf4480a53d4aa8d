Design review
=============

The architecture plan was reviewed against the requirements before design work
by working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. Each row below is a fault that was shown with a failing case,
and the plan was corrected. Rows R9 to R12 come from a second review of the
corrected plan, rows R13 and R14 from working the arithmetic while writing the
specification, rows R15 and R16 from working the timing restart and the resets
through the RTL, and row R17 from the event cases of ``runs/tb-5.md``. Rows R18
to R26 come from closing release 1.0: place and route, the timing budgets of the
external interfaces, the crossing checks and a bring-up case written from the
interface guide alone. Rows L1 to L5 come from the review of the LED-flicker
mode's plan, and rows L6 to L10 from faults found while the mode was built. The
last column names the test or run that covers the row, or says that it does not
exist yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight gearboxes need eight SCLK dividers, but the device has two CLKDIVF per side, so cameras 0 and 1 need four of two.
     - critical
     - All four CLKDIVF go to the receivers. Each transmitter takes ECLK from its corner PLL's CLKOP and SCLK from CLKOS.
     - ``make io-check`` (``runs/io-check-1.md``): all eight gearboxes placed and routed on four seeds, ECLK to SCLK skew at each ODDRX2F; the whole design routes them too (``runs/pnr-1.md``)
   * - R2
     - A two-line header timeout fires in every vertical blanking, so every healthy camera is declared lost once a frame.
     - critical
     - The watchdog counts missing rows only inside the master active window. A row loss with the clock present goes back to alignment.
     - ``make tb-r2`` (``runs/tb-3.md``): three frames of 1,125 lines with 400-cycle lines, sensors at −100 ppm, the longest frame-sync latency, 12,960 rows matched, no gray row, no loss event
   * - R3
     - Quadrant regions leave camera 3 with 24 multipliers against at least 28, because the lower half has one DSP row.
     - major
     - Regions by side, cameras 0 and 1 left, 2 and 3 right, each pair splitting the middle DSP row (``flow/floorplan.py``).
     - ``runs/pnr-1.md``: 32 multipliers per camera, 64 of 84 on the left and 64 of 72 on the right; ``runs/pnr-5.md``: every clock met with the block RAMs and multipliers held in the side regions
   * - R4
     - A saturated LPD and a motion-scaled SPD give a zero weight sum, and the reciprocal is addressed at zero.
     - major
     - Priority select ahead of the divide: LPD saturation selects the SPD, an SPD at its floor selects the LPD, and the motion measure skips both.
     - model scenes ``sky`` and ``knee256`` (``runs/model-accuracy-1.md``), ``tests/model/test_merge.py``, ``make unit-merge``
   * - R5
     - Raw window sums differ in site count by phase, which gives a 2 × 2 pattern on a flat field, and the clear sum is zero in a black frame.
     - major
     - Per-phase count constants before the ratio, and the clear sum clamped to one.
     - model scenes ``flat_*`` and ``black``, ``tests/model/test_reconstruct.py``, ``make unit-recon``
   * - R6
     - 24-bit operands take two MULT18X18D each, 184 for the image against 156.
     - major
     - 18-bit mantissas with a per-pixel exponent in the reconstruction and the colour matrix.
     - synthesis counts per unit and for the whole design (``runs/pnr-1.md``): 128 multipliers
   * - R7
     - The clock-present toggle was inside the rx reset, so a dropped camera never saw its clock return.
     - major
     - The toggle is reset-free and the link monitor restarts the edge clock after 16 toggles.
     - ``make tb-cable_drop`` (``runs/tb-8.md``): the monitor ``LIVE`` 54 µs after a mid-row contact and 92 µs after a contact in vertical blanking, within two 72 µs frames, the other three cameras bit-exact and ``LIVE`` throughout
   * - R8
     - The calibration CRC is known only after the tables are written, so a corrupt image is already in use.
     - major
     - Two passes over the flash, CRC then write, nothing written on a CRC error, SPI writes refused while the loader runs.
     - ``make tb-loader`` (``runs/tb-6.md``): ``loader_corrupt`` (one flipped bit: one pass, nothing written, ``CRC_ERROR``, cameras gray), ``loader_boot`` (two passes, every register and table of the image in use), ``loader_spi_write`` (writes during the load refused). All three pass every check at deb8e2d
   * - R9
     - A clock pair that reconnects before a data pair gets its DELAYF trained on an open lane, and a loss with the clock present never retrains, so the camera stays gray.
     - major
     - Training is accepted only on a valid eye on all three lanes, and a failed training or alignment restarts from the edge clock after 64 lines.
     - ``make tb-staggered_reconnect`` (``runs/tb-8.md``): lane 2 80 lines after the clock pair, the monitor's ``TRAIN`` to ``RESTART`` retry 64 lines after training began, required by a ``retry`` check, and ``LIVE`` 98 µs after lane 2's contact
   * - R10
     - A control reset reloads registers into a live camera whose single-buffered tables came from another calibration.
     - major
     - A control reset holds every camera gray until the first frame start after a complete load. On a CRC error the cameras stay gray until the MCU enables them.
     - ``make tb-r10`` and ``make tb-r10-corrupt`` (``runs/tb-6.md``): ``r10_control_reset`` (gray rows with unchanged timing during the reload, live from row 0 of the first frame after it, image A on every later row, no row that mixes A and B), ``r10_corrupt`` (timing unchanged through the failed load, every camera gray with ``CRC_ERROR``, the reset geometry after the next apply). ``r10_control_reset`` passes every check at deb8e2d and ``r10_corrupt`` at decc141. ``loader_reload`` runs the same with ``COMMAND.RELOAD`` and passes every row check
   * - R11
     - Both merge weights can be zero in the weighted branch after fading or motion scaling, which gives a black pixel.
     - major
     - A zero weight sum selects the LPD, which is unsaturated in that branch, in the RTL and the model.
     - ``tests/model/test_merge.py``, ``make unit-merge`` (453 sites take the rule)
   * - R12
     - Releasing the ODDRX2F resets through an SCLK synchronizer while ECLK runs can start two lanes one ECLK cycle apart.
     - major
     - Stop ECLK at ECLKSYNCB, release all gearbox resets, restart ECLK from a fixed SCLK phase.
     - ``make io-sim`` lane-start assertion, which fails on the naive release (``make io-sim-naive``); silicon behaviour of STOP is not modelled
   * - R13
     - The transmitter reads 112.5 M pixels/s and the core writes 100 M/s, so a row started with the core's first pixel underruns after about 120 pixels.
     - major
     - The transmit strobe lags the core's first pixel of the row by 200 to 1,000 cycles, set by ``TX_CYCLE`` from the pipeline latency.
     - ``make tb-smoke`` and ``make tb-full-line`` count underruns
   * - R14
     - Quantized weights against a float reference miss 0.1% where the exposures differ by much, because the error is the weight step times the difference.
     - minor
     - Weights scaled in units of 1/256 after motion, the motion factor interpolated in U1.12, and the blend factor in U0.17.
     - ``make model-report`` (``runs/model-accuracy-1.md``)
   * - R15
     - A timing restart in mid-frame leaves the rows already read in the pipeline. They leave it after the restart, and the reconstruction and the live-flag queue lose step with the rows of the new frame, so a row can be sent with another row's camera-valid bit.
     - major
     - A restart also requests every camera's pipeline reset, which is taken at the apply point that the restart jumps to and flushes the tx FIFO's core side.
     - ``make unit-timing`` and ``unit-timing-mutants``; every short case restarts the timing while the default frame's rows are in flight, ``make tb-smoke`` and the event cases (``runs/tb-9.md``)
   * - R16
     - A control or device reset returns the geometry to 1080p, so a camera comes back only after a 33.3 ms default frame, and a top-level case of it takes about 35 minutes, so no case covered ``RESET.CONTROL``, ``rst_n`` or the first access after either.
     - major
     - ``COMMAND.RESTART_TIMING`` after the registers are written again. Each reset has its own case.
     - ``RESET.RX``: ``make tb-reset_rx``. ``RESET.PIPELINE``: ``make tb-reset_pipeline``. ``RESET.TX``: ``make tb-reset_tx``. ``RESET.CONTROL``: ``make tb-reset_control``. ``rst_n``: ``make tb-reset_device``. The first access after each: ``tb-reset_control``, ``tb-reset_device`` and ``tb-first_cycle_rx``, ``_pipeline`` and ``_tx``. Results in ``runs/tb-9.md``.
   * - R17
     - A row missing in mid-frame is zero in the plane, and the 5 × 5 window of the two rows on either side reads it, so those rows went out with camera valid set and wrong colour. The last rows read before each loss did the same.
     - major
     - ``rccb_recon`` and the model send every row whose window holds a gray row as gray, each with its own camera-valid bit. ``DROPPED_ROWS`` counts only the missing rows.
     - ``make unit-recon`` (gray cases, four planted faults in ``make mutants-recon``), ``make tb-dropped``, ``make tb-single_drop`` and the other event cases (``runs/tb-8.md``)
   * - R18
     - Seed 2 of the whole design misses camera 1's receive clock by 0.031 ns on the DELAYF training counter's eight-level compare, and the receiver's FIFO write enables, reset fan-out and training flags sit within 10% of the period on other seeds.
     - major
     - ``rx_train`` registers every count compare a cycle ahead and decodes its status flags from the registered state, and ``lvds_rx`` gives each of its parts its own registered reset. Each early compare is checked cycle for cycle against the expression it replaces in the unit testbench. The receive clocks are constrained at the fastest sensor clock, 300.03 MHz.
     - ``make unit-rx unit-rx-broken``, ``make ooc-rx`` (``runs/ooc-rx-3.md``), ``make pnr-seeds``, every clock on seeds 1 to 4 (``runs/pnr-9.md``, ``runs/release-1.md``)
   * - R19
     - A timing restart or a pipeline reset flushes the tx FIFO, and the row that it cuts sets ``TX_UNDERRUN``, so firmware sees the flag on every camera at every boot.
     - major
     - A missing word counts as an underrun only when the tx FIFO has not been flushed since the row's header was written and no flush starts before the row ends.
     - ``make unit-tx unit-tx-broken``, ``make tb-restart-status`` (CI) and ``tb-restart-status-broken``, a planted real underrun (``runs/tb-12.md``)
   * - R20
     - An apply that makes ``V_TOTAL`` larger lets the frame run on past the old end with no frame start, so no output row is sent for up to 2,044 lines (60.5 ms).
     - major
     - The line that holds the apply always ends its frame, so the new ``V_TOTAL`` takes effect from the next frame's line 0 and the longest gap is the normal vertical blanking.
     - ``make unit-timing unit-timing-mutants``, ``make tb-frame_grow``, ``make tb-r10-corrupt`` (``runs/tb-12.md``)
   * - R21
     - ``H_ACTIVE`` into each transmitter, the control side's table writes and the statistics double buffer had only the specification's argument that the value is static when read.
     - minor
     - Testbench checks: ``H_ACTIVE`` unchanged for 2,946 ns before each row start and one tx cycle after it, no table write while the camera is live, no statistics buffer quarter read within 20 ns of a write. The crossing report fails on a crossing without evidence.
     - ``make tb-hactive-broken`` and ``tb-table-broken`` (CI), ``tb-hactive-broken-hold``, ``unit-stats-broken-shown``, ``unit-loader-late``, ``make cdc-report-bad`` (``runs/tb-14.md``)
   * - R22
     - With run 8's routing the SPI MISO path from its flop to the pin is 4.070 ns on seed 2, over the 4.0 ns that the MISO budget allowed.
     - minor
     - The budget allows 3.0 ns in and 5.0 ns out, with the same total of 67.0 ns and margin of 18.0 ns. ``make io-timing`` checks every pin path of every seed against its budget.
     - ``make io-timing`` and ``io-timing-bad`` in ``make sta-reports`` (``runs/sta-2.md``)
   * - R23
     - Firmware written from the interface guide alone finds no way to tell that the image is ready, cannot take ``LOAD_DONE`` as an interrupt during the boot load, sees ``LOST`` and ``ROW_DROPPED`` set from power-on, and has no order from power-on to live video. Ten such gaps were found.
     - minor
     - The guide has a bring-up section with the order, the waits and the interrupt service pattern, and each gap is fixed where it occurs. The rules for ``FSYNC_LINE``, ``FSYNC_CYCLE``, ``FSYNC_WIDTH`` and ``TX_CYCLE`` at a geometry other than 1080p are only pointed to in the specification.
     - ``make tb-bringup`` and ``tb-bringup-negative`` (``runs/tb-15.md``)
   * - R24
     - A frame with a vertical blanking longer than the link monitor's 64-line training retry (12 active rows in 900 lines) keeps restarting the receiver after a reconnection, so the camera is not live two frames later.
     - major
     - After release 1.0 the monitor takes an expired retry only while the master timing reads active rows, so a receiver trained in the blanking waits for row 0. The specification's *Relock budget* bounds the relock at any ``V_TOTAL``. A relock that needs a retry stays within two frames only with 76 active rows or more at the 1080p line time.
     - ``make tb-bringup-long-blanking``, ``tb-relock-long-frame`` and its broken copy, ``unit-link`` and ``unit-link-broken`` (``runs/tb-18.md``)
   * - R25
     - After a timing restart with ``TX_CYCLE`` at 306, the first row start reads ``H_ACTIVE`` 2,986.52 ns after the settings copy changed it, while the specification said it is static for ``TX_CYCLE`` core cycles (3,060 ns), and the check required 3,000 ns.
     - minor
     - The value is static for (``TX_CYCLE`` − 8) core periods plus the wait for the first tx edge, at least 2,946 ns at the least ``TX_CYCLE`` of 302. The check's window and the crossing bound take that figure from one definition in the testbench. The routed delay is at most 10.98 ns.
     - ``make tb-bringup``, ``tb-hactive-broken``, ``cdc-report-bad`` (``runs/tb-17.md``, ``runs/release-1.md``)
   * - R26
     - On seed 1 of the release netlist nextpnr 0.11 places camera 2's transmit STOP flip-flop one column outside the region that the floorplan holds it in, without a warning.
     - minor
     - nextpnr's annealing refinement pushes held cells out of their region when it swaps. ``flow/floorplan.py`` runs again before routing and returns every held cell to its region (60 to 88 per seed in place and route 10).
     - ``make placement-report``, fails on seed 1 of the release (``runs/release-1.md``), passes on seeds 1 to 4 (``runs/pnr-10.md``); ``make placement-report-bad``
   * - L1
     - A site decision that selects *PS* only where *PS* exceeds *PL* fixes only the frames in which the LED is off. A 100 Hz LED at 50% duty and 1,000 e/ms, with a 1 ms LPD and an 11.1 ms SPD, gives *PS* of about 125 codes in its dark frames and leaves *PL* of about 250, weighted toward the LPD, in its lit frames, so the output steps between the two against a 5% bar.
     - major
     - In an active tile every site whose motion index reaches ``MARGIN``, with either sign, selects *PS* alone, in a priority-select entry after LPD saturation.
     - The unsaturated LED of the model scene ``led_100`` in ``make flicker-report``: active from frame 6, within 0.6% of the frame's float *PS* with the 20 ms SPD and 1.2% with 11.1 ms (``runs/flicker-2.md``, after the fix of row L10). The merge-level test of ``make unit-flicker`` finds *PS* alone at exactly the 4,096 sites of its active tile (``runs/ooc-flicker-1.md``). The top-level cases of ``runs/tb-22.md`` match every output word with the mode on
   * - L2
     - A tile active while at least three of its last eight frame bits are set turns off in exactly the frames that need it when the LED is dark in one frame of three, because such a frame's history holds only two set bits. The first activation came at frame 8.
     - major
     - Hysteresis. A tile becomes active on a recurrence (a set bit, a clear bit, a set bit) and stays active until its history is empty.
     - The LED ``third`` of ``led_100`` in ``make flicker-report``, active from frame 6 and within 0.0% of the frame's float *PS* from then on (``runs/flicker-2.md``). The walk's recurrence and hysteresis against the testbench's reference in ``make unit-flicker`` (``runs/ooc-flicker-1.md``)
   * - L3
     - An SPD exposure of 11.1 ms does not average the PWM. A 100 Hz LED at 10% duty integrates 2.0, 1.0 and 1.0 ms in three frames, so a flat-output bar fails with a perfect detector.
     - major
     - The scenes run at an SPD exposure of 20 ms, which holds whole periods at 100, 150, 400 and 2,000 Hz, and at 11.1 ms. The merged value of each LED is compared with the same frame's float *PS*, and the frame-to-frame bar applies at 20 ms, with the SPD's own variation reported.
     - The LED scenes at both SPD exposures in ``make flicker-report`` (``runs/flicker-2.md``: at most 3.3% frame-to-frame with the 20 ms SPD, the SPD's own 3.3%). The 11.1 ms exposure is not held to the variation bar
   * - L4
     - A veto on the balance of dark and bright sites in a tile passes slow edges and rejects PWM that fills a tile. The trailing edge of a bright object moving 10 sites per frame leaves about 190 LPD-dark sites per tile for 6 to 7 frames and no bright site, so about 10% of the tiles go active against a bar of 2%, and a 400 Hz LED at 50% duty filling a tile never sets its bit.
     - major
     - No veto within a frame. A tile needs two dark frames with a clear frame between them, which unlocked PWM gives and a passing edge does not. PWM locked or nearly locked to the frame rate and bands that fill a tile are outside the mode's reach, with their figures in the specification.
     - ``make flicker-report`` (``runs/flicker-2.md``): no false tile of 510 in ``edge_2``, ``edge_5``, ``edge_10`` and ``edge_20`` against the 2% bar. The tile-filling 400 Hz LED of ``led_band`` and the 90 Hz LED of ``led_locked`` are reported and not judged. The release 1.0 scene ``object``, whose disc wraps every 4.4 frames, activates 29 tiles on the paths of its shapes and none off them, which the specification treats as periodic motion (*Periodic motion*)
   * - L5
     - The detector as planned, with new 11-bit position counters, a 24-bit compare against the noise threshold, two counts with a ratio compare and a widened map of 32 entries, needs about 200 LUTs against the merge's growth limit of 116.
     - major
     - The site class reuses the motion index, one dark count per tile, one 18-bit word per tile in one DP16KD read and written once per span, and the detector synthesized out of context before the rest.
     - ``make synth`` holds every merge instance of the committed design to 1,281 LUTs, 1,977 flip-flops, 12 block RAMs and 9 multipliers in CI, and ``synth-limit-bad`` must fail. The whole design's merge is 1,274 to 1,278 LUTs and 1,902 flip-flops (``runs/release-3.md``). Out of context, ``make ooc-merge`` gives 1,369 LUTs against the 1,367 that it derives from release 1.0 and fails (``runs/ooc-flicker-3.md``, README known issue 20); it gave 1,360 when the detector was first built (``runs/ooc-flicker-2.md``)
   * - L6
     - A tile whose dark count sits near ``COUNT`` from frame to frame makes a recurrence by noise alone, so the frame bit sets and clears at random. With the plain threshold at ``COUNT`` 16, the edge scenes ``edge_2``, ``edge_10`` and ``edge_20`` left 4, 12 and 4 tiles active (``runs/flicker-1.md``, run 1).
     - major
     - A dead band. The frame bit sets at ``COUNT`` and, when the last frame bit was set, stays set down to half of ``COUNT``. With it the same scenes left 0, 0 and 1.
     - The walk's reference in ``make unit-flicker`` takes the dead band, and the merge testbench's ``dead_band`` copy must fail (``make unit-merge-flicker-bad``). ``make flicker-report`` finds no false tile on any scene with and without it at the defaults of row L10 (``runs/flicker-2.md``)
   * - L7
     - The count of active tiles for ``FLICKER_STATUS``, with its tally and status register, took 12 LUTs and 22 flip-flops, which left the merge above its growth limit.
     - major
     - The merge sends one pulse per tile that a walk leaves active, and each camera channel counts them outside the merge and takes the total at the next frame's first site.
     - ``make ooc-merge`` (``runs/ooc-flicker-1.md``) and the control block's broken copy ``flicker-sample-early`` in ``make unit-ctrl-mutants``. The top-level LED-flicker cases read ``FLICKER_STATUS`` of every camera in every frame (``runs/tb-22.md``), and ``make full-mutants`` finds the planted faults M10 and M12 of the camera channel's clear and count with them (``runs/mutants-1.md``)
   * - L8
     - The strict test *PS* > *PL* needs a zero test of the 24-bit difference beside its sign, and with the dead band's compare the merge no longer kept its growth limit.
     - minor
     - A site counts as dark at *PS* ≥ *PL*, the sign of the difference alone. A site with *PS* = *PL* exactly is rare enough to count either way.
     - ``make ooc-merge`` (``runs/ooc-flicker-2.md``) and the merge-level test of ``make unit-flicker``, which holds *PS* one code below *PL* outside the lit tile
   * - L9
     - An LED whose LPD is dark in almost every frame activates late or never. At 100 Hz and 10% duty with the 0.25 ms LPD a 4 × 4 LED is active by frame 8 from 39% of the start phases and takes up to 69 frames from others, and one that fills a tile's 64 rows from none.
     - minor
     - None. The specification states such LEDs outside the mode's reach, except from the start phases in its table, with their figures.
     - ``python3 -m model.flicker`` (the specification's activation table), the LEDs ``duty 10%`` and ``duty 10%, missed`` of ``led_100`` in ``make flicker-report``, where the missed one is reported and not judged (``runs/flicker-2.md``)
   * - L10
     - The sites in the two columns beside an unsaturated LED hold one LED site in their three-site motion sum, so their index passes ``MARGIN`` whenever the LED disagrees, with the background's sign. About half of them were dark in the frames in which the LPD caught the LED, so its frame bit never cleared and it never activated at ``COUNT`` 16 (``runs/flicker-1.md``).
     - major
     - A site is dark only where *PS* ≥ *PL* at the site and at each same-channel neighbour whose difference entered its sum, from the sign bits that the merge already forms. ``COUNT`` resets to 8, because a 4 × 4 LED now leaves about three dark sites per dark row.
     - ``make unit-flicker-sign-bad`` (a striped tile that the site's own sign counts, must fail), ``make flicker-report`` (``runs/flicker-2.md``: the unsaturated LED active from frame 6, no false tile on any scene), ``make ooc-merge`` (``runs/ooc-flicker-2.md``)

The parts built after the review have these top-level cases, each named in
``doc/verification.rst``: the sensor I2C masters ``make tb-i2c`` (write and read
back on every camera, a NACK, a stretch, a timeout, all four masters busy with
video running), the calibration loader ``make tb-loader`` and ``make tb-r10``
(R8, R10), the statistics ``make tb-stats`` (every entry of every camera after
each frame), the resets R16, and the full-length streams ``make tb-full-length``.

The SPI MISO margin at 5 MHz, sampled at 50 MHz through two flops, depends on the
MCU's setup time. ``doc/interface.rst`` states that figure as an assumption in
the SPI timing budget.
