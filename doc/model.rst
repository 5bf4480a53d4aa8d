Bit-exact model
===============

The Python package ``model/`` computes, from one camera's raw LPD and SPD codes
and its registers and tables, every word that the camera's output link must
carry. ``model/arith.py`` holds the pixel arithmetic of the specification
(merge, divide, reconstruction, tone curve and YUV) and ``model/regmap.py`` the
register map. The other modules are built on those two. The package needs
Python 3.11 and numpy only.

.. table:: Modules

   ================= ==================================================================================
   Module            Contents
   ================= ==================================================================================
   ``arith``         exact pixel arithmetic and the float reference of the merge (``merge_float``)
   ``regmap``        register and table map
   ``link``          sensor and output link words, serial bits, decoders, CRC-16/CCITT-FALSE
   ``align``         static and dynamic defects, SPD offset and black level of ``expo_align``
   ``pipeline``      ``run_frame``: registers and tables to the output words of one frame
   ``flicker``       LED-flicker tile map, dark sites, and the beat and noise figures of the specification
   ``tables``        default tables and their ``$readmemh`` files
   ``sensor``        split-pixel sensor parameters and noise variances
   ``scenes``        scene renderer
   ``widths``        a copy of the merge with the word lengths as parameters
   ``report``        merge accuracy report
   ``vectors``       testbench case folders
   ``smoke``         the model's own smoke check
   ================= ==================================================================================

Commands
--------

Run every command from the repository root.

.. table:: Make targets

   ===================== ============================================================================ ==========
   Target                Action                                                                       Time
   ===================== ============================================================================ ==========
   ``tables``            write the default tables to ``rtl/tables``                                   1 s
   ``tables-check``      fail unless ``rtl/tables`` equals a fresh generation                         1 s
   ``model-smoke``       link round trips, CRC, merge copy, gray rows, table and timing checks        1 s
   ``model-cases``       write the committed cases ``smoke`` and ``dropped_row`` to ``tests/cases``   2 s
   ``model-cases-check`` fail unless the committed cases equal a fresh generation                     2 s
   ``model-vectors``     write all four cases to ``build/model/cases``                                20 s
   ``model-report``      merge accuracy report at 1920 × 1080 to ``build/model/report``               6 to 8 min
   ===================== ============================================================================ ==========

``make test`` includes ``tables-check``, ``model-smoke`` and
``model-cases-check``. The smoke check also shows its checks failing on bad
input: it flips a pixel bit under the CRC, changes a table entry, shortens
``H_TOTAL`` and delays a sensor row past its read point, and expects each to be
caught.

The modules also run on their own:

.. code-block:: sh

   python3 -m model.tables --out rtl/tables
   python3 -m model.vectors --case smoke --out build/model/cases/smoke
   python3 -m model.report --width 960 --height 540 --scenes edge sky --no-plane

Frame pipeline
--------------

``pipeline.run_frame(lpd, spd, registers, tables, camera, frame_count,
dropped_rows)`` takes the raw codes of one frame (``V_ACTIVE`` × ``H_ACTIVE``),
a dictionary of register values by their ``regmap`` names and the six tables by
their lower-case names. It aligns both exposures, merges them, reconstructs RGB,
applies the tone curve and forms the {Y, C} words, and returns them with the
header, status and CRC word of every row. ``camera_registers()`` gives the
register defaults and ``with_fields()`` changes single fields.

A row listed in ``dropped_rows`` leaves the alignment as a row of zeros with the
gray flag, as the specification says of an incomplete ring slot. Its output
words are 0x8080 and its status has the gray bit set, and its two neighbours on
each side are reconstructed with that zero row in their window. While
``CAM_CTRL.ENABLE`` is clear every row is gray with camera valid clear. The
frame count in the status word is the ``frame_count`` argument, and the test
cases number their frames from 0.

The link module builds the words of a sensor row or an output row on each lane
and decodes them back from serial bits with any bit offset and lane skew. The
decoders check equal headers and trailers on all three lanes, the pixel count
and the CRC. Rows of ``H_ACTIVE`` pixels that are not a multiple of three are
refused, because the specification stripes three pixels per word.

LED-flicker detector
--------------------

