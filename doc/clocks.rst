Clock and reset plan
====================

The image has one board oscillator and four sensor clocks. The 25 MHz oscillator
feeds the four corner PLLs of the LFE5U-85F. The upper-left PLL makes the core
and control clocks and camera 0's transmit clocks, and each other corner PLL
makes the transmit clocks of the camera whose bank it sits beside. Each sensor's
forwarded 300 MHz clock drives its own receive gearbox through an edge clock and
a divider, so no sensor clock times an output. The RTL is in ``rtl/io``:
``clock_gen`` holds the PLLs and the transmit edge clocks, ``rx_phy`` and
``tx_phy`` the gearboxes of one camera, and ``rx_clock_seq`` and
``tx_start_seq`` the sequences that start them.

Clocks
------

.. table:: Clocks

   ============== =========================================== ========= ========================
   Clock          Source                                      Frequency Users
   ============== =========================================== ========= ========================
   ``osc_clk``    board oscillator on B3 (ULC_GPLL1T_IN)      25 MHz    PLL reference only
   ``clk_core``   upper-left PLL CLKOS2                       100 MHz   pipelines, master timing
   ``clk_ctrl``   upper-left PLL CLKOS3                       50 MHz    control block
   ``tx_eclk[i]`` CLKOP of camera *i*'s PLL through ECLKSYNCB 300 MHz   ODDRX2F of camera *i*
   ``tx_sclk[i]`` CLKOS of the same PLL                       150 MHz   ``lvds_tx`` *i*, ODDRX2F
   ``rx_eclk``    ``cam<i>_rx_clk`` through ECLKSYNCB         300 MHz   IDDRX2F of camera *i*
   ``rx_sclk``    CLKDIVF /2 of ``rx_eclk``                   150 MHz   ``lvds_rx`` *i*, IDDRX2F
   ============== =========================================== ========= ========================

Every PLL runs its VCO at 600 MHz from the 25 MHz reference, with CLKOP as
feedback. The reference reaches the upper-left PLL on its dedicated input path
from B3. B3 has no dedicated path to the other three PLLs, and they take the
reference over general routing, not over the primary clock network as first
planned. nextpnr 0.11 counts a PLL CLKI as a fabric load of a primary clock and
gives the eight fabric-capable globals to the ten design clocks first, so a
reference driven through a DCCA was left unrouted, with no error, and the
bitstream packed without it (``runs/io-check-1.md``). ``make io-check`` now fails
on any unrouted sink. General routing adds some jitter to a 25 MHz reference,
which the PLL loop filters. If a later nextpnr routes a DCCA to PLL inputs, put
the DCCA back and check the routed sinks again.

.. table:: PLL settings (CLKI_DIV 1, CLKFB_DIV 12, FEEDBK_PATH CLKOP, VCO 600 MHz)

   =========== ================== ===== ===== ====== ====== ======
   PLL         Site               CLKOP CLKOS CLKOS2 CLKOS3 Camera
   =========== ================== ===== ===== ====== ====== ======
   upper left  X1/Y4/EHXPLL_UL    DIV 2 DIV 4 DIV 6  DIV 12 0
   lower left  X2/Y94/EHXPLL_LL   DIV 2 DIV 4 off    off    1
   upper right X125/Y4/EHXPLL_UR  DIV 2 DIV 4 off    off    2
   lower right X124/Y94/EHXPLL_LR DIV 2 DIV 4 off    off    3
   =========== ================== ===== ===== ====== ====== ======

