Floorplan
=========

The floorplan follows the pins. Cameras 0 and 1 have their LVDS banks on the
left edge of the LFE5U-85F and cameras 2 and 3 on the right (``doc/pinout.rst``),
so each camera's block RAMs and receiver logic are held in a region on its own
half of the device. Each unit's multipliers, with the flip-flops that feed them
and take their products, are held in a band around one DSP row of that half. The
four transmit STOP flip-flops are held beside their edge clock synchronizers,
and the first flip-flop of each SPI input beside its pad. Every other cell is
placed freely by nextpnr.

The floorplan is ``flow/floorplan.py``, which ``make pnr`` and ``make pnr-seeds``
pass to nextpnr-ecp5 twice, with ``--pre-place`` and with ``--pre-route``. Before
placement it creates the regions with ``createRectangularRegion`` and holds cells
in them with ``constrainCellToRegion``. Before routing it moves every held cell
that placement left outside its region back in (*Returning strays*). A region
only keeps the cells held in it inside. It does not keep other cells out.

Device columns and rows
-----------------------

Coordinates are nextpnr's tile columns (X0 to X126) and rows (Y0 to Y95), with Y0
at the top. The logic fabric spans X2 to X124 and Y2 to Y93. The hard blocks
lie in rows across the whole width. The site counts in this document are from
nextpnr-ecp5 0.11.1's BEL list, as ``make placement-report`` writes them
(``runs/floorplan-1.md``).

.. table:: Hard-block rows of the LFE5U-85F

   ============ ====================== ============== ===============
   Block        Rows                   Sites, X ≤ 62  Sites, X ≥ 63
   ============ ====================== ============== ===============
   MULT18X18D   Y10, Y34, Y58          27 per row     25 per row
   DP16KD       Y22, Y46, Y70, Y82     27 per row     25 per row
   ============ ====================== ============== ===============

The upper half (Y0 to Y47) has two multiplier rows and the lower half one, so
quadrant regions split at Y47 would leave each lower camera with 27 or 25
multipliers against the 32 it uses. The regions of one side therefore overlap
on Y30 to Y48, and both cameras of a side can use the multiplier row at Y34 and
the block RAM row at Y46.

Camera regions
--------------

.. table:: Camera regions (``REGIONS`` in ``flow/floorplan.py``, bounds inclusive)

   ========= =========== ========== ============ ================
   Region    Columns     Rows       DP16KD sites MULT18X18D sites
   ========= =========== ========== ============ ================
   camera0   X0 to X62   Y0 to Y48  54           54
   camera1   X0 to X62   Y30 to Y94 81           54
   camera2   X63 to X125 Y0 to Y48  50           50
   camera3   X63 to X125 Y30 to Y94 75           50
   ========= =========== ========== ============ ================

Each region holds these cells of its camera (names under
``gen_camera[i].channel``):

- every DP16KD of the camera, so its block RAMs sit beside its pins and never
  take the other side's sites,
- every cell of the receiver (``.receiver.`` in the name), because the
  receiver's DELAYF training compares and its reset fan-out missed the 150 MHz
  receive clock on every seed when the receiver was free (``runs/pnr-7.md``).

The right regions end at X125, so the edge clock cells of cameras 2 and 3 at
X126 lie outside them. The pins fix those cells, and the floorplan does not hold
them.

The multipliers are held more tightly, in the bands of the next section, which
lie inside the camera regions.

Multiplier rows
---------------

Every multiplier of the design is registered on both sides in the fabric, so
each one sits between two rows of flip-flops. With the multipliers held only in
the camera region, the placer put some of them a DSP row away from both their
operand and their product registers. In the release run, camera 3's tone
multiplier sat at X97/Y34 with its operand and product flip-flops around Y76,
which gave 6.07 ns of routing on a one-level path (3.15 ns on the route to the
multiplier alone) and the worst core path of seed 1 (``runs/pnr-10.md``).
Each unit therefore takes one DSP row, and its multipliers and every flip-flop
that drives a multiplier operand or takes a product bit are held in a band of
rows around it. The band lies inside the camera region, so these cells still
count as held in the region.