``flicker.TileMap`` holds the 1,024 tile words of one camera. ``update(dark,
gray_rows, count)`` counts the dark sites of one frame in their tiles, skipping
gray rows, walks every tile row of the frame and returns ``ACTIVE_TILES``.
``active_sites(height, width)`` gives the sites whose tile is active, and
``words`` the packed 18-bit words, for comparison with the RTL's block RAM.
``clear()`` zeroes the map. ``flicker.dark_sites(detail, margin)`` takes the
``detail`` of a merge, which holds the whole motion index (``whole``) and the
dark sign (``dark_sign``) of every site: *PS* ≥ *PL* at the site and at each
same-channel neighbour whose difference entered its motion sum.
``TileMap(dead_band=False)`` sets the frame bit at ``COUNT`` alone, which the
report uses for a figure and the RTL never does.

``arith.merge(..., flicker=None)`` runs release 1.0. With ``flicker={"active":
sites, "margin": MARGIN}`` it selects *PS* alone, select code 4, at the active
sites whose whole index reaches the margin. The float reference takes the
bit-exact decision instead of making its own, so you pass it the mask of select
code 4:

.. code-block:: python

   detail = {}
   plane, select = arith.merge(*aligned, rows, cfg, table_set, detail=detail,
                               flicker={"active": tiles.active_sites(h, w), "margin": 16})
   reference = arith.merge_float(*aligned, rows, cfg, table_set, flicker=select == 4)
   active_tiles = tiles.update(flicker.dark_sites(detail, 16), gray_rows, 16)

``run_frame`` applies ``FLICKER_CTRL`` when you pass it a
``pipeline.FlickerDetector``, which keeps the tile map and the ``ENABLE`` of the
frame before. Pass the same detector for every frame of a camera. A rising
``ENABLE`` clears the map, and so does ``clear``, which you set for a clear that
the frame's own registers do not show: ``"counted"`` when it ended before the
frame's ``sof`` and ``"dropped"`` when the frame adds nothing.
``pipeline.apply_clear(registers)`` gives the outcome of a clear at the apply
point from ``H_TOTAL`` (counted from 1,200, dropped below 900) and refuses the
values between. ``FrameResult.active_tiles`` is ``FLICKER_STATUS`` after the
frame. Without a detector, ``run_frame`` refuses a set ``ENABLE``, so the mode
is never dropped silently. ``stats`` counts select code 4 as SPD alone, as
``out_spd_alone`` does.

``python3 -m model.flicker`` prints the beat of 90 to 2,000 Hz PWM LEDs against
the master frame and the share of sites that noise alone makes dark, the two
tables of the specification's LED-flicker section. ``--lpd-time``,
``--duties``, ``--phases`` and ``--frames`` change the run. It takes about 20 s.

Default tables
--------------

The weights follow the weighted-sum composition of the HDRchitecture thesis
(*HDRchitecture: Real-time Quantigraphic High Dynamic Range Imaging*,
Composition with Weighted-Sum), with pixel-indexed weight tables and sigmoid
fades as in its weighting schemes, and with weights set by the noise of each
normalized exposure. For a code *y* above black, the variance in codes squared is
*v*\ (*y*) = *y* / *g* + (σ\ :sub:`read` / *g*)\ :sup:`2` + 1/12, with the
conversion gain *g* in electrons per code. The normalized exposures *PL* and
*PS* then have variances in the ratio *v*\ :sub:`L`\ (*x*) to
*R*\ :sup:`2` *v*\ :sub:`S`\ (*y*) at one radiance, *x* = *R y*, with *R* the
sensitivity ratio.

Inverse-variance weights would give the SPD about 1% of the LPD weight in the
weighted band, which is one or two LSB of a 9-bit table. Both weights are
therefore multiplied by *v*\ :sub:`L`\ (*R y*) at their radiance, which cancels
in the weighted sum. The LPD table is then its fade alone, and the SPD table
carries the variance ratio with 6 to 8 LSB in the weighted band.