Each output's coarse phase (``CPHASE``) is its divider less one and its fine
phase (``FPHASE``) is 0. This is the zero-phase setting, so every CLKOS rising
edge coincides with a CLKOP rising edge. If the ECLK to SCLK skew at the
transmit gearboxes ever needs a correction, change ``CLKOS_CPHASE`` in steps of
one VCO period (1.667 ns) or ``CLKOS_FPHASE`` in steps of an eighth (208 ps).
The ``BEL`` attributes in ``clock_gen`` and ``camera_pll`` fix each PLL to its
corner. The Trellis database and nextpnr route CLKOP and CLKOS of the upper-left
and lower-left PLLs to the ECLKSYNCB inputs of banks 6 and 7 only, and those of
the two right PLLs to banks 2 and 3 only, so each camera must use a PLL on its
own side.

Edge clocks and dividers
------------------------

Each of banks 2, 3, 6 and 7 has two edge clocks, and each side has two CLKDIVF.
CLKDIV0 divides ECLK0 of either bank on its side and CLKDIV1 divides ECLK1. The
four dividers go to the receivers, so the two receivers of one side must use
different edge clock numbers.

.. table:: Edge clocks and dividers per camera

   ====== ==== =============== ============== =============== ===============
   Camera Bank Receive ECLK    Divider        Transmit ECLK   Transmit PLL
   ====== ==== =============== ============== =============== ===============
   0      7    ECLK0           left CLKDIV0   ECLK1           upper left
   1      6    ECLK1           left CLKDIV1   ECLK0           lower left
   2      2    ECLK0           right CLKDIV0  ECLK1           upper right
   3      3    ECLK1           right CLKDIV1  ECLK0           lower right
   ====== ==== =============== ============== =============== ===============

nextpnr 0.11 does not take an edge clock number from the design. It gives a
bank's edge clocks out in the order it meets the IOLOGIC cells, and it meets
those packed with a DELAYF last. Without help it gives ECLK0 to the transmitter
in every bank, and then both receivers of a side need the same divider (the
first run failed with ``failed to route bank 2 ECLK1 to X126/Y46/CLKDIV1.CLKI``).
``tx_phy`` therefore has a parameter ``OUTPUT_DELAY``. Cameras 0 and 2 set it,
which puts a zero-tap output DELAYF on all four of their transmit pins, so the
receiver of banks 7 and 2 is met first and gets ECLK0. The delay is the same on
the data lanes and the forwarded clock, so the camera's lane to lane skew does
not change. ``make io-check`` reads the edge clock of every gearbox from the
nextpnr log and fails if it differs from the table.

Receive gearbox start
---------------------

The receive SCLK comes from CLKDIVF of the sensor clock, and the IDDRX2F and the
divider each start their word phase at the end of their reset. Both must
therefore leave reset while ECLK is stopped. ``rx_clock_seq`` runs on
``clk_core`` and drives the sequence after a core reset and on every
``restart`` pulse:

.. table:: Receive start sequence (each step 16 core cycles, 160 ns)

   ========= ============= ================= ========================================
   Step      ``eclk_stop`` ``gearbox_reset`` Purpose
   ========= ============= ================= ========================================
   STOPPING  1             held              ECLKSYNCB stops the edge clock
   RESETTING 1             1                 CLKDIVF and IDDRX2F reset
   RELEASED  1             0                 reset released with ECLK stopped
   STARTING  0             0                 edge clock and divider start together
   RUNNING   0             0                 ``ready`` is 1
   ========= ============= ================= ========================================

ECLKSYNCB synchronizes STOP to the sensor clock itself, so the core-clock
outputs need no synchronizer. The steps are 48 sensor clock periods long, and a
restart never releases a gearbox reset while the edge clock may still run. The
receive logic leaves its reset through a reset synchronizer on ``rx_sclk``
driven by ``~ready``.

Transmit gearbox start
----------------------

Each ODDRX2F loads one word on every second ECLK cycle, counted from the end of
its own reset. If the reset were released through an SCLK synchronizer while
the 300 MHz ECLK runs, the release could reach the four serializers of a camera
on different ECLK edges, and the lanes would start 3.33 ns (two bits) apart.
``tx_start_seq`` avoids this, running on ``tx_sclk``:

.. table:: Transmit start sequence (each step 16 SCLK cycles, 107 ns)

   ======== ============= ================= ============ ==================================
   Step     ``eclk_stop`` ``gearbox_reset`` ``tx_reset`` Purpose
   ======== ============= ================= ============ ==================================
   STOPPED  1             1                 1            ECLK stopped, serializers in reset
   RELEASED 1             0                 1            all four released, ECLK stopped
   STARTED  0             0                 1            ECLK restarts from an SCLK edge
   RUNNING  0             0                 0            ``lvds_tx`` may send
   ======== ============= ================= ============ ==================================

``reset_request`` asserts all three outputs at once and is released through a
reset synchronizer. Because ECLK is stopped while the resets are released, the
skew of the reset nets does not matter. ECLK then restarts on the first ECLK
edge that samples the released STOP, so all four serializers see the same first
edge and load their first word on the same ECLK cycle.

The STOP release is launched by a ``tx_sclk`` register, and CLKOS is phase
locked to CLKOP, so the release has a fixed phase to ECLK. It must reach the
ECLKSYNCB after the ECLK edge that coincides with the launching SCLK edge and
before the next one:

    0 < *t*\ :sub:`SCLK at flop` + *t*\ :sub:`clock to out` + *t*\ :sub:`route` − *t*\ :sub:`ECLK at ECLKSYNCB` < 3.333 ns

The routed I/O check design gives 1.50 to 2.09 ns over seeds 1 to 4, leaving at
least 1.2 ns on each side (``runs/io-check-1.md``). Placed freely, the whole
design missed the window on every camera and seed, 3.44 to 4.45 ns, because the
placer put the STOP flip-flop inside the fabric, up to 3.7 ns of routing away
from the ECLKSYNCB (``runs/sta-1.md``). The floorplan therefore holds the four
STOP flip-flops next to their ECLKSYNCB (``doc/floorplan.rst``, STOP regions).
In the release run (``runs/release-1.md``, commit dae29a3) the STOP release
lands 1.772 to 2.365 ns after its ECLK edge on seeds 1 to 4, so at least
0.968 ns is left before the next edge. The latest is camera 2 on seed 1, whose
STOP flip-flop was placed one column outside its STOP region. The figures use
nextpnr's timing model, which has no cell delay through DCCA, ECLKSYNCB or the
PLL, and the ECLKSYNCB sampling edge is the one the simulation model uses.
``make skew-report`` checks the window on a routed whole-design run.

The gearbox testbench checks this at every transmit ECLK edge: the four
serializers of a camera must be in the same load phase whenever their reset is
released, and at every SCLK rising edge a serializer must be between loads. It
checks it after the power-on start and after two transmit resets of every
camera.

ECLK to SCLK skew at the gearboxes
----------------------------------

Each gearbox moves its word between ECLK and SCLK inside the IOLOGIC, so the two
clocks must reach it close together. The transmit SCLK comes from CLKOS on the
primary network and the ECLK from CLKOP on the edge clock. The receive ECLK comes
from the sensor clock pin through the ECLKSYNCB and the edge clock buffer, and
the receive SCLK from the same edge clock through CLKDIVF and the primary
network. The data sheet gives no skew limit for this use, so the budget at every
IDDRX2F and ODDRX2F is an assumed quarter ECLK period (±0.833 ns).

``scripts/io_check_report.py`` runs inside nextpnr, walks each clock net's
routing from its source (the PLL output or the sensor clock pin) to the
IOLOGIC's ECLK and CLK pins through the ECLKSYNCB, edge clock buffer, CLKDIVF
and DCC, and adds the database delay of every pip. nextpnr's own report has no
clock nets, and its route delay for a primary clock net is zero. ``make
skew-report SEED=n`` runs it on a routed whole-design run and fails on any
gearbox outside the budget, any clock from the wrong source, any STOP release
outside its window and any unrouted sink. ``make full`` runs it on every seed.