.. table:: DSP row bands (``MULTIPLIER_BANDS`` and ``MULTIPLIER_ROWS`` in ``flow/floorplan.py``)

   ============ =========== ========== ======= ====================================== ================
   Band         Columns     Rows       DSP row Units                                  Multipliers held
   ============ =========== ========== ======= ====================================== ================
   left_upper   X0 to X62   Y2 to Y18  Y10     camera 0 reconstruction and tone       23 of 27
   left_middle  X0 to X62   Y30 to Y42 Y34     cameras 0 and 1 merge                  18 of 27
   left_lower   X0 to X62   Y50 to Y66 Y58     camera 1 reconstruction and tone       23 of 27
   right_upper  X63 to X125 Y2 to Y18  Y10     camera 2 reconstruction and tone       23 of 25
   right_middle X63 to X125 Y30 to Y42 Y34     cameras 2 and 3 merge                  18 of 25
   right_lower  X63 to X125 Y50 to Y66 Y58     camera 3 reconstruction and tone       23 of 25
   ============ =========== ========== ======= ====================================== ================

The reconstruction (18 multipliers) and tone stage (5) of one camera fill 23 of
a row's 25 or 27 sites, and the two merge units of a side (9 each) share the
middle row. The bands hold 1,251 flip-flops per camera for the reconstruction
and tone stage and 474 for the merge, 6,900 in all. A flip-flop that served
multipliers of two bands would be left free, and none does. The script stops
with an error if a camera's multiplier belongs to a unit without a row.

Block RAMs and multipliers against sites
----------------------------------------

Each camera uses 42 DP16KD (receiver 1, aligner 9, merge 11, reconstruction 15,
tone 3, statistics 2, transmitter 1) and 32 MULT18X18D (merge 9, reconstruction
18, tone 5). Because the regions of a side overlap, you must compare what both
cameras of a side hold with the sites of both regions together:

.. table:: Hard-block sites per side against the two cameras of the side

   ======= ======= ============ ==== ==== ================ ==== ====
   Side    Cameras DP16KD sites Held Fill MULT18X18D sites Held Fill
   ======= ======= ============ ==== ==== ================ ==== ====
   X ≤ 62  0, 1    108          84   78%  81               64   79%
   X ≥ 63  2, 3    100          84   84%  75               64   85%
   ======= ======= ============ ==== ==== ================ ==== ====

A side keeps 17 (left) or 11 (right) multiplier sites spare, and 24 or 16 block
RAM sites before the control block takes its two. One camera alone would fit
its own region too, because the smallest region has 50 sites of each kind
against 42 and 32. The two block RAMs of the control block are free, and
nextpnr placed them near the centre (X64 to X84 on Y46 or Y70 in the release
run, seeds 1 to 4), in sites that the cameras left over. No camera places a
multiplier on the other side, so the cameras never compete for multiplier
columns.

The figures come from nextpnr's BEL list, counted the way nextpnr assigns a site
to a region. ``runs/pnr-1.md`` gave 84 multiplier sites on the left and 72 on the
right. The count here replaces them.

STOP regions
------------

.. table:: STOP regions (``STOP_REGIONS`` in ``flow/floorplan.py``)

   ============= ============= =========== ====================================
   Region        Columns       Rows        Holds
   ============= ============= =========== ====================================
   tx_stop_left  X2 to X11     Y40 to Y53  STOP flip-flops of cameras 0 and 1
   tx_stop_right X115 to X124  Y40 to Y53  STOP flip-flops of cameras 2 and 3
   ============= ============= =========== ====================================