.. table:: Table contents (``model/tables.py``)

   ============== ============================================================================================
   Table          Entry
   ============== ============================================================================================
   ``LPD_WEIGHT`` 511 / (1 + exp((*c* − (``LPD_SAT`` − 280)) / 40)), rounded, 0 from ``LPD_SAT``
   ``SPD_WEIGHT`` 511 *v*\ :sub:`L`\ (*R y*) / (*R*\ :sup:`2` *v*\ :sub:`S`\ (*y*)) / (1 + exp(``SPD_FLOOR`` + 4 − *c*)),
                  rounded, 0 up to ``SPD_FLOOR``
   ``NOISE``      *T* = 2σ of *PL* − *PS* at code 16 *j* + 8, clipped to 257 to 262,143, and
                  *T*\ :sub:`inv` = round(2\ :sup:`26` / *T*)
   ``MOTION``     round(256 exp(−(*i* / 32)\ :sup:`2`)), *i* = 0 to 256
   ``TONE``       round(4,095 ln(1 + *v* / 64) / ln(1 + 2\ :sup:`25` / 64)), *v* the linear value of the entry
   ``DEFECT``     512 zero entries, an empty list
   ============== ============================================================================================

The LPD fade is below half an LSB at ``LPD_SAT`` − 1, so the hand-over to the
SPD alone at saturation has no step. The SPD fade reaches half its weight four
codes above the floor. The motion factor is one at no excess, 0.78 at one
threshold of excess (*i* = 16) and zero from *i* = 80. The threshold is clipped
at 257 because *T* = 256 would give *T*\ :sub:`inv` = 2\ :sup:`18`, which does not
fit 18 bits. The defaults use *R* = 64 and the sensor below, and
``tables.default_tables(sensor)`` gives the tables of another sensor.

``make tables`` writes one file per table, named after the table in lower case
(``lpd_weight.hex``). The first line is a comment naming the command, and each
further line holds one entry in hexadecimal, nine digits for the 36-bit defect
and noise tables and three for the others.

Sensor and scenes
-----------------

The renderer passes a linear radiance map through both photodiode responses.
Radiance is given in LPD electrons per millisecond at a clear site, and each CFA
site sees the scene's linear r, g and b through its spectral factors. Motion is
integrated over each exposure in steps of 0.625 ms. Charges get shot noise and
the full-well clip, then read noise, and are quantized to codes clipped to
0x001 to 0xFFE. Every frame has its own noise seed, and the hot and dead sites
are fixed for the sensor.

.. table:: Sensor defaults (``model/sensor.py``)

   ============================== ==================================================================
   Parameter                      Value
   ============================== ==================================================================
   Sensitivity ratio *R*          64 (256 in ``knee256``)
   LPD exposure                   10 ms
   SPD exposure                   2.5 ms, ending with the LPD exposure
   Full well, LPD and SPD         16,000 electrons each
   Conversion gain                4 electrons per code
   Black level                    64 codes
   Read noise, LPD and SPD        2.5 and 3.5 electrons
   Hot and dead sites             10\ :sup:`-5` of the sites each, per exposure
   Hot site                       800 to 3,000 codes added
   Spectral factors               (0.42, 0.05, 0.01) at R sites, (0.35, 0.36, 0.29) at C sites and
                                  (0.01, 0.06, 0.38) at B sites, for linear r, g and b
   ============================== ==================================================================

The LPD saturates at 1,600 electrons per ms. The SPD rises above its floor
(8 codes over black) at 205 electrons per ms and saturates at 102,400 for
*R* = 64. The ratio 256 is sent as ``RATIO`` = 0xFFFF (255.996), the register's
largest value.

.. table:: Scenes (``model/scenes.py``), radiance in electrons per ms

   ================ ==================================================================== =========================================
   Scene            Content                                                              Regions
   ================ ==================================================================== =========================================
   ``tunnel``       tunnel walls at 0.25, road at 3, lamps at 3,000, an exit of sky at   wall, road, lamps, glare, exit sky,
                    60,000 and ground at 6,000, glare from 1,200 at the opening, a glint exit ground, glint
                    at 250,000 (120 dB)
   ``headlights``   night road at 0.8, two lamps at 400,000 with a halo through the knee lamps, inner halo, outer halo, road, sky
   ``patches``      24 colour patches in shade (600) and in sun (6,000)                  shade chart, sun chart, background
   ``edge``         an edge moving 4.3 pixels per ms at 1,080 rows, from 2 to 1,200      dark side, bright side, bright side
                    above the middle and to 12,000 below it                              saturated, edge band, edge band saturated
   ``object``       a disc at 30,000 moving over 300, a sign at 1,000 moving over 3      background, object, object trail, sign,
                                                                                         sign trail
   ``sky``          static sky at 150,000 to 300,000, clouds at 25,000, buildings        sky, clouds, buildings
   ``knee256``      ratio 256, a logarithmic ramp from 300 to 6,000 across the frame     LPD only, knee, SPD only
   ``black``        no light                                                             frame
   ``flat_low``     flat white at 100                                                    the four CFA phases: R sites, C sites on
                                                                                         even rows, C sites on odd rows, B sites
   ``flat_mid``     flat white at 800                                                    the four CFA phases
   ``flat_knee``    flat white at 1,500                                                  the four CFA phases
   ``flat_high``    flat white at 20,000                                                 the four CFA phases
   ================ ==================================================================== =========================================