.. table:: ECLK less SCLK arrival, whole design, place and route 5 (``runs/sta-1.md``) and the release run (``runs/release-1.md``, commit dae29a3)

   ======================= ========= ========= ========== ============
   Gearboxes               ECLK (ns) SCLK (ns) Skew (ns)  Budget (ns)
   ======================= ========= ========= ========== ============
   16 ODDRX2F, seeds 1–4   0.350     0.450     −0.100     ±0.833
   12 IDDRX2F, seeds 1–4   0.450     0.900     −0.450     ±0.833
   ======================= ========= ========= ========== ============

Every pip on these routes is 50 ps in nextpnr's database and CLKDIVF has no
delay in its model, so these figures count pips rather than measuring silicon.
The CLKDIVF delay makes the receive skew more negative by its own amount, and
both figures must be confirmed on the board. The timing budgets of the links at
their pins, which ``make io-timing`` measures from the same clock arrivals, are in
``doc/specification.rst`` (Sensor link, Output link).

Global clock routing
--------------------

nextpnr 0.11 gives a clock that has a load other than a flip-flop, distributed
RAM or IOLOGIC clock pin one of the globals 0 to 7 only, and it counts a block
RAM clock pin as such a load. All ten clocks of this design clock a block RAM,
so the global router routed the first eight and left ``clk_core`` and
``clk_ctrl`` with no routing at all, with no error and with every clock reported
met (``runs/sta-1.md``). The block RAM, multiplier and slice clock pins reach all
sixteen globals in the Trellis database. ``flow/route_clocks.py`` therefore runs
after routing and puts each skipped clock on a free global from 15 downwards,
as nextpnr's own global router does, and writes the routes into the routed
design. The skew report fails on any unrouted sink, so a run without the
script cannot pass.

Gearbox ports and bit order
---------------------------

Each lane carries words most significant bit first. In ``rx_bits`` and
``tx_bits``, lane *l* is bits [4\ *l*\ +3:4\ *l*], and bit 4\ *l*\ +3 is the
earliest bit of the SCLK cycle. The stored pages of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note that could be searched cover the
contents, the receive and transmit interface timing constraints, DQS grouping
and the memory interface features, but none of them describes the IDDRX2F or
ODDRX2F ports or states the order of Q0 to Q3 or D0 to D3. The order is
therefore not confirmed from Lattice's documentation, and the first board
loopback must confirm it.

One parameter for each direction sets the order, so that you can change it at
bring-up without editing the RTL. Each is a parameter of ``panay_isp_top`` and
``io_check_top``, passed down through ``camera_channel`` to the wrapper.

.. table:: Gearbox bit order parameters

   =============== ======= ======= ==========================================================
   Parameter       Wrapper Default Meaning
   =============== ======= ======= ==========================================================
   ``RX_Q0_FIRST`` rx_phy  1       1 takes Q0 of IDDRX2F as the earliest bit, 0 takes Q3
   ``TX_D0_FIRST`` tx_phy  1       1 takes D0 of ODDRX2F as the first bit sent, 0 takes D3
   =============== ======= ======= ==========================================================

With the defaults, bit 4\ *l*\ +3 goes to Q0 and D0 and bit 4\ *l* to Q3 and
D3, and the synthesized wrappers have exactly the cells and connections they
had before the parameters existed. Clearing a parameter reverses the four bits
of every lane inside the wrapper. The forwarded clock's nibble is reversed with
the data, so the clock pin sends 1010 from the first bit of the SCLK cycle in
both orders.

A board whose gearbox has the other order shows one of two symptoms, and you
clear the parameter that matches it.

.. list-table:: Bit order symptoms
   :header-rows: 1

   * - Symptom
     - Clear
   * - ``CAM_STATUS.RX_STATE`` stays in training or alignment (1 to 3), and
       ``RX_LOCKED`` and ``LIVE`` never set, on every camera
     - ``RX_Q0_FIRST``
   * - Cameras are live, but the ECU finds no start of row, or finds each word
       with the bits of every nibble reversed
     - ``TX_D0_FIRST``