Each transmit ECLKSYNCB sits at the middle of its edge (X0 or X126, Y46 and
Y47), and the STOP release from ``tx_start_seq`` must reach it within one ECLK
period, 3.333 ns, after its launching edge (``doc/clocks.rst``, *Transmit gearbox
start*). From the fabric's centre the release arrived 3.44 to 4.45 ns after the
edge (``runs/sta-1.md``). The script finds each flip-flop as the driver of the
STOP pin of an ECLKSYNCB named ``gen_tx_edge[i].edge_sync``, so it stops with an
error unless it finds four. A region of two columns stalled nextpnr's legaliser on
three of four seeds, so each region spans ten (``runs/pnr-6.md``). In the
release run (``runs/release-1.md``, commit dae29a3) the STOP release arrived
1.772 to 2.365 ns after its edge on seeds 1 to 4, against 1.49 to 2.32 ns in
place and route 8 (``runs/pnr-8.md``). The late side of the window is 0.968 ns
away at the least, where run 8 kept 1.01 ns. In place and route 10 the release
arrived 1.553 to 2.262 ns after its edge, 1.071 ns from the late side at the
least (``runs/pnr-10.md``).

On seed 1 of the release run, nextpnr placed camera 2's STOP flip-flop
(``gen_camera[2].channel.tx_sequencer.eclk_stop_TRELLIS_FF_Q``) at X114/Y51, one
column outside its STOP region (X115 to X124), without a warning, although the
pre-place script reported it held there. Its STOP release still landed 2.365 ns
after its edge. The region bounds, the BEL type and packing are not the cause.
The flip-flop takes its data on M and is in no cluster, and the region contains
X115 to X124 inclusive. The cause is the annealing refinement that follows the
static placer, described in the next section.

The receive ECLKSYNCB synchronizes STOP to the sensor clock itself
(``doc/clocks.rst``, *Receive gearbox start*), so its STOP flip-flop has no window
and is not held.

Returning strays
----------------

nextpnr 0.11's annealing refinement moves a cell to a random site in its own
region. When that site is taken, it swaps the two cells, and it tests the legality
of both sites but not the region of the cell that is pushed out. A free cell next
to a region edge can therefore push a held cell outside, and the STOP flip-flop
of seed 1 ended at X114 this way, among the transmit sequencer's other cells.
Cells in a cluster, such as a carry chain, are moved by another routine that
tests the region of every cell it moves.

Before routing, ``flow/floorplan.py`` runs again, finds the same held cells,
and moves each one outside its region to the nearest free site inside it where
the slice stays legal. It prints the count of strays and one line per moved
cell:

::

   floorplan: 88 of 15982 held cells placed outside their region
   floorplan: moved gen_camera[2].channel.tx_sequencer.eclk_stop_TRELLIS_FF_Q from X113/Y48/SLICED.FF0 into region tx_stop_right at X117/Y50/SLICEA.FF0

Routing and every timing figure come after the move. The camera logic fills
the right STOP region on some seeds, so a cell that finds no free legal site in
its region takes the site of a flip-flop there that is not held, and that
flip-flop goes to the nearest wholly free slice:

::

   floorplan: moved gen_camera[2].channel.monitor.seq_restart_TRELLIS_FF_Q from X117/Y52/SLICEA.FF0 to X115/Y54/SLICEA.FF0 to free a site

A flip-flop that nextpnr packed with the LUT beside it (``SD`` = 1) takes its
data from that LUT's output alone and is never moved, neither as a stray nor to
free a site, because it would be left without a route (``runs/pnr-12.md``). A
cell that still finds no site is left where it is with an error line, and the
placement report then fails on it. In place and route 10, 60 to 88 held cells
per seed were pushed out, 1 to 9 tiles, and every one was returned
(``runs/pnr-10.md``).

SPI input flip-flops
--------------------