``sky`` and ``knee256`` are the static saturated area and the knee band at ratio
256 of review row R4. ``black`` and the four flat scenes cover R4 and R5. Any
frame size works, and a window crops a larger frame so that small test frames
show the middle of the scene: ``scenes.render("edge", 1920, 1080,
window=(536, 926, 8, 66))``.

Merge accuracy report
---------------------

``make model-report`` renders every scene at 1920 × 1080, aligns it with the
default registers and merges it twice, with ``arith.merge`` and with
``arith.merge_float`` on the same tables. A pixel is counted when the float
merged value is at least 64 plane units (4 LPD codes), which is the noise floor
of the report. A pixel misses when its relative error exceeds 0.1%. For every
scene and region the report gives the pixel count, the largest and the 99.9th
percentile relative error and the misses, and it lists every region that misses
with the cause of each miss.

The report then narrows each of four word lengths by one to four bits, keeping
the others at the contract's values:

* the scaled weights, 17 bits (the 9-bit table entry and 8 fraction bits),
* the blend factor α, 17 bits,
* the reciprocal seed index, 9 bits,
* the motion factor, 12 fraction bits.

Every narrowed merge is run on the scenes and on a code plane, which holds
every LPD code against 1,407 SPD codes (all below 1,024 and every eighth above)
at ratios 64 and 256. In the code plane each pair has both same-channel
neighbours equal to it (three usable sites) or saturated (one usable site), so
the plane contains the pairs that only motion brings. A width meets the bar with
margin when its worst scene error is at most half the bar, no scene misses, and
the code plane shows no miss beyond those of the contract's widths. The report
also gives the reciprocal's largest error over every 18-bit divisor for each
seed width, the merged noise of flat scenes with 9, 8 and 7-bit weight tables,
and the reconstruction of the noise-free flat scenes at each CFA phase.

``build/model/report/report.md`` holds the tables and ``figures.json`` every
figure. The run that set the word lengths is recorded in
``runs/model-accuracy-1.md``.

Test cases
----------

``python3 -m model.vectors --case NAME --out DIR`` writes a case folder in the
layout of the specification's section Model files. Each camera renders its own
scene cropped to the case's active size from the middle of a 1920 × 1080 frame.

.. table:: Cases

   ================ ============ ========= ========= =========== ====== =============================================
   Case             Active       H_TOTAL   V_TOTAL   TX_CYCLE    Frames Covers
   ================ ============ ========= ========= =========== ====== =============================================
   ``smoke``        66 × 8       420       14        308         3      four scenes, PREFER_SPD, SPD offsets of +2 and
                                                                        −2, defects with and without correction, a
                                                                        static defect list, clocks −100 to +100 ppm
   ``full_line``    1920 × 6     2,960     12        1,024       2      full lines at the default line timing
   ``r2_blanking``  48 × 1080    400       1,125     306         3      two frame boundaries at full frame height,
                                                                        every sensor at −100 ppm with a frame-sync
                                                                        latency of 1.6 lines (R2)
   ``dropped_row``  48 × 12      400       18        306         2      a row missing in both exposures and a row
                                                                        missing its SPD half, each a gray row
   ================ ============ ========= ========= =========== ====== =============================================

``smoke`` and ``dropped_row`` are committed in ``tests/cases``. The other two are
8 MB and 1.3 MB and are written by ``make model-vectors``. ``H_ACTIVE`` is a
multiple of six in every case, because the link stripes pixels over three lanes
and the rx FIFO packs two pixels per entry.

The geometry of a case is derived as follows and checked by the case writer,
which stops on any violation:

1. The core needs ``H_TOTAL`` ≥ ``H_ACTIVE`` + 200.
2. ``TX_CYCLE`` lies between 300 + ⌈``H_ACTIVE`` / 9⌉ and 1,024. The 300 cycles
   cover the merge, reconstruction and tone pipelines (under 0.1 line at
   1080p), and ``H_ACTIVE`` / 9 is the lead that the transmitter, draining 1.125
   words per core cycle against the core's one, gains over a row. The upper
   limit keeps the prefill within the 1,024-word transmit FIFO.
3. The output row must end before the next strobe: ``H_TOTAL`` ≥ ``TX_CYCLE`` +
   ⌈(11 + ``H_ACTIVE`` / 3) × 4 × 2/3⌉ + 16. An output row is 11 + ``H_ACTIVE`` / 3
   words of 16 bits per lane at 4 bits per tx SCLK, so 2,604 tx cycles or 1,736
   core cycles carry 1,920 pixels.
4. A sensor line must hold both rows: ``H_TOTAL`` ≥ 4 (9 + ``H_ACTIVE`` / 3) + 16,
   which is 2,612 at 1,920 pixels.
5. At each camera's clock offset and frame-sync latency, every sensor row must be
   complete at its read point (the start of master line *r*), and row *r* + 3 must
   not start before the read of row *r* ends. ``case.json`` lists the smallest
   margin of each camera.

``H_TOTAL`` is the smallest multiple of 20 that meets rules 1, 3 and 4 with
``TX_CYCLE`` at the low end of rule 2, unless the case sets both, as
``full_line`` does with the defaults. ``FSYNC_LINE`` is ``V_TOTAL`` − 3, and
``FSYNC_CYCLE`` and ``FSYNC_WIDTH`` are the defaults scaled to ``H_TOTAL``.

.. table:: ``case.json``

   ======================== ==========================================================================
   Key                      Contents
   ======================== ==========================================================================
   ``name``, ``text``       case name and what it covers
   ``geometry``             the frame registers, lower case
   ``timing``               the figures of the geometry rules and the ring margins
   ``frames``               number of frames of every camera
   ``frame_count_first``    frame count in the status word of frame 0
   ``clock_ppm.sensors``    clock offset of each sensor in ppm
   ``lane_skew_ps``         skew of each lane of each sensor
   ``fsync_latency_lines``  start of sensor row 0 after the frame-sync edge, in line times
   ``cameras``              scene of each camera
   ``register_writes``      [address, data, name] with every camera disabled
   ``enable_writes``        the ``CAM_CTRL`` writes that enable the cameras
   ``events``               ``drop_row`` events: camera, frame, row and exposure (``lpd``, ``spd`` or
                            ``both``)
   ``files``                ``lpd``, ``spd`` and ``out`` file names by camera and frame, and ``tables``
   ======================== ==========================================================================

The testbench must apply ``register_writes``, then the table writes of
``tables.hex``, then ``enable_writes``, because table writes are refused while a
camera is enabled.

LED-flicker scenes
------------------

``model/flicker_scenes.py`` renders sequences of 30 frames in the flicker
setting of the specification (LED-flicker mode, Flicker setting), in which the
SPD is exposed for longer than the LPD. Each row of the sensor has its own
exposure windows (rolling shutter), and a PWM-driven light is integrated exactly
over its waveform inside each window.

.. table:: Flicker setting

   ============================== ==================================================================
   Parameter                      Value
   ============================== ==================================================================
   Line time *T*\ :sub:`L`        29.6 µs, ``H_TOTAL`` = 2,960 core cycles (``flicker.LINE_TIME``)
   Frame period *T*\ :sub:`F`     1,125 lines, 33.300 ms (``flicker.FRAME_TIME``)
   LPD exposure                   0.25 ms, the specification's
   SPD exposure                   20 ms, and 11.1 ms for the LED scenes, ending with the LPD
   Sensitivity ratio *R*          64, so the release 1.0 registers and tables apply unchanged
   Other sensor parameters        as in the sensor defaults above
   ============================== ==================================================================

The master timing sets the frame, so the renderer uses its 29.6 µs line and not
the 29.63 µs of exactly 30 frames per second. The difference is what makes 90
and 150 Hz nearly locked rather than locked, and gives 2,000 Hz a five-frame
cycle (specification, Beat of a PWM against the frame).