The idle pattern 1010 read in the other order is 0101, which still alternates,
so DELAYF training can pass in either order. The receive symptom then shows at
alignment, where the sync words and start codes never decode.

The IDDRX2F and ODDRX2F simulation models take Q3 and D3 as the earliest bit
when ``IDDRX2F_Q3_FIRST`` and ``ODDRX2F_D3_FIRST`` are defined. ``make
tb-bit-order`` runs ``smoke`` with both models reversed and both parameters
cleared, and must pass. ``make tb-bit-order-negative`` reverses each model alone
with the default parameters, and must fail with the symptom of the table.
``runs/tb-13.md`` records both. These runs show that the parameter change alone
is enough in simulation. They do not show which order the silicon has, so the
order stays a known issue until a board loopback shows it.

.. table:: ``clock_gen``

   ================== === ===== ==============================================
   Port               Dir Width Meaning
   ================== === ===== ==============================================
   ``osc_clk``        in  1     25 MHz reference from the pin
   ``tx_eclk_stop``   in  4     STOP of each camera's transmit ECLKSYNCB
   ``clk_core``       out 1     100 MHz
   ``clk_ctrl``       out 1     50 MHz
   ``tx_eclk``        out 4     300 MHz transmit edge clock per camera
   ``tx_sclk``        out 4     150 MHz transmit SCLK per camera
   ``pll_lock``       out 4     LOCK of the upper-left, lower-left, upper-right and lower-right PLL
   ================== === ===== ==============================================

.. table:: ``rx_phy`` (one camera, parameter ``RX_Q0_FIRST``)

   =================== === ===== =====================================================
   Port                Dir Width Meaning
   =================== === ===== =====================================================
   ``rx_clk``          in  1     forwarded sensor clock, from its LVDS pin
   ``rx_data``         in  3     sensor data lanes, from their LVDS pins
   ``eclk_stop``       in  1     ECLKSYNCB STOP, asynchronous, from ``rx_clock_seq``
   ``gearbox_reset``   in  1     CLKDIVF and IDDRX2F reset, asynchronous, from ``rx_clock_seq``
   ``delay_loadn``     in  3     DELAYF load of each lane, active low, ``rx_sclk``
   ``delay_move``      in  3     DELAYF step of each lane, ``rx_sclk``
   ``delay_direction`` in  3     0 adds delay, 1 removes it, ``rx_sclk``
   ``delay_cflag``     out 3     DELAYF at its end in the chosen direction, ``rx_sclk``
   ``rx_sclk``         out 1     150 MHz receive SCLK
   ``rx_bits``         out 12    four bits per lane per ``rx_sclk``
   =================== === ===== =====================================================

.. table:: ``tx_phy`` (one camera, parameters ``OUTPUT_DELAY`` and ``TX_D0_FIRST``)

   ================== === ===== ================================================
   Port               Dir Width Meaning
   ================== === ===== ================================================
   ``tx_sclk``        in  1     150 MHz transmit SCLK
   ``tx_eclk``        in  1     300 MHz transmit edge clock
   ``gearbox_reset``  in  1     ODDRX2F reset from ``tx_start_seq``
   ``tx_bits``        in  12    four bits per lane per ``tx_sclk``
   ``tx_clk``         out 1     forwarded 300 MHz clock (1010 on a fourth ODDRX2F)
   ``tx_data``        out 3     output lanes
   ================== === ===== ================================================

.. table:: ``rx_clock_seq`` (``clk_core`` domain)

   ================== === ==============================================================
   Port               Dir Meaning
   ================== === ==============================================================
   ``clk``            in  ``clk_core``
   ``reset``          in  core reset, active high, synchronous release; starts a sequence
   ``restart``        in  one-cycle request for a new sequence
   ``eclk_stop``      out to ``rx_phy``
   ``gearbox_reset``  out to ``rx_phy``
   ``ready``          out the gearbox runs; releases the receive logic reset
   ================== === ==============================================================