The first flip-flop after each of ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` is
held in ``PIN_REGIONS`` (X86 to X108, Y84 to Y94), beside the pads at X96 to
X98 on the bottom edge. The interface guide allows 3.0 ns from pad to flip-flop
(*MISO timing budget*), and a free flip-flop placed 32 columns away took
3.152 ns (``runs/pnr-11.md``).

What is left free
-----------------

Apart from the flip-flops around the multipliers, the logic of the aligner,
merge, reconstruction, tone, statistics, transmitter, link monitor and the start
sequencers of each camera is free, and so are the control block, the settings
crossing, the master timing and the reset synchronizers. The control block and the master timing serve all four cameras.
Each camera registers its settings and the master timing again, so the fan-out
from the centre is one register-to-register route per camera
(``doc/specification.rst``, *Changes from the plan*). Up to the release these
copies of ``V_ACTIVE``, ``H_ACTIVE``, ``READ_ROW`` and the line strobes were one
register each, because Yosys merges flip-flops with equal inputs when ``keep``
sits only on the register's wire. ``rtl/top/camera_channel.v`` now puts ``keep``
on the copies' always block, which Yosys carries to the flip-flops, and the
netlist holds four copies of each. The four frame-sync outputs have one
flip-flop each in the same way.

The camera logic is free because nextpnr 0.11's strict legaliser stalls when the
regions hold much of it. The legaliser tries random sites near each cell with no
limit on the number of tries, so a region whose flip-flop sites are taken by
cells that it may not move makes it loop. The runs that decided each step:

.. list-table:: Floorplan variants of the whole design
   :header-rows: 1

   * - Held in the camera regions
     - Result
     - Record
   * - Every camera cell
     - Legalised, core 75.05 MHz
     - ``runs/pnr-1.md``
   * - Every camera cell, 15,300 flip-flops per camera
     - Legaliser stopped after 60 min
     - ``runs/pnr-2.md``, run 2
   * - Every camera cell, delay lines moved to block RAM
     - Legalised, core 76.15 MHz
     - ``runs/pnr-2.md``, run 3
   * - Every camera cell, aligner decode registered
     - Legaliser stopped after 20 min on seeds 1 and 2
     - ``runs/pnr-4.md``
   * - Hard blocks only
     - Core 98.04 MHz, a receive clock at 134.26 MHz
     - ``runs/pnr-4.md``
   * - Hard blocks, receiver, aligner, transmitter and link monitor
     - Every clock on seeds 1, 3 and 4
     - ``runs/pnr-5.md``
   * - The same, with the complete control plane
     - Legaliser unfinished after 25 min on seeds 1 to 5
     - ``runs/pnr-6.md``
   * - Hard blocks only
     - Every clock on seed 1, the core clock missed in the aligner on seeds 2 to 4
     - ``runs/pnr-6.md``
   * - Hard blocks only, aligner paths registered
     - A receive clock missed on every seed, in the receiver
     - ``runs/pnr-7.md``
   * - Hard blocks and receiver
     - Every clock on seeds 1, 3 and 4, every seed legalised at once
     - ``runs/pnr-8.md``
   * - Block RAMs and receiver, multipliers with their operand and product
       flip-flops in DSP row bands, strays returned before routing
     - Every clock on seeds 1 to 4, every seed legalised at once, core 111.86
       to 119.08 MHz
     - ``runs/pnr-10.md``

Measured placement
------------------

``scripts/placement_report.py`` measures where each camera's cells sit. LUT
cells are TRELLIS_COMB and TRELLIS_RAMW (LUT4 and carry halves and distributed
RAM write ports), FF cells are TRELLIS_FF. Each camera has about 10,500 LUT
cells, 11,600 FF cells, 42 DP16KD and 32 MULT18X18D. Carry feed-through cells,
which nextpnr's packer names without a hierarchy, are counted with the unit that
owns their carry chain. A camera's own side is X ≤ 62 for cameras 0 and 1 and
X ≥ 63 for cameras 2 and 3.

.. list-table:: Share of each camera's cells on its own side and in its region, place and route 10 (``runs/pnr-10.md``), seed 1
   :header-rows: 1

   * - Camera
     - LUT on own side
     - FF on own side
     - DP16KD on own side
     - MULT18X18D on own side
     - LUT in region
     - FF in region
   * - 0
     - 99.1%
     - 99.1%
     - 100%
     - 100%
     - 93.3%
     - 93.7%
   * - 1
     - 99.4%
     - 99.3%
     - 100%
     - 100%
     - 99.4%
     - 99.3%
   * - 2
     - 100.0%
     - 99.9%
     - 100%
     - 100%
     - 94.3%
     - 94.8%
   * - 3
     - 100.0%
     - 100.0%
     - 100%
     - 100%
     - 100.0%
     - 100.0%

Over seeds 1 to 4 the LUT share on the own side is 99.0% to 99.5% for camera 0,
99.4% to 99.8% for camera 1 and 100% for cameras 2 and 3. The release run kept
90.8% to 99.9% (camera 3 lowest, on seed 1), because 1,805 cells of camera 3's
reconstruction sat on the left next to the centre line. With its multipliers and
their registers in a band, the reconstruction now keeps 99.9% or more of every
camera's logic on its side.

The block RAMs, the multipliers, their registers and the receiver are always in
their region or band, because they are held. Of the free logic, the statistics
keep the smallest share of one camera's logic on its side (88.7% to 94.4%,
camera 0 on every seed). The merge, aligner and tone stage keep 100% in every
camera. The control block sits across the middle (39% to 51% of its cells left
of X63 on seeds 1 to 4), and the master timing right of the centre line (X57 to
X95, mean column 68 to 71). The placement report of each seed gives the figures
per unit.

Checking a placement
--------------------

Run the report on a routed seed:

::

   make placement-report SEED=1

It asks nextpnr-ecp5 for the device's DP16KD, MULT18X18D and slice sites
(``nextpnr-ecp5 --run scripts/placement_report.py``), reads the regions, the DSP
row bands, the camera name pattern, the multiplier port patterns and the
receiver name test from ``flow/floorplan.py`` with Python's parser, and writes ``build/top/seed1/placement.md``. The report has the
sites of each region and side against what the cameras hold, the share of each
camera's cells on its own side and in its region, the same per unit over the
four cameras, where every top-level unit sits, and each STOP flip-flop. On the
console it prints one line per camera.

The report fails on a missing or unreadable file, a cell without a placement, a
camera region with no cells or a camera without a region, a multiplier of a unit
without a DSP row, a held cell outside its region or band, a carry feed-through
cell in no chain with a named cell, or a STOP flip-flop that is missing or
outside its STOP region. The report file lists every failure, and the console
the first 20. The shares are figures, not pass or fail. ``make sta-reports``
runs the report on every seed.

``make placement-report-bad SEED=1`` gives the report a missing design and three
copies of the seed's design with five planted faults between them (a cell
without a placement, camera 3 renamed to camera 7, and a block RAM, a flip-flop
on a multiplier operand and a STOP flip-flop moved out of their regions), and
fails unless the report catches each. It first runs the report on the seed
itself and sets that result's own failures aside, so the planted faults run
and are counted whether the seed passes or fails.

To draw the placement with the region outlines, run:

::

   python3 scripts/io_placement_png.py build/top/seed1/routed.json placement.png flow/floorplan.py

Changing the floorplan
----------------------

Edit ``REGIONS``, ``MULTIPLIER_BANDS``, ``MULTIPLIER_ROWS`` or ``STOP_REGIONS``
in ``flow/floorplan.py``, keeping them literal tables, because the report reads them without running the script. Then
run ``make pnr-seeds`` (the place-and-route stamp covers ``flow/floorplan.py``,
so every seed is placed again) and ``make sta-reports``. Check the following:

- Every seed legalises within a few minutes. A ``Strict legalising`` step that
  runs on for longer means that a region is too full of held cells, so widen it
  or hold fewer cells.
- Each side keeps at least 64 multiplier and 84 block RAM sites for its two
  cameras, and each region at least 32 and 42 for its own camera. Each band
  keeps at least as many multiplier sites as its units hold.
- The pre-route pass of the script reports few strays on each seed, and never
  stops for want of a site.
- The placement report passes on every seed, and the shares do not fall.
- The timing summary, the skew report and the crossing report pass on the
  committed seed and on at least one other.

If you hold another unit, add its name test beside the receiver's, extend the
held-cell test of ``scripts/placement_report.py`` to match, and run all four
seeds before you keep it, because runs 2, 4 and 6 stalled in the legaliser
with more units held.