At *R* = 64 the SPD collects *T*\ :sub:`LPD` / *R* electrons per LPD electron
per millisecond of the LPD exposure, whatever its own exposure, so *PS* and
*PL* stay on one scale. The LPD saturates at ``LPD_SAT`` = 4,000, that is
15,744 electrons or 63,000 electrons per ms at a clear site, and the SPD rises
above its floor of 8 codes (32 electrons) at a mean of 8,192 electrons per ms. A
light whose mean stays below that floor gives no usable site, so the detector
cannot see it. The LED peaks below are set so that a 4 × 4 LED's own SPD shot
noise stays well under the 5% variation bar, which then measures the merge and
not the light.

Windows and row times
~~~~~~~~~~~~~~~~~~~~~

Row *r* of frame *k* ends both exposures at

   *t*\ :sub:`end` = *k* *T*\ :sub:`F` + *r* *T*\ :sub:`L` + *T*\ :sub:`LPD`

in ms, so its LPD window is [*t*\ :sub:`end` − 0.25, *t*\ :sub:`end`] and its
SPD window [*t*\ :sub:`end` − *T*\ :sub:`SPD`, *t*\ :sub:`end`]. Row 0 of frame 0
therefore starts its 20 ms SPD 19.75 ms before time 0. A frame smaller than
1,920 × 1,080 is read out as the first rows of a 1080p frame, at the same line
time and frame period.

PWM and light integral
~~~~~~~~~~~~~~~~~~~~~~

A light is a rectangle of *w* × *h* sites with its left edge at
*x*\ (*t*) = *x*\ :sub:`0` + *v* *t* / *T*\ :sub:`F` (*v* in sites per frame, to
the right) and its top at *y*\ :sub:`0`. A PWM light of frequency *f*, duty *d*
and phase φ is on while frac((*t* − φ) *f*) < *d*, so it rises at φ + *n* / *f*
and stays on for *d* / *f*. A steady light is on throughout.

Site (*r*, *c*) covers [*c*, *c* + 1] × [*r*, *r* + 1]. The light covers the
share *Y*\ (*r*) *X*\ (*c*, *t*) of it, with

   *Y*\ (*r*) = clip(min(*r* + 1, *y*\ :sub:`0` + *h*) − max(*r*, *y*\ :sub:`0`), 0, 1)

   *X*\ (*c*, *t*) = clip(*x*\ (*t*) + *w* − *c*, 0, 1) − clip(*x*\ (*t*) − *c*, 0, 1).

Because *x*\ (*t*) is linear, the time integral of each clip term over an
interval [*t*\ :sub:`1`, *t*\ :sub:`2`] is
(*F*\ (*u*\ (*t*\ :sub:`2`)) − *F*\ (*u*\ (*t*\ :sub:`1`))) / (*v* / *T*\ :sub:`F`),
with *u* the clipped argument and *F*\ (*u*) = 0 below 0, *u*\ :sup:`2` / 2 from
0 to 1, and *u* − 1/2 above 1. The renderer cuts each window into the light's
on-intervals and sums these integrals, which gives, per site and window, the
covered time *C* and the covered on-time *P*. A site with spectral factor
*s* (``SPECTRAL`` times the colour) then collects

   *q* = *s*\ :sub:`bg` *B* (*T* − *C*) + *s*\ :sub:`light` (*b* *C* + *p* *P*)

LPD electrons, with *B* the background (a textured 6,000 electrons per ms), *b*
the light's rate while off (800 for an LED housing), *p* its rate while on and
*T* the window. The SPD's charge is the same integral over its own window times
``spd_area``. Shot noise, full well, read noise, codes and the sensor's fixed
hot and dead sites follow the release 1.0 renderer. ``tests/model/test_flicker.py``
checks the integral of a moving PWM light against 20,000 samples per window.

Beats
~~~~~