.. table:: ``tx_start_seq`` (``tx_sclk`` domain)

   ================== === ==============================================================
   Port               Dir Meaning
   ================== === ==============================================================
   ``tx_sclk``        in  the camera's transmit SCLK
   ``reset_request``  in  asynchronous, active high: power-on, PLL unlocked or register
   ``eclk_stop``      out to ``clock_gen`` ``tx_eclk_stop[i]``
   ``gearbox_reset``  out to ``tx_phy``
   ``tx_reset``       out reset of ``lvds_tx``, released after ECLK has restarted
   ================== === ==============================================================

Resets
------

Every reset is asserted at once and released on its own clock through a
two-stage reset synchronizer (``reset_sync``), so the logic behind it sees a
synchronous release.

.. table:: Reset synchronizers per domain

   ============== ======================================== ================================
   Domain         Reset source                             Synchronizer
   ============== ======================================== ================================
   ``clk_core``   ``rst_n`` low or upper-left PLL unlocked ``reset_sync`` on ``clk_core``
   ``clk_ctrl``   ``rst_n`` low or upper-left PLL unlocked ``reset_sync`` on ``clk_ctrl``
   ``tx_sclk[i]`` ``rst_n`` low, PLL *i* unlocked, or the  ``tx_start_seq``, which releases
                  tx *i* reset register                    ``tx_reset`` after the gearbox
   ``rx_sclk[i]`` ``ready`` of ``rx_clock_seq`` *i* low    ``reset_sync`` on ``rx_sclk[i]``
   ============== ======================================== ================================

A receive reset from the loss monitor or a register is a ``restart`` of
``rx_clock_seq``, which also resets the receive logic until ``ready``. The
clock-present toggle of the receiver stays out of every reset.

Simulation
----------

The ECP5 primitives that Yosys leaves as black boxes have behavioural models in
``sim/ecp5`` with the ports and parameters of the Lattice primitives. They run in
Icarus and in Verilator with ``--timing``.

.. table:: Models

   ============ ======================================================================
   Model        Behaviour
   ============ ======================================================================
   EHXPLLL      output frequency and phase from the dividers and CPHASE/FPHASE, lock
                after 64 reference cycles, outputs start at lock, error if the VCO is
                outside 400 to 800 MHz
   ECLKSYNCB    STOP sampled on the ECLKI rising edge, clock gated on the next falling
                edge
   CLKDIVF      DIV "2.0" and "4.0", output low in reset, first rising edge on the
                first ECLK edge after reset
   IDDRX2F      two bits per ECLK cycle, word phase set by the end of reset, Q0 the
                earliest bit, ALIGNWD slips two bits
   ODDRX2F      word load on every second ECLK edge from the end of reset, D0 sent
                first
   DELAYF       USER_DEFINED mode, 128 taps of 25 ps, transport delay, CFLAG at the
                end in the selected direction
   USRMCLK      the configuration clock pin level as a wire
   ============ ======================================================================

``sim/ecp5/io_gearbox_tb.v`` loops each camera's transmitter into its receiver.
It checks the clock frequencies and the PLL lock time, the DELAYF step size and
flags, that the pins carry each ``tx_bits`` word top bit first on all four lanes
with one latency, that ``rx_bits`` returns the line earliest bit first on all
three lanes, the transmit lane start after every reset, and a receiver restart.
Run ``make io-sim`` for both simulators. ``make io-sim-naive`` runs Verilator with
``+naive``, which keeps ECLK running and releases one serializer of camera 0 one
ECLK period late, and passes only if the lane start check fails. Icarus cannot
run this case, because it merges the forced port with the camera's shared reset
net.