Each row sees the PWM at a phase that advances by frac(*f* *T*\ :sub:`F`)
periods per frame, which the specification tabulates. The renderer adds two
consequences of the windows. The 20 ms SPD holds 2, 3, 8 and 40 whole periods
at 100, 150, 400 and 2,000 Hz and sees the mean, while the 11.1 ms SPD holds
1.11 periods at 100 Hz and does not (review row L3). A PWM period spans
337.8 rows at 100 Hz, 84.5 at 400 Hz and 16.9 at 2,000 Hz, so a 16-row LED at
2,000 Hz and a 64-row LED at 400 Hz hold a dark band in every frame. The
report's pattern column shows, per frame, whether every row of an LED is dark in
the LPD (less than 90% of the on-time of its mean, the specification's rule),
none is, or some are.

Scenes
~~~~~~

The LED scenes are 640 × 384 sites (10 × 6 tiles), which holds every LED with
tiles to spare, and each LED sits in its own tile unless it is meant to cross a
tile edge. The edge scenes are 1,920 × 1,080, because their bar is a share of
the frame's tiles. The release 1.0 scenes run in the flicker setting at
1,920 × 1,080 too. At 960 × 540 the windows of ``sky`` are two or three sites
wide, the dynamic defect correction takes single lit windows out of the LPD and
not of the SPD, so a trial at that size activated tiles on a static scene
(``runs/flicker-1.md``). Rates are in electrons per ms at a clear site for
white, and phases in ms.

.. table:: LED-flicker scenes (``flicker_scenes.SCENES``)

   ============== ========================== ======= ===== ========= ===== ==========================================
   Scene          Light (w × h sites)        *f* Hz  Duty  Peak      Phase Notes
   ============== ========================== ======= ===== ========= ===== ==========================================
   ``led_100``    third (16 × 16)            100     50%   160,000   1.875 dark in one frame of three (L2)
                  unsaturated (16 × 16)      100     50%   48,000    1.875 unsaturated in the LPD (L1)
                  small (4 × 4)              100     40%   1,000,000 2.5
                  duty 10% (24 × 24)         100     10%   400,000   5.625 caught in one frame of three
                  duty 10%, missed (24 × 24) 100     10%   400,000   0     never caught, outside the reach
                  edge (4 × 4)               100     50%   800,000   1     two columns on each side of a tile edge
                  corner (16 × 16)           100     40%   160,000   1     across the corner of four tiles
                  small corner (4 × 4)       100     50%   800,000   1     at a tile corner, outside the reach
                  switched on (16 × 16)      100     40%   160,000   3     dark until frame 10
   ``led_400``    16 × 16                    400     50%   160,000   0
                  8 × 8                      400     35%   320,000   0
                  32 × 8                     400     10%   1,000,000 0.312
                  4 × 4                      400     25%   1,600,000 0
                  16 × 16, 25%               400     25%   400,000   0     bands in every frame, outside the reach
   ``led_2000``   10% (4 × 4)                2,000   10%   4,000,000 0
                  25% (4 × 4)                2,000   25%   1,600,000 0
                  50% (4 × 4)                2,000   50%   800,000   0
                  16 × 16                    2,000   10%   400,000   0     bands in every frame, outside the reach
   ``led_locked`` 90 Hz (16 × 16)            90      50%   160,000   2     nearly locked, outside the reach
                  150 Hz (16 × 16)           150     30%   160,000   1     nearly locked, outside the reach
   ``led_band``   tile (64 × 64 on one tile) 400     50%   160,000   0     bands fill the tile, outside the reach
   ``led_moving`` 16 × 16, 2 sites per frame 100     50%   160,000   2     moves into new tiles, outside the reach
                  8 × 8, 5 sites per frame   400     40%   160,000   0.3   moves into new tiles, outside the reach
   ``edge_2`` to  object (320 sites wide,    steady        48,000          no LED, moving 2, 5, 10 or 20 sites per
   ``edge_20``    full height)                                             frame over the background
   ============== ========================== ======= ===== ========= ===== ==========================================

``flicker_scenes.render(scene, frame, spd_time, width, height)`` returns the raw
codes of one frame. A larger frame keeps the LEDs where they are, so the merge
testbench can take 12 frames of ``led_100`` at 1,920 × 1,080 with

.. code-block:: sh

   python3 -m model.flicker_scenes --scene led_100 --frames 12 --width 1920 --height 1080 --out DIR

which writes ``lpd_NN.npy`` and ``spd_NN.npy`` per frame.
``flicker_scenes.render_release(name, frame, spd_time, width, height)`` renders
a release 1.0 scene in the flicker setting, with each row of a moving scene
delayed by its line time (``scenes.render(..., line_time=...)``). Its motion
keeps the release 1.0 time base of 1/30 s per frame.

LED-flicker report
------------------

``make flicker-report`` runs every LED scene at both SPD exposures and every
other scene at 20 ms through alignment, the detector and the merge, and writes
``build/model/flicker/report.md`` and ``figures.json``. It runs MARGIN and COUNT
at the reset values of ``FLICKER_CTRL`` (``--margin`` and ``--count`` override
them) and takes 6 processes (``FLICKER_JOBS``). ``--sweep`` adds the activation
frames and false tiles of other MARGIN and COUNT values from the same runs.

Each frame is merged with the active map that the walks of the earlier frames
left (mode on) and without it (mode off), and the mode-off merge is compared bit
for bit with the merge of release 1.0, which the report loads from the release
commit with ``git show``. While no tile is active the mode-on merge is not run
again, because the specification makes it equal to the mode off. The float
reference takes the mode-on merge's select-4 mask. The
report exits with status 1 and prints each scene and LED that misses a bar,
and with status 3 if it could not complete. For every scene it also gives the
most dark sites of one tile in one frame and the false tiles of a second map
without the dead band.

.. table:: Bars of the flicker report

   ==================== ==========================================================================
   Bar                  Rule
   ==================== ==========================================================================
   Activation           every tile that holds a site of the LED is active in the decisions of
                        every frame from the eighth after the LED reached that tile
   Merged value         from the first frame with all its tiles active, the LED's mean merged
                        value is within 5% of the mean float *PS* of the same frame and sites
   Variation            with the 20 ms SPD, the largest change of that mean between consecutive
                        frames is at most 5%, and larger with the mode off
   False tiles          no active tile on a static scene without LEDs, at most 2% of the tiles
                        with moving edges, counted after each frame's walks. In a periodic
                        scene only the tiles off its shapes' paths count
   Merge accuracy       no pixel above 64 plane units more than 0.1% from the float reference,
                        mode on and off
   Release 1.0          mode off equal to release 1.0 in plane and select, every frame
   ==================== ==========================================================================

An LED's sites are those it covers for at least half of the LPD window. A tile
holds no LED when no LED reaches any of its sites in either window, widened by
two columns on each side for the motion sum. LEDs outside the mode's reach as
the specification states it (nearly locked, bands over the LED in every frame, a
start phase the LPD never catches, a 4 × 4 LED at a tile corner, an LED moving
into new tiles) are reported with their figures and not judged. A within-reach
LED whose pattern shows no frame with every row caught, or none with a dark row,
is reported as a fault of the scene.

The release 1.0 scene ``object`` is periodic: its disc jumps back every 4.4
frames and its sign every 5.3 frames, so its tiles see a recurring disagreement
that the mode is meant to catch (specification, LED-flicker mode, Periodic
motion). The report finds the tiles that either shape reaches in either exposure
of any frame, sampled every four sites and widened by the motion sum's reach
(``flicker_report.path_grid``), reports how many of them are active, and holds
only the other tiles to the moving-edge bar.

The accuracy bar uses the noise floor of the merge accuracy report, 64 plane
units. Every accuracy miss of the flicker scenes lies between 64 and 500 units,
above that floor, so each one stays a miss. There half a unit of rounding is more
than 0.1%, and the report counts those misses apart to show the cause.

.. table:: Make targets of the flicker report

   ======================= ========================================================================= ===========
   Target                  Action                                                                    Time
   ======================= ========================================================================= ===========
   ``flicker-report``      every scene, report in ``build/model/flicker``                            20 min
   ``flicker-report-bad``  ``led_100`` for 12 frames at COUNT 511, must exit 1 naming the LED        15 s
   ``flicker-test-bad``    20 broken copies of the detector, merge and renderer, each must fail a    30 s
                           test of ``tests/model/test_flicker.py``
   ======================= ========================================================================= ===========

The first runs of the report, with their misses and a sweep of MARGIN and COUNT,
are recorded in ``runs/flicker-1.md``, which also gives their time of 15 to 20
min, and the run with the dark sign of the neighbours in ``runs/flicker-2.md``.

What the model does not cover
-----------------------------

The model gives the words of every row and not their timing. Link monitor states,
relock, resets and I2C are not modelled. The case writer carries an LED-flicker
detector for every camera. It takes ``FLICKER_CTRL`` per frame from the writes of
the LED-flicker cases and turns their pipeline resets and relocks into clears,
but the frame of a relock is given by the case, and timing restarts and control
resets are not turned into clears. The statistics are (``model/stats.py``),
and the calibration image is generated and checked by ``model/calib.py``, but the
loader's timing is not. The merge
report measures the merge only. The accuracy of the reconstruction's ratio
divide is not measured, apart from the flat-field phase check.
