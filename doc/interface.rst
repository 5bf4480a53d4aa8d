Control interface
=================

The ECU's safety MCU controls the image through an SPI port in mode 0. Every
access is one frame of 48 bits that reads or writes one 32-bit register. The
register bank in the control domain (``clk_ctrl``, 50 MHz) holds the frame
geometry, each camera's pipeline settings, status, interrupts, table windows,
the sensor I2C command registers and the statistics windows. Settings that
change the picture take effect together at the next frame start. At power-on
and after a control reset, a loader reads the calibration image from the QSPI
flash and writes registers and tables before any camera goes live.

This guide tells you how to drive the port, what every register does, and what
happens wherever two requests meet on one register or resource. The section
`Parts built in this release`_ says which parts exist in the RTL today.

Pins
----

Pin sites, banks and I/O standards are in ``doc/pinout.rst``. Every pin below is
LVCMOS33.

.. list-table:: Control pins
   :header-rows: 1
   :widths: 18 8 74

   * - Pin
     - Dir
     - Function
   * - ``spi_sclk``
     - in
     - SPI clock from the MCU, idle low, up to 5 MHz
   * - ``spi_cs_n``
     - in
     - SPI chip select, active low, one frame per low period
   * - ``spi_mosi``
     - in
     - command and write data, most significant bit first
   * - ``spi_miso``
     - out
     - status word and read data. It is always driven (low outside a frame), so the
       image must be the only device on this MISO line.
   * - ``irq_n``
     - out
     - interrupt, active low, driven high and low
   * - ``rst_n``
     - in
     - board reset, active low, resets every domain
   * - ``qspi_cs_n``, ``qspi_io[3:0]``
     - out, inout
     - calibration flash, shared with configuration. The flash clock leaves through
       ``USRMCLK`` on the configuration clock pin. ``qspi_io[0]`` is IO0 (MOSI),
       ``[1]`` IO1 (MISO), ``[2]`` IO2 (WP) and ``[3]`` IO3 (HOLD).
   * - ``cam<i>_scl``, ``cam<i>_sda``
     - inout
     - camera *i* I2C, open drain, pulled up on the board
   * - ``cam<i>_fsync``, ``cam<i>_reset_n``
     - out
     - camera *i* frame sync and sensor reset. ``cam<i>_reset_n`` is low while the
       core is in reset and then follows the applied ``CAM_CTRL.SENSOR_RESET``, a
       frame setting, so a write takes effect at the next apply.

SPI frames
----------

A frame starts when ``spi_cs_n`` falls and holds 48 bits. The MCU sends a 16-bit
command, the read flag and a 15-bit register address, and then 32 data bits.
While the command goes out, MISO returns the 16-bit status word. During the data
bits MISO returns the register value of a read, and zeros in a write.

.. list-table:: Frame
   :header-rows: 1
   :widths: 12 30 58

   * - Bits
     - MOSI
     - MISO
   * - 1
     - ``1`` read, ``0`` write
     - status word bit 15
   * - 2 to 16
     - address bits 14 to 0
     - status word bits 14 to 0
   * - 17 to 48
     - write data bits 31 to 0, or anything for a read
     - read data bits 31 to 0, or zeros for a write

.. list-table:: Status word
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Name
     - Meaning
   * - 15:8
     - marker
     - always 0xA5. Any other value means that MISO is stuck, not connected or not
       driven (the control block is in reset).
   * - 7:4
     - ``CAMERA_LIVE``
     - one bit per camera, as in ``STATUS``
   * - 3
     - ``CRC_ERROR``
     - the last calibration load failed, as in ``STATUS``
   * - 2
     - interrupt pending
     - ``IRQ_STATUS & IRQ_ENABLE`` is nonzero, the state that drives ``irq_n``
   * - 1
     - write refused
     - the last write frame before this one was refused
   * - 0
     - ``LOADER_BUSY``
     - the loader runs and every write is refused

The status word is taken when the control block sees ``spi_cs_n`` fall, so bit 1
reports the outcome of the previous write. To confirm a write, you read the
status word of the next frame.

A write takes effect when the 48th bit has been sampled. A read returns the
register value at the 16th bit, and its side effects (clearing ``DROPPED_ROWS``,
advancing ``STATS_INDEX``) happen at the 48th bit. A frame that ends before its
48th bit (a frame cut short) writes nothing and has no side effect. Bits after
the 48th are ignored and MISO stays low until ``spi_cs_n`` rises.

::

                  ____                                                                                 _____
    spi_cs_n          \_______________________________ . . . _____________________ . . . _____________/
                               ___     ___     ___                 ___     ___                 ___
    spi_sclk   _______________/   \___/   \___/   \___ . . . _____/   \___/   \___ . . . _____/   \_________
                    _______________ _______ _______ __       __________ _______ __       __________
    spi_mosi   ----<_______R_______X__A14__X__A13__X__ . . . ____A0____X__D31__X__ . . . ____D0____>--------
                         __________ _______ _______ __       __________ _______ __       __________
    spi_miso   _________/___S15____X__S14__X__S13__X__ . . . ____S0____X__Q31__X__ . . . ____Q0____\________

    R: read flag, A: address, D: write data, S: status word, Q: read data.
    MOSI is sampled on the rising edge of spi_sclk. MISO changes 30 to 50 ns after
    each falling edge of spi_sclk and each edge of spi_cs_n, inside the FPGA.

.. list-table:: SPI timing requirements on the MCU
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - ``spi_sclk`` frequency
     -
     - 5 MHz
   * - ``spi_sclk`` high time, low time
     - 80 ns
     -
   * - ``spi_cs_n`` fall to the first rising edge of ``spi_sclk``
     - 100 ns
     -
   * - last rising edge of ``spi_sclk`` to ``spi_cs_n`` rise
     - 40 ns
     -
   * - ``spi_cs_n`` high between frames
     - 100 ns
     -
   * - ``spi_mosi`` stable after the rising edge of ``spi_sclk``
     - 25 ns
     -
   * - MISO setup at the MCU (assumed, see below)
     -
     - 15 ns

All three inputs pass through two-flop synchronizers on ``clk_ctrl``, and the
control block acts on a level once the second flop has shown it. MOSI is taken
from its own synchronizer in the same clock cycle that shows the rising edge of
``spi_sclk``, which is why MOSI must stay stable for one clock period (20 ns plus
pin skew) after that edge. A master that changes MOSI on the falling edge gives
a full half period.

MISO timing budget
~~~~~~~~~~~~~~~~~~

MISO changes after each falling edge of ``spi_sclk`` and must be valid at the MCU
before the next rising edge, one low time later. The falling edge reaches the
first synchronizer flop at a random phase of ``clk_ctrl``, so it is captured by a
clock edge 0 to 20 ns later. The second flop shows it 20 ns after that, and MISO
is driven from a flop on the falling edge of ``clk_ctrl`` in the middle of the
next cycle, 10 ns later again. Inside the FPGA, MISO therefore changes 30 to 50 ns
after the edge reaches the first flop. The unit test measures 30.0 to 49.0 ns
after ``spi_sclk`` falls, and 30.0 to 50.0 ns after ``spi_cs_n`` falls for the
first status bit, over frames at 20 phases of ``clk_ctrl``.

.. list-table:: MISO budget at 5 MHz, worst case
   :header-rows: 1
   :widths: 64 14 22

   * - Term
     - ns
     - Source
   * - ``spi_sclk`` low time at 5 MHz and 50% duty
     - 100.0
     - requirement
   * - board flight of ``spi_sclk``, MCU to FPGA
     - 1.0
     - assumed
   * - FPGA input buffer, LVCMOS33
     - 2.0
     - assumed
   * - routing from the pad to the first synchronizer flop
     - 3.0
     - allowance, see below
   * - synchronizer, edge detection and the falling-edge MISO flop
     - 50.0
     - design, 30.0 to 50.0
   * - MISO flop clock to Q and routing to the pad
     - 5.0
     - allowance, see below
   * - FPGA output buffer, LVCMOS33, 8 mA, 15 pF
     - 5.0
     - assumed
   * - board flight of ``spi_miso``, FPGA to MCU
     - 1.0
     - assumed
   * - MISO valid at the MCU after its falling edge
     - 67.0
     - sum of the terms above
   * - MCU setup time for MISO
     - 15.0
     - **assumed, check against the MCU's data sheet**
   * - margin
     - 18.0
     - 100.0 − 67.0 − 15.0

``make io-timing`` measures the routed terms in each whole-design run and fails
when one is over its allowance. The table below gives the least and most over
seeds 1 to 4 of the release run (``runs/release-1.md``, commit dae29a3). The
allowances were first 4.0 ns for each path, from the control block placed alone
on the pins (``make pins-ctrl``, ``runs/ooc-ctrl-2.md``, 2.7 and 2.5 ns). In the
whole design of place and route 8 the MISO path reached 4.07 ns on seed 2
(``runs/sta-2.md``), so the output allowance is now 5.0 ns and the input
allowance 3.0 ns, which keeps the sum of the terms and the margin. nextpnr
reports the fabric part of each pin path only, so the buffer delays are
assumptions. The clock tree delay does not enter the budget, because the input
is sampled at a random phase and the sampling and MISO flops share the same
tree. With a 45% duty cycle (90 ns low) the margin is 8.0 ns.

.. list-table:: Routed SPI pin paths, the release run (``runs/release-1.md``, commit dae29a3), seeds 1 to 4
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Least (ns)
     - Most (ns)
     - Allowance (ns)
   * - ``spi_sclk`` pad to its first synchronizer flop
     - 1.328
     - 2.237
     - 3.0
   * - ``spi_cs_n`` pad to its first synchronizer flop
     - 1.540
     - 2.534
     - 3.0
   * - ``spi_mosi`` pad to its first synchronizer flop
     - 1.165
     - 2.277
     - 3.0
   * - ``spi_miso``, falling ``clk_ctrl`` edge to the pad
     - 3.195
     - 4.118
     - 5.0

The input paths are closer to their allowance than in place and route 8, where
the longest was 1.829 ns. ``spi_cs_n`` now takes 2.534 ns on seed 2, which
leaves 0.47 ns of the 3.0 ns. ``spi_miso`` takes 4.118 ns of its 5.0 ns, also
on seed 2.

Within one seed, the ``spi_mosi`` and ``spi_sclk`` paths to their flops differ
by at most 0.67 ns (seed 3, ``spi_mosi`` the shorter), which the 5 ns between
the 20 ns clock period and the required MOSI hold of 25 ns covers together with
the input buffers. Hold at the MCU is not at risk, because MISO changes at least
30 ns after the falling edge, which comes a full high time after the sampling
edge. The same chain times the first status bit after ``spi_cs_n`` falls. That
is why ``spi_cs_n`` must fall at least 100 ns before the first rising edge.

The read data of a frame must be ready before the falling edge after the 16th
bit. The bank returns it two ``clk_ctrl`` cycles after the rising edge of the
16th bit has been seen, and the falling edge is seen at least 60 ns after it (the
80 ns minimum high time less one clock of sampling jitter), which leaves one
cycle in hand.

Register map
------------

Every register is 32 bits wide at one address. Global registers sit at 0x000 to
0x01F and camera *c* has a window of its own at 0x100 × (*c* + 1). The tables
below are generated from the register map model (``model/regmap.py``) by
``make regmap``, which also writes ``rtl/ctrl/regmap.vh`` and the settings split.
``make regmap-check`` fails if a committed file differs from a fresh generation.

.. list-table:: Access types
   :header-rows: 1
   :widths: 10 90

   * - Access
     - Behaviour
   * - RO
     - read only. Writes have no effect and are not flagged.
   * - RW
     - read and write. Unused bits read as zero.
   * - WO
     - write only, with the side effect named in the register's description. Reads
       return zero.
   * - W1C
     - each bit written as 1 is cleared. Bits written as 0 are kept.
   * - RC
     - a complete read returns the count and subtracts it, so events that arrive
       during the read are kept for the next one.

.. list-table:: When a write takes effect
   :header-rows: 1
   :widths: 14 86

   * - Applied
     - Meaning
   * - immediate
     - the control block acts on the write at once
   * - frame
     - the core takes the value at the next frame start (see `Frame settings`_)

A control reset returns every register to its reset value. During the first
6.4 µs after the reset ends, the bank restores its read-back RAM to the reset
values. Reads in that time return the reset values and writes are refused, but
no complete frame fits in it at 5 MHz (a frame takes 9.6 µs), so you will not
see a refusal from it in practice.

.. include:: registers.rst

Frame settings
--------------

Registers marked *frame* form one settings vector (2,108 bits with this map).
The core copies the whole vector at the ``apply`` point, cycle 0 of master line
``V_TOTAL`` − 1, when no pixel is in the pipeline, so every frame is processed
with one consistent set. A write that lands after the copy takes effect one frame
later. Writes to several registers are not grouped by themselves: an apply can
fall between two of them. To change a group of settings together (for example
a colour matrix), you set ``SETTINGS_HOLD``, write the group, and clear
``SETTINGS_HOLD``. While the hold is set, every apply keeps the settings that
were applied last.

The line of the apply is always the last line of its frame, so a new ``V_TOTAL``
takes effect with the next frame and never stretches or cuts the current one. A
new ``H_TOTAL`` already sets the length of the apply line. You write
``FSYNC_LINE`` with ``V_TOTAL`` so that the frame-sync pulse keeps its place
before the frame end. The specification's *Settings apply and frame length* gives
what the output links and the sensors see.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

``settings_cdc`` moves the vector from ``clk_ctrl`` to ``clk_core`` with a toggle
handshake. At ``apply`` the core toggles ``request`` and marks a copy pending.
The control side serves whenever its synchronized request differs from its
``acknowledge``: it loads the holding register with the bank's settings and sets
``acknowledge`` to the request, in the same clock edge. A service with
``SETTINGS_HOLD`` set, or while the control side is not ready (in the load after a
control reset or a reload), sets ``acknowledge`` and leaves the holding register
as it is, so the core copies the settings it took last and keeps its timing. The
holding register starts with the core's reset values at configuration, because
the first apply after power-up is served while the boot load runs. The core copies the holding register into its settings on the first
edge of its synchronized acknowledge that matches the pending request. The round
trip is at most 3 control cycles to see and serve the request and 3 core cycles
to see the acknowledge and copy, 90 ns in all, far inside the line of 29.6 µs
between the apply and the next frame start.

The holding register is stable when the core captures it, for these reasons:

1. The holding register is written in one place only, the serve branch, so it
   changes only at a control clock edge at which ``acknowledge`` changes too. A
   service while not ready or with ``SETTINGS_HOLD`` set changes ``acknowledge``
   alone, which only shortens the list of changes. A control reset clears
   ``acknowledge`` and leaves the holding register alone.
2. The core copies one clock after the second synchronizer flop shows the new
   acknowledge. That is at least two core clock edges after the acknowledge
   changed, each strictly later than that change. The holding register changed
   at the same instant as the acknowledge, or earlier.
3. The control side cannot serve again before the copy. After a service, the
   request and the acknowledge are equal, and the core changes its request only
   at an apply while nothing is pending. The copy clears the pending mark. A
   control reset in this interval clears ``acknowledge``, and the next service
   comes after the reset ends, at least two control cycles (40 ns) later, which
   is after the copy (30 ns after the acknowledge edge at most).
   A core reset clears the request and the pending mark. The service that answers
   it is ignored, because nothing is pending, and the next request is served
   with an acknowledge edge of its own.
4. So at the capture the holding register has not changed for at least two core
   cycles (20 ns) plus the routed delay of the acknowledge, and every path from the
   holding register to the core settings must be shorter than that, less the
   setup time. nextpnr reports these paths between the two clocks. The longest
   routed path between the domains out of context is 1.86 ns
   (``runs/ooc-ctrl-1.md``), and the whole-design run must show the same bound.

The argument is checked in simulation. ``settings_cdc`` compares the holding
register at every copy with its values at the two core edges before, outside
synthesis, and counts each difference in ``capture_errors``. The unit test runs
the bank's crossing and a second one whose input changes at every control cycle,
with random applies, holds and resets of either side, and with its core side on
an unrelated 130 MHz clock. Both must end with no capture error. A copy taken
from the first synchronizer flop instead of the second, and a holding register
loaded at every cycle, each make the check fail (``make unit-ctrl-mutants``). The
bank's crossing is also given a control reset during a load, and must keep the
applied geometry at two applies before it takes the bank's settings after the
load. A holding register loaded at a service while not ready fails that check.

The core side comes out of its reset with the reset values of every field and
with ``core_ready`` low. ``core_ready`` is high only while the control side is out
of reset and not loading, and the core's last copy was taken under the same
condition. The core must hold every camera's live flag low while ``core_ready``
is low. After a control reset ``core_ready`` falls within about 100 ns, and it
rises again only with the first copy after the load, at an apply.

Timing restart
~~~~~~~~~~~~~~

Writing 1 to ``COMMAND.RESTART_TIMING`` restarts the master timing at its apply
point, so that new frame settings take effect at once instead of at the end of
the current frame, which at the defaults can be 33.3 ms away. The command is
meant for a change of geometry with every camera disabled:

1. Clear ``CAM_CTRL.ENABLE`` of every camera and poll ``CAM_STATUS.ENABLED``
   until it reads 0 on all four. After a reset, ``ENABLE`` is already 0.
2. Write the frame registers.
3. Write ``COMMAND`` with ``RESTART_TIMING`` set, and read the next status word
   to confirm that the write was not refused.
4. Set ``CAM_CTRL.ENABLE``. The apply at the end of the first new frame takes it,
   and each camera goes live at a frame start after that apply.

The refusal and the command's timing are given under `Commands`_. The apply
that follows the restart copies the bank's settings, unless ``SETTINGS_HOLD`` is
set, and the new frame starts one line later. Every output stays gray. A row that the
transmitter has started, or whose header it has fetched, is sent to its end with
gray words. It does not set ``TX_UNDERRUN``, so the flag reads 0 after a restart
unless a real underrun came as well. The first row after that is row 0 of the new
frame, with frame start set. The next frame-sync pulse starts ``FSYNC_LINE`` + 1
lines and ``FSYNC_CYCLE`` cycles after the restart, and a pulse in progress keeps
its width. A sensor that still has rows to send when the restart lands misses
its read points for one frame, which counts in ``DROPPED_ROWS`` and may set
``LOST``, so you restart in the vertical blanking before the frame-sync pulse or
while the sensors are in standby. The specification's *Timing restart* gives
the effect on each part and the window.

Tables
------

Each camera's tables are written through its window of three registers.
``TABLE_ADDR`` selects the table (``TABLE``) and the entry (``INDEX``).
``TABLE_DATA_HIGH`` holds bits 35:32 of the next entries, and a write to
``TABLE_DATA`` writes one entry (``TABLE_DATA_HIGH`` above the 32 written bits)
and advances ``INDEX`` by one, wrapping from 4,095 to 0. Tables are write only.
Entries beyond a table's length and table numbers not in the table list are
ignored by the pipeline. A write to ``TABLE_DATA`` sends one strobe on the
camera's table write port, on ``clk_ctrl``.

The pipeline reads its tables while the camera is live, so a table write is
refused while the camera's ``CAM_CTRL.ENABLE`` is set, or while the enable applied
in the core is still set (``CAM_STATUS.ENABLED``). To load a table into a running
camera:

1. Clear ``CAM_CTRL.ENABLE``.
2. Poll ``CAM_STATUS.ENABLED`` until it reads 0. It clears at the next apply, at
   most one frame (33.3 ms) later, and the camera's output is gray from the next
   frame start.
3. Write ``TABLE_ADDR``, ``TABLE_DATA_HIGH`` if the table is wider than 32 bits,
   and one ``TABLE_DATA`` per entry.
4. Read the next status word or ``IRQ_STATUS.WRITE_REFUSED`` to confirm that no
   write was refused.
5. Set ``CAM_CTRL.ENABLE``. The camera goes live at a frame start after the
   apply that takes the enable.

A refused table write leaves ``INDEX`` where it was, so after a refusal you can
repeat the write. ``STATUS.TABLES_DIRTY`` is set by a table write through the
window and cleared by a complete calibration load, so it tells you that the
tables no longer match the calibration image.

Status and interrupts
---------------------

``STATUS`` and ``CAM_STATUS`` show levels from the other domains through two-flop
synchronizers. ``RX_STATE`` is four bits synchronized one by one, so a read that
meets a change of state can show a mix of the old and new values once.

``IRQ_STATUS`` collects events. A bit is set by its event and stays set until
you write 1 to it. ``irq_n`` is low while ``IRQ_STATUS & IRQ_ENABLE`` is nonzero,
from two ``clk_ctrl`` cycles after the event or the clear.

.. list-table:: Interrupt events
   :header-rows: 1
   :widths: 22 78

   * - Bit
     - Set when
   * - ``WRITE_REFUSED``
     - a write was refused (loader busy, live table, busy I2C master, timing restart
       with a camera enabled)
   * - ``CRC_ERROR``
     - a calibration load failed its CRC or found an invalid word
   * - ``LOAD_DONE``
     - a calibration load ended, complete or failed
   * - ``LOST[c]``
     - camera *c* became lost, also after a control reset if it is lost then
   * - ``RELOCKED[c]``
     - camera *c* stopped being lost
   * - ``ROW_DROPPED[c]``
     - an active row of camera *c* was missing at its read point and was sent gray
       (also counted in ``DROPPED_ROWS``)
   * - ``TX_UNDERRUN[c]``
     - camera *c*'s transmitter ran out of data in a row whose header was written
       into its tx FIFO after the FIFO's last flush. A row cut by a pipeline reset,
       a timing restart or a tx reset, which flush the FIFO, does not set it
       (specification, *Output link*)
   * - ``I2C_DONE[c]``
     - camera *c*'s I2C command ended, successfully, with a NACK or with a timeout
   * - ``STATS_DONE[c]``
     - camera *c*'s statistics buffers swapped, so the window shows a new frame

An event and a clear of the same bit in the same cycle leave the bit set.
``DROPPED_ROWS`` counts the active rows that were missing at their read point
since the last complete read of it, whether the camera was live or not, so a
camera whose sensor sends nothing (in standby, or with its cable dropped) counts
every active row. Rows that arrive and are sent gray, next to a missing row (up to
two on each side, see the specification's *RCCB reconstruction*) or because the
camera is not live, are not counted. ``FRAMES``
counts output frames since the control reset and is not cleared by a read. Both
wrap at 2\ :sup:`32`. A read can leave out the events of the last 0.18 µs (9 cycles
of ``clk_ctrl``), because the counters are kept in block RAM and updated in turn.
Those events are not lost, and the next read includes them.

Commands
--------

``COMMAND`` is write only and acts at once. Its bits can be written together.

.. list-table:: Commands
   :header-rows: 1
   :widths: 22 78

   * - Bit
     - Action
   * - ``RELOAD``
     - starts a calibration load, as after a control reset but without resetting any
       register (see `Calibration image`_). It is refused, like every other write,
       while a load runs.
   * - ``RESTART_TIMING``
     - restarts the master video timing at its apply point (cycle 0 of line
       ``V_TOTAL`` − 1), exactly as after a core reset. The apply then copies the
       bank's settings and a whole frame with the new geometry follows, so you can
       change ``H_TOTAL`` or ``V_TOTAL`` without waiting for the old frame to end.
       The write is refused while any camera's applied ``ENABLE``
       (``CAM_STATUS.ENABLED``) is set, so every output is gray when the timing
       jumps.

A refused ``COMMAND`` write has no effect at all, so a write of both bits while a
camera is enabled does not reload either. The restart reaches the core through a
pulse synchronizer within 60 ns of the write.

Sensor I2C commands
-------------------

Each camera has its own I2C master in fast mode on ``cam<i>_scl`` and
``cam<i>_sda``, timed from ``clk_ctrl``. A command accesses one sensor register
with a 16-bit address and one or two data bytes.

1. Write ``I2C_TARGET`` with the 7-bit ``DEVICE`` address, the 16-bit ``REGISTER``
   address and ``WIDE`` (1 for two data bytes, most significant byte first).
2. Write ``I2C_COMMAND`` with ``READ`` and, for a write, ``DATA``. This starts the
   command with the target as it is at that moment, and ``I2C_STATUS.BUSY`` is set.
3. Wait for ``I2C_DONE`` or poll until ``BUSY`` clears, then read ``I2C_STATUS``.

.. list-table:: Bus sequences
   :header-rows: 1
   :widths: 12 88

   * - Command
     - Sequence on the bus
   * - write
     - START, ``DEVICE`` + W, ``REGISTER[15:8]``, ``REGISTER[7:0]``, ``DATA[15:8]``
       (if ``WIDE``), ``DATA[7:0]``, STOP
   * - read
     - START, ``DEVICE`` + W, ``REGISTER[15:8]``, ``REGISTER[7:0]``, repeated START,
       ``DEVICE`` + R, one or two data bytes (ACK after each but the last, NACK
       after the last), STOP

The master checks the acknowledge of every byte that it sends. When the device
does not acknowledge one, the master sends STOP at once, sets ``NACK`` and ends
the command. A command clears ``NACK`` and ``TIMEOUT`` when it starts. A read
clears ``READ_DATA`` when it starts and shifts each data bit in at bit 0 as it
arrives, so one byte ends in bits 7:0 and two bytes end with the first in bits
15:8. A read that ends with a timeout keeps the bits received until then, and a
read refused by the device leaves 0. ``I2C_DONE`` is set at the end of every
command, whatever its outcome.

A command written while ``BUSY`` is set is refused: the command in progress goes
on unchanged and ``WRITE_REFUSED`` is set. ``I2C_TARGET`` can be written at any
time and takes effect at the next command. For bus rise times from 20 to 300 ns,
a one-byte write takes 107.6 to 118.7 µs and a two-byte read 162.0 to 178.8 µs
(``make unit-i2c``).

Clock stretching and timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After releasing SCL, the master waits until it sees SCL high before it counts the
high time, so a device can stretch any clock low phase, including the
acknowledge. If SCL stays low for 1 ms after the master released it (1.000 to
1.001 ms, counted in 1 µs ticks), the master releases SDA as well, sets
``TIMEOUT`` (not ``NACK``) and ends the command. A STOP is not possible while SCL is held, so the
next command starts with a bus recovery.

Bus recovery and control reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A control reset releases both lines at the first ``clk_ctrl`` edge of the reset,
which can cut a command in the middle of a byte. The first command after a
control reset, and the first command after a timeout, begins with a bus recovery:
nine SCL pulses with SDA released, then a STOP, then the command's START. This
frees a device that was left driving SDA, and adds 29.4 to 32.5 µs to that
command at rise times from 20 to 300 ns (``make unit-i2c``).
``BUSY`` is set during the recovery.

Bus timing
~~~~~~~~~~

The four masters share a 100 ns tick and a 1 µs tick from the control block, and
every step of a master happens at a tick. SCL is driven low for 1.4 µs and then
released. The high phase begins at the first tick that sees the filtered SCL
high and lasts 1.2 µs, so the bus rise time, the input filter and the wait for
the tick lengthen the period. SDA changes 0.4 µs after SCL is driven low and is
sampled 0.6 µs into the high phase. START and STOP change SDA 1.2 µs into the
high phase.

.. list-table:: Fast-mode timing at the pins
   :header-rows: 1
   :widths: 40 16 26 18

   * - Parameter
     - Fast mode
     - This master
     - Margin
   * - SCL clock frequency
     - 400 kHz max
     - 357 kHz (20 ns rise), 323 kHz (300 ns rise)
     - 43 kHz
   * - SCL low time
     - 1.3 µs min
     - 1.4 µs plus the rise time
     - 0.1 µs
   * - SCL high time
     - 0.6 µs min
     - 1.2 µs plus 0.1 to 0.2 µs
     - 0.6 µs
   * - data setup, master sending
     - 100 ns min
     - 1.0 µs less the rise time
     - 0.6 µs
   * - data hold, master sending
     - 300 ns min (transmitter)
     - 0.4 µs
     - 0.1 µs
   * - data valid time
     - 0.9 µs max
     - 0.4 µs plus the rise time
     - 0.2 µs
   * - repeated START setup
     - 0.6 µs min
     - 1.2 µs
     - 0.6 µs
   * - START hold
     - 0.6 µs min
     - 1.2 µs
     - 0.6 µs
   * - STOP setup
     - 0.6 µs min
     - 1.2 µs
     - 0.6 µs
   * - bus free between STOP and START
     - 1.3 µs min
     - 2.7 µs less the rise time
     - 1.1 µs
   * - spikes suppressed on SCL and SDA
     - 50 ns
     - shorter than 60 ns
     - 10 ns

The data hold at the pins may be 0, but the I2C-bus specification (characteristics
of the SDA and SCL bus lines) asks a transmitter to hold SDA for at least 300 ns
after SCL falls, to bridge the undefined region of that edge. The master waits
four ticks, because three measured 299.985 ns with the oscillator at +30 ppm in
the top-level cases (``runs/tb-6.md``).

The routing inside the FPGA is small against the 100 ns tick. Every pin path must
stay within one control period (20 ns) of its clock edge, which ``make io-timing``
checks. In the release run the SDA path of a camera lies between 2.54 ns
shorter (seed 3, camera 2) and 1.67 ns longer (seed 4, camera 1) than its SCL
path, so the data hold at the pins is at least 397.4 ns. Place and route 8 had
SDA at most 0.27 ns shorter (399.7 ns). Either is well above the 300 ns that
the I2C-bus specification asks for.

.. list-table:: Routed I2C pin paths, the release run (``runs/release-1.md``, commit dae29a3), seeds 1 to 4, all cameras
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Least (ns)
     - Most (ns)
     - Allowance (ns)
   * - ``cam<i>_scl`` pull-low enable, ``clk_ctrl`` edge to the pad
     - 3.103
     - 7.843
     - 20.0
   * - ``cam<i>_sda`` pull-low enable, ``clk_ctrl`` edge to the pad
     - 4.730
     - 6.695
     - 20.0
   * - ``cam<i>_scl`` and ``cam<i>_sda`` pads to their first synchronizer flop
     - 0.923
     - 2.878
     - 20.0

A device that sends data must have it valid within 0.9 µs of the falling edge, as
fast mode requires. The master samples it 0.6 µs into the high phase, at least
1.4 µs after the falling edge.

Each input passes a two-flop synchronizer and a filter that takes a new level
only after four equal samples (80 ns). A pulse shorter than 60 ns is never taken,
a level that holds for 80 ns always is, and every edge reaches the master 100 to
120 ns after it crosses the input threshold.

Statistics
----------

Each camera measures every frame over a window that you set with
``STATS_WINDOW_X`` (columns ``START`` to ``END``) and ``STATS_WINDOW_Y`` (rows
``START`` to ``END``), both inclusive and counted from the frame's first pixel.
Both registers are frame settings, so a new window applies to whole frames
(`Frame settings`_). Their reset values cover a 1080p frame. A window whose
``START`` is above its ``END`` is empty, and an ``END`` beyond the frame stops at
the frame's edge.

The figures of a frame fill one of two buffers. When the last pixel of the frame's
last row has left the tone unit, the buffers swap, ``IRQ_STATUS.STATS_DONE[c]`` is
set, and the camera's statistics window shows the frame that has just ended until
the next swap, one frame (33.3 ms) later. A swap comes at the end of every frame,
gray frames too.

You set ``STATS_INDEX`` and read ``STATS_DATA``. Each complete read advances
``STATS_INDEX`` by one (a read cut short does not), so reads from index 0 return
the entries in order. Each word comes whole from one frame, but a swap can fall
between two of your reads. Read entry 0 first and again last, and read the entries
again if the two values differ.

.. list-table:: Statistics entries
   :header-rows: 1
   :widths: 16 84

   * - Entry
     - Contents
   * - 0
     - frame number: frames completed by this camera's statistics since its
       pipeline reset, the first frame is 1. It wraps at 2\ :sup:`32`.
   * - 1 to 64
     - luma histogram: pixels of the window's rows sent with image data whose
       output Y falls in bin Y >> 2, in entry 1 + (Y >> 2)
   * - 65
     - pixels of the window where the merge used the SPD alone (LPD code at or
       above ``LPD_SAT`` of the site's channel)
   * - 66
     - pixels of the window where the merge used the LPD alone (LPD unsaturated, and
       an SPD code at or below ``SPD_FLOOR`` of the site's channel or a zero weight
       sum)
   * - 67, 68
     - sum of the linear plane (1/16 LPD code) at R sites of the window, bits 31:0
       and bits 63:32
   * - 69, 70
     - the same at C sites
   * - 71, 72
     - the same at B sites
   * - 73
     - rows of the window sent gray
   * - 74 to 255
     - zero

The histogram covers the window's rows that were sent with image data. Entry 73
counts the rows in ``STATS_WINDOW_Y`` that were sent gray, whatever the columns.
These are the rows missing at their read point, every row while the camera is
lost or disabled, and the rows within two rows of a missing row (`Status and
interrupts`_). Entries 65 to 72 cover the window's rows that were not gray at the
merge, which leaves out the missing rows and the rows of a camera that is not
live but counts the rows next to a missing row. The merge figures of a row are
taken two rows before the reconstruction decides whether that row is sent gray.

Compare entry 73 with the window's height (rows ``START`` to ``END``, stopped at
the frame's last row) before you trust the histogram. When
entry 73 is 0, every entry covers the same pixels. Otherwise the histogram holds
fewer rows than the window, and entries 65 to 72 can hold up to four more rows
than the histogram for each missing row.

Sites follow the CFA from the frame's first pixel: R at even row and even column,
B at odd row and odd column, C elsewhere. The counts cannot wrap: a frame holds at
most 4,188,162 pixels, so a count fits 22 bits and a plane sum 46 bits, and the
bits above read 0.

After a pipeline reset (``RESET.PIPELINE`` or power-on), every entry reads 0 until
the first frame after the reset has ended, so an entry 0 of 0 means that no frame
has completed. A read taken within 60 ns of the reset's start can still return
the previous frame's word. A frame cut short by a power-on reset is not shown and
sets no ``STATS_DONE``. A control reset leaves the statistics as they are and
returns ``STATS_INDEX`` to 0.

LED-flicker mode
----------------

A PWM-driven LED can be lit during the SPD's long exposure and dark during the
LPD's short one, so the LPD shows it dark in some frames and lit in others. With
the mode on, each camera's merge watches tiles of 64 × 64 sites (at most 32 × 32
tiles, counted from the frame's first pixel). A tile becomes active when the LPD
was dark against the SPD in two frames with a clear frame between them, and stays
active until eight frames in a row show no dark frame. In an active tile, a site
where the two exposures disagree by ``MARGIN`` or more takes the SPD alone. Sites
outside active tiles, and every site with the mode off, merge exactly as in
release 1.0. The specification's *LED-flicker mode* gives the detector, its reach
and the scenes behind the defaults.

Sensor exposures
~~~~~~~~~~~~~~~~

The image does not set the exposures. You set them in each sensor over I2C
(`Sensor I2C commands`_), through the sensor's own registers, in standby or in the
vertical blanking. The mode needs:

.. list-table:: Exposures for the LED-flicker mode
   :header-rows: 1
   :widths: 20 80

   * - Exposure
     - Setting
   * - SPD
     - 20 ms, a whole number of periods at 100, 150, 400 and 2,000 Hz, so that the
       SPD sees each LED's mean in every frame. 11.1 ms also works, as the shortest
       exposure that covers a 90 Hz period, but the SPD itself then varies from
       frame to frame with the LED's phase.
   * - LPD
     - short, as for normal HDR operation

``RATIO_<c>`` scales the SPD codes to the LPD's, so you write it again for the new
pair of exposures, as for any change of exposure.

Turning the mode on
~~~~~~~~~~~~~~~~~~~

You write ``FLICKER_CTRL`` with ``ENABLE`` set and the ``MARGIN`` and ``COUNT``
that you want. It is a frame setting (`Frame settings`_), so the core takes it at
the next apply. To change the ratios and turn the mode on in the same frame, you
write them all while ``SETTINGS_HOLD`` is set. The apply that takes ``ENABLE``
from 0 to 1 clears every tile, and a tile needs at least three frames before it
can become active. While ``ENABLE`` is clear, the detector neither counts nor
updates its tiles.

Every tile is also cleared by a pipeline reset (``RESET.PIPELINE`` or
power-on), by a timing restart, and when the camera goes live again
(``IRQ_STATUS.RELOCKED``), so that no tile keeps history from another geometry or
cable session. A clear takes 1,024 core cycles (10.24 µs). A frame during which a
clear is requested, or whose start arrives while one runs, adds nothing to the
tiles. A change of ``MARGIN`` or ``COUNT`` alone keeps the tiles. To start afresh,
you clear ``ENABLE`` for one frame and set it again.

Choosing MARGIN and COUNT
~~~~~~~~~~~~~~~~~~~~~~~~~

``MARGIN`` is compared with the whole part of the merge's motion index (the
excess of the exposures' difference over the noise threshold, in sixteenths of
the threshold, specification *HDR merge*). A site at or above it is dark where the
SPD is at or above the LPD there and at the same-channel neighbours that entered
its motion sum. In an active tile a site at or above it, of either sign, takes
the SPD alone. ``COUNT`` is the number of dark sites, of the 4,096 in
a tile, that mark the tile's frame as dark. After a dark frame, half of ``COUNT``
(at least one site) keeps the next frame dark. You start from the reset values,
which are the specification's defaults, and move them as follows.

.. list-table:: Effect of MARGIN and COUNT
   :header-rows: 1
   :widths: 16 42 42

   * - Field
     - Lower
     - Higher
   * - ``MARGIN``
     - fainter LEDs are found, and more sites of an active tile take the SPD
       alone, with its higher noise
     - noise and small exposure mismatches count less, and faint LEDs are missed
   * - ``COUNT``
     - smaller LEDs are found, and moving edges and noise activate more tiles
     - an LED must cover more of a tile to be found

Active tiles
~~~~~~~~~~~~

``FLICKER_STATUS.ACTIVE_TILES`` gives the number of tiles that are active after
the last complete frame, up to 510 at 1080p (30 × 17 tiles). It takes a new value
once a frame, when the next frame's first row enters the merge, and reads 0 from
the first frame start after a clear or after ``ENABLE`` is cleared. The count crosses to the control domain as a whole, within
80 ns of its update, so every read returns one frame's count. A control
reset keeps it. A count that stays above 0 on a static scene without LEDs
suggests that ``MARGIN`` or ``COUNT`` is too low for the sensor's noise.

Calibration image
-----------------

The loader reads the calibration image from the QSPI flash at byte offset
0x400000, above the configuration bitstream, and writes its registers and table
entries through the register bank's own write path. It runs after every control
reset and after each write of ``COMMAND.RELOAD``.

Image format
~~~~~~~~~~~~

All words are 32 bits, most significant byte first.

.. list-table:: Image layout
   :header-rows: 1
   :widths: 22 78

   * - Words
     - Contents
   * - 1
     - magic 0x5043414C (ASCII PCAL)
   * - 1
     - ``[31:16]`` format version 1, ``[15:0]`` register map major version
       (``VERSION.MAJOR``, 2)
   * - 1
     - length of the records in words, at most 262,144
   * - as given
     - records
   * - 1
     - CRC-32 of every word above, from the magic to the last record

The CRC is CRC-32/ISO-HDLC (polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) over the bytes in flash order. It is the value
that ``zlib.crc32`` returns, stored most significant byte first.

.. list-table:: Records
   :header-rows: 1
   :widths: 22 78

   * - Record
     - Words
   * - register write
     - ``0x1`` in ``[31:28]``, address in ``[14:0]``, then the data word
   * - table write
     - ``0x2`` in ``[31:28]``, camera in ``[25:24]``, table in ``[19:16]``, first
       entry in ``[11:0]``; then the count of entries; then one word per entry, or
       two (bits 31:0, then bits 35:32 in the low bits) for a table wider than 32
       bits

Bits of a record's first word that the table does not name are ignored, and so
are bits 31:4 of the second word of a wide entry. A count of 0 is valid and
writes nothing. Records are applied in flash order, so a register written twice
keeps the later value. A register write goes through the bank like an SPI write,
with the register's mask. A table record writes the camera's ``TABLE_ADDR`` with
its table and first entry, and then ``TABLE_DATA`` once per entry, as an SPI host
would, so that each entry sends one strobe on the camera's table port. After the
load, ``TABLE_ADDR`` therefore points after the last entry of the camera's last
table record, unless a later register record writes it. ``TABLE_DATA_HIGH`` keeps
its value, because a wide entry takes bits 35:32 from its own second word.

The image is invalid, and the load fails, when any of these holds:

- The magic, the format version or the map version differs.
- The length exceeds 262,144.
- A record type is neither 0x1 nor 0x2.
- A register write names an address that is not a RW register. This excludes
  unused addresses, read-only registers (``RO`` and ``RC``), ``RESET``,
  ``COMMAND``, ``IRQ_STATUS``, ``TABLE_DATA`` and ``I2C_COMMAND``.
- A table write names a table number not in the table list, or its first entry
  plus its count exceeds the table's length.
- A record runs past the length, so that the CRC word falls inside it.
- The CRC differs.

The loader stops reading at the first invalid word. A flash without an image
reads all ones, which fails at the magic 2.0 µs after the reset, so a board
without an image is ready for SPI writes as soon as the bank's 6.4 µs sweep of its
read-back RAM has ended. A testbench without a flash image is delayed by no more
than that.

Passes
~~~~~~

The load has two passes, because the tables are far larger than the control
block's RAM:

1. The first pass reads the image, checks every word as listed above, and writes
   nothing.
2. If the first pass passes, the second reads the image again, checks it again
   and writes every record in order.

``STATUS.LOADER_BUSY`` is set from the start of the load until it ends, and every
SPI write in that time is refused with the busy status (``WRITE_REFUSED``).
Reads are served. ``settings_ready`` is low, so every camera shows flagged gray
rows with unchanged timing and the loader's own table writes are never refused.
The image may set ``CAM_CTRL.ENABLE`` in any record.

When a load starts, ``LOADED`` and ``CRC_ERROR`` clear. At its end ``LOAD_DONE``
is set in ``IRQ_STATUS`` and the outcome is one of these:

- complete: ``LOADED`` is set and ``TABLES_DIRTY`` clears (the loader's own table
  writes set it during the load). The next apply copies the loaded settings and
  each enabled camera goes live at the frame start after it, so no frame mixes
  two calibrations.
- failed in the first pass: nothing is written, ``CRC_ERROR`` is set in ``STATUS``
  and ``IRQ_STATUS``, and every register keeps the value it had (the reset values
  after a control reset, so ``ENABLE`` is 0 and the cameras stay gray).
- failed in the second pass (the flash returned other data the second time):
  ``CRC_ERROR`` is set, and every register returns to its reset value as after a
  control reset, because some of the image has been written. The bank sweeps its
  read-back RAM again, which refuses writes for 6.4 µs. The table entries that
  were written stay, and ``TABLES_DIRTY`` stays set.

An image with every table of the four cameras and every frame register holds
about 41,700 words (167 KB). Each word takes 8 flash clocks (320 ns), so both
passes take 26.7 ms. A 4,102-word image loads in 2.63 ms.

Flash read
~~~~~~~~~~

Each pass is one Quad Output Fast Read (command 0x6B, 1-1-4) with one chip-select
low period, from 0x400000 to the end of the image in one burst, in SPI mode 0 at
25 MHz (``clk_ctrl`` / 2). The flash must have its quad-enable bit set already
(assumed, it is not written by the loader), and must not be in a continuous-read
or QPI mode.

1. ``qspi_cs_n`` falls with the clock low, 20 ns before the first rising edge.
2. The command and the 24-bit address go out on IO0, most significant bit first,
   32 clocks. IO0 changes on the falling edge and the flash samples it on the
   rising edge. IO2 and IO3 are driven high.
3. At the falling edge after the 32nd rising edge the loader releases all four
   lines. Eight dummy clocks follow.
4. The flash drives each nibble from the falling edge of clock 40 + *n* (nibble
   *n* = 0, 1, ...), IO3 carrying bit 7 of the byte first, the high nibble of each
   byte before the low. The loader takes nibble *n* at the falling edge of clock
   41 + *n*, with the same ``clk_ctrl`` edge that drives that edge.
5. After the CRC word, or at the first invalid word, ``qspi_cs_n`` rises with the
   clock low. The two passes are at least 640 ns apart.

Outside a command, ``qspi_cs_n`` is high, IO0 is driven low and IO2 and IO3 are
driven high. ``USRMCLKTS`` is 0 from the start of a load until its end, and 1
otherwise.

Taking the data one full flash clock after the flash launched it gives the read
path 40 ns:

.. list-table:: Read budget at 25 MHz
   :header-rows: 1
   :widths: 62 14 24

   * - Term
     - ns
     - Source
   * - clock flop to ``USRMCLK``, routing
     - 4.0
     - allowance
   * - ``USRMCLK`` to the configuration clock pin, output buffer
     - 5.0
     - **assumed**
   * - board flight of the clock to the flash
     - 1.0
     - **assumed**
   * - flash clock to output valid (tCLQV)
     - 7.0
     - **assumed, check the flash data sheet**
   * - board flight of the data to the FPGA
     - 1.0
     - **assumed**
   * - input buffer, LVCMOS33
     - 2.0
     - **assumed**
   * - routing from the pad to the capture flop, and its setup
     - 4.5
     - allowance
   * - data valid at the capture flop after the launching edge
     - 24.5
     - sum of the terms above
   * - margin
     - 15.5
     - 40.0 − 24.5

The two allowances hold in the whole design. ``make io-timing`` measures every
flash pin path in each routed run and fails when one is over its allowance. The
table gives the least and most over seeds 1 to 4 of the release run
(``runs/release-1.md``, commit dae29a3). The capture flops' setup time is 0 ns in
the speed-grade database, so the input path is routing alone.

.. list-table:: Routed flash pin paths, the release run (``runs/release-1.md``, commit dae29a3), seeds 1 to 4
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Least (ns)
     - Most (ns)
     - Allowance (ns)
   * - clock flop to ``USRMCLK``
     - 1.346
     - 2.052
     - 4.0
   * - ``qspi_io[3:0]`` pads to their capture flops, with setup
     - 1.596
     - 3.582
     - 4.5
   * - ``qspi_cs_n`` flop to its pad
     - 1.106
     - 1.580
     - 4.0
   * - ``qspi_io[3:0]`` output flops to their pads
     - 1.119
     - 1.552
     - 4.0
   * - ``qspi_io[3:0]`` output enables to their pads
     - 1.728
     - 2.400
     - 20.0
   * - clock enable to ``USRMCLK`` (``USRMCLKTS``)
     - 5.077
     - 5.833
     - 20.0

Hold is met because the data changes only after the next falling edge has left
the FPGA, reached the flash and passed its output hold time, all after the
capture edge. The command and address have a half clock (20 ns) of setup at the
flash, less the difference between the clock and IO0 paths. Inside the FPGA the
clock path is at most 0.60 ns longer than the IO0 path of the same seed (seed 2),
against 0.31 ns in place and route 8. The difference between the ``USRMCLK``
output buffer on the configuration clock pin and the IO0 output buffer is not
known here and is **assumed** under 3 ns, which leaves more than 16 ns of setup
and hold at the flash.

Bring-up
--------

From power-on, you bring the image up in the order of the table below. Each step
waits for the one before it. The waits are polls of a register or of the status
word, except where ``irq_n`` is named.

.. list-table:: Bring-up sequence
   :header-rows: 1
   :widths: 6 40 54

   * - Step
     - Action
     - Wait and check
   * - 1
     - read any register (``ID``)
     - the status word's marker is 0xA5. The control block is held in reset while
       ``rst_n`` is low and until the upper-left PLL locks, and until then every
       status word reads 0x0000.
   * - 2
     - poll the status word
     - bit 0 (``LOADER_BUSY``) is 0. The boot load writes the calibration, and
       every write until its end is refused, ``IRQ_ENABLE`` included, so the boot
       load cannot raise ``irq_n``.
   * - 3
     - read ``STATUS`` and ``IRQ_STATUS``
     - ``LOADED`` 1, ``CRC_ERROR`` 0, ``TABLES_DIRTY`` 0 and ``LOAD_DONE`` 1.
       Write 1 to ``LOAD_DONE`` and ``WRITE_REFUSED`` to clear them.
   * - 4
     - set up every sensor: ``IRQ_ENABLE.I2C_DONE``, then per command
       ``I2C_TARGET`` and ``I2C_COMMAND`` (`Sensor I2C commands`_)
     - ``irq_n`` low. Read ``IRQ_STATUS``, clear the ``I2C_DONE`` bits that you
       read, and read each of those cameras' ``I2C_STATUS``: ``BUSY``, ``NACK``
       and ``TIMEOUT`` 0, and ``READ_DATA`` for a read. The four masters run side
       by side. Leave the sensors in standby.
   * - 5
     - write the frame registers, every ``ENABLE`` still 0
     - none. Any ``V_TOTAL`` that the register takes is allowed. Keep the
       relock limits of `Timing for another geometry`_ (``V_ACTIVE`` of 76 rows
       or more at the 1080p line time) if a relock that needs a training retry
       must also end within two frames.
   * - 6
     - write ``COMMAND.RESTART_TIMING`` (`Timing restart`_)
     - bit 1 of the next status word is 0
   * - 7
     - set ``CAM_CTRL.ENABLE`` of each camera, and read ``IRQ_STATUS``
     - ``WRITE_REFUSED`` 0
   * - 8
     - start the sensors streaming
     - the first frame-sync pulse comes ``FSYNC_LINE`` + 1 lines and
       ``FSYNC_CYCLE`` cycles after the restart
   * - 9
     - poll ``CAM_STATUS.LIVE`` of every camera
     - 1 on all four. A camera goes live at the first frame start after its link
       has trained and the apply has taken ``ENABLE``. With the sensors started at
       the first pulse, every camera is live by the frame start 2 × ``V_TOTAL`` + 1
       lines after the restart.
   * - 10
     - write all ones to ``IRQ_STATUS``, read ``DROPPED_ROWS`` of every camera,
       then set ``IRQ_ENABLE`` (for example ``STATS_DONE``, ``LOST`` and
       ``RELOCKED``)
     - none

For a geometry other than 1080p30 you set the frame-sync and transmit registers as
`Timing for another geometry`_ gives them. The rule of step 5 comes from the link monitor, which restarts a
training that has not locked on a row within 64 lines of its start, but only
while the master timing reads active rows (the specification's *Cable loss and
relock*). A link that trains in the vertical blanking therefore waits for row 0
of the next frame, and a camera whose pairs all connect at once is live within
one frame and 1.6 lines of the contact plus the training (0.3 ms at most), at any
``V_TOTAL``. A retry that expires in the blanking waits for the next active row,
so a relock that needs one (a clock pair connected before a data pair) takes up
to 64 lines plus the blanking longer. It stays within two frames only when
``V_ACTIVE`` is 76 rows or more at 29.6 µs lines. The top-level testbench runs
a relock without a retry across 888 lines of blanking (``make
tb-bringup-long-blanking``) and across 2,041 lines (``make tb-relock-long-frame``,
``runs/tb-18.md``).

A camera whose sensor has not yet streamed is lost and misses every active row,
so ``LOST`` and ``ROW_DROPPED`` are set for every camera from power-on. Step 10
clears them, together with the count
of missing rows, before you take interrupts.

In operation, you serve ``irq_n`` by reading ``IRQ_STATUS``, writing back the
bits that you read, and then handling each one. A clear before the handling
keeps an event that arrives during it. For ``STATS_DONE[c]`` you write
``STATS_INDEX`` 0, read ``STATS_DATA`` 74 times, and read entry 0 again
(`Statistics`_). These are 77 SPI frames per camera, 0.76 ms at 5 MHz with 0.3 µs
between frames, so the four cameras together take 3.05 ms, well inside a frame. A cable drop that
takes the clock pair shows as ``LOST[c]`` 2 µs later, when the clock is declared
absent, and a drop of data pairs alone after ``WATCHDOG`` missing rows. In either
case ``CAM_STATUS.LOST`` is set and ``LIVE`` clear, and the output of that camera
turns to flagged gray rows with unchanged timing. After the cable is connected
again, ``RELOCKED[c]`` comes at the frame start at which the camera is live again.
Its ``DROPPED_ROWS`` counts the active rows that were missing in between, but not
the rows that arrived after the reconnection while the camera was not yet live.

``make tb-bringup`` runs this sequence in the top-level testbench
(``runs/tb-15.md``).

Timing for another geometry
---------------------------

The reset values give 1,920 × 1,080 pixels at 30 frames per second. For another
frame you choose ``H_ACTIVE``, ``V_ACTIVE``, ``H_TOTAL`` and ``V_TOTAL``, and
derive ``FSYNC_LINE``, ``FSYNC_CYCLE``, ``FSYNC_WIDTH`` and ``TX_CYCLE`` from them
with the tables below. You write all eight in step 5 of the bring-up, or later
with every camera disabled as `Timing restart`_ describes. Over I2C you set each
sensor to slave mode with a window of ``H_ACTIVE`` × ``V_ACTIVE`` pixels, a line
of ``H_TOTAL`` × 10 ns and a frame of ``V_TOTAL`` − 2 lines. The rules assume that
the sensor starts row 0 one line after the leading edge of the frame-sync pulse
and takes a pulse of 1,000 ns (``FSYNC_WIDTH`` of 100) or more. The
specification's *Timing registers at other geometries* derives every rule.

Two figures of the row width enter the rules, both in core cycles of 10 ns:

* *S* = 4 × (9 + ``H_ACTIVE`` / 3), the sensor's LPD and SPD rows (2,596 at
  1,920 pixels)
* *R* = ⌈8/3 × (11 + ``H_ACTIVE`` / 3)⌉, one output row (1,736 at 1,920 pixels)

.. list-table:: Geometry registers
   :header-rows: 1
   :widths: 18 62 20

   * - Register
     - Allowed values
     - 1080p30
   * - ``H_ACTIVE``
     - a multiple of 6 from 12 to 1,920
     - 1,920
   * - ``V_ACTIVE``
     - 4 to ``V_TOTAL`` − 4
     - 1,080
   * - ``H_TOTAL``
     - even, at most 4,094, and at least each of ``H_ACTIVE`` + 200, *S* + 16 and
       ``TX_CYCLE`` + *R* + 16
     - 2,960
   * - ``V_TOTAL``
     - ``V_ACTIVE`` + 4 to 2,047
     - 1,125

A camera relocks within two frames of a reconnection when the frame also keeps
these limits, none of which bounds the blanking:

* ``H_TOTAL`` ≥ *S* + 364 and ``V_TOTAL`` ≥ 11.7 + 240 / ``H_TOTAL`` (13 lines
  meet the second at any line), for a relock in which every pair connects at once
* ``V_ACTIVE`` ≥ 75.7 + 240 / ``H_TOTAL``, which is 76 rows on a line of 800
  cycles or more and 77 on a shorter one, for a relock that needs a training
  retry

.. list-table:: Frame-sync and transmit registers
   :header-rows: 1
   :widths: 16 40 24 20

   * - Register
     - Allowed values
     - Value to write
     - 1080p30
   * - ``FSYNC_LINE``
     - ``V_TOTAL`` − 3
     - ``V_TOTAL`` − 3
     - 1,122
   * - ``FSYNC_CYCLE``
     - 0 to ``H_TOTAL`` − 1, at most 2 × ``H_TOTAL`` − *S* − *δ* − 36 and at least
       ``H_ACTIVE`` − ``H_TOTAL`` + *δ* + 6, with *δ* = 0.00013 × (``V_ACTIVE`` +
       3) × ``H_TOTAL``
     - 0.4 × ``H_TOTAL``, rounded
     - 1,184, of 0 to 2,871
   * - ``FSYNC_WIDTH``
     - 100 to ``H_TOTAL`` − 1
     - 1,000, or ``H_TOTAL`` − 1 on a line of 1,000 cycles or less
     - 1,000
   * - ``TX_CYCLE``
     - 300 + ⌈``H_ACTIVE`` / 9⌉ to 1,024, and at most ``H_TOTAL`` − *R* − 16
     - the highest allowed value
     - 1,024, of 514 to 1,024

``FSYNC_CYCLE`` at 0.4 × ``H_TOTAL`` reads each sensor row 1.6 lines after it
starts, near the middle of the ring window, and it is always in the allowed range
when the geometry registers are. The *δ* in the range is the drift of a sensor at
±100 ppm against the oscillator at ±30 ppm over a frame. A ``TX_CYCLE`` at the
top of its range gives the most margin against a transmit underrun and adds
under a line of latency. With ``TX_CYCLE`` at 1,024, ``H_TOTAL`` must be at least
*R* + 1,040 (2,776 at 1,920 pixels).

The frame lasts ``H_TOTAL`` × ``V_TOTAL`` × 10 ns. The longest frame is 2,047
lines of 4,094 cycles, 83.8 ms (11.9 frames per second), and at the default line
of 2,960 cycles it is 60.59 ms (16.5 frames per second). You can set any rate
down to that with a relock within two frames, as long as the frame keeps the
limits above. The output link sends idle words for ``H_TOTAL`` − *R* core cycles
between rows, 3/8 × (``H_TOTAL`` − *R*) words per lane, and ``V_TOTAL`` −
``V_ACTIVE`` + 1 lines pass from the start of the last row of a frame to the next
row 0.

.. list-table:: Values that cannot be used
   :header-rows: 1
   :widths: 36 64

   * - Values
     - Outcome
   * - ``H_ACTIVE`` not a multiple of 6 (1,280, for example) or above 1,920
     - not supported by the pipeline or the ring. Set the sensor's window to a
       multiple of 6.
   * - ``FSYNC_LINE`` ≥ ``V_TOTAL``, ``FSYNC_CYCLE`` ≥ ``H_TOTAL`` or
       ``FSYNC_WIDTH`` 0
     - no frame-sync pulse, so a sensor in slave mode starts no frame
   * - ``TX_CYCLE`` ≥ ``H_TOTAL``
     - no line strobe, so no row is sent
   * - ``TX_CYCLE`` below 300 + ⌈``H_ACTIVE`` / 9⌉ or above 1,024
     - not supported. At 1,920 pixels an underrun (``TX_UNDERRUN``) comes below
       329, and at rows of 1,024 pixels or more a FIFO overflow above 1,137 (the
       specification's *FIFO levels*).
   * - ``V_TOTAL`` above 2,047
     - does not fit the 11-bit field. 15 frames per second at 1,080 rows need a
       line of 3,258 cycles or more.

1,280 × 720 at 30 frames per second
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1,280 is not a multiple of 6, so you set the sensor's window two columns
narrower, to 1,278. *S* is 4 × (9 + 426) = 1,740 and *R* is ⌈8/3 × 437⌉ = 1,166.
A frame of 33.33 ms fits any even line from the least of *S* + 364 = 2,104
cycles, which takes 1,584 lines. A round line of 4,000 cycles with ``V_TOTAL`` of
833 gives 33.32 ms, 30.01 frames per second, with 113 lines of blanking. The 720
rows keep the retry limit, so a relock ends within 33.8 ms of the contact when
every pair connects at once and within 40.9 ms after a retry, against two frames
of 66.6 ms.

.. list-table:: 1,278 × 720 at 30.01 frames per second
   :header-rows: 1
   :widths: 18 16 66

   * - Register
     - Value
     - Check
   * - ``H_ACTIVE``
     - 1,278 (0x4FE)
     - 213 × 6
   * - ``V_ACTIVE``
     - 720 (0x2D0)
     - at least 75.7 + 240 / 4,000 = 75.8
   * - ``H_TOTAL``
     - 4,000 (0xFA0)
     - even, at least 1,478, 1,756 and 1,024 + 1,166 + 16 = 2,206. *S* + 364 =
       2,104 is met.
   * - ``V_TOTAL``
     - 833 (0x341)
     - at least 724, and 11.7 + 240 / 4,000 = 11.8
   * - ``FSYNC_LINE``
     - 830 (0x33E)
     - 833 − 3
   * - ``FSYNC_CYCLE``
     - 1,600 (0x640)
     - 0.4 × 4,000. *δ* = 0.00013 × 723 × 4,000 = 376, so the range is 0 to
       3,999 (the upper formula gives 5,848).
   * - ``FSYNC_WIDTH``
     - 1,000 (0x3E8)
     - below 4,000
   * - ``TX_CYCLE``
     - 1,024 (0x400)
     - 300 + 142 = 442 to 1,024, and at most 4,000 − 1,166 − 16 = 2,818

The sensor's line is 40.0 µs and its frame 831 lines. The output link idles for
2,834 cycles (1,062 words per lane) between rows, and 114 lines pass from the
last row of a frame to the next row 0.

1,920 × 1,080 at 15 frames per second
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the default line of 29.6 µs, a frame of 66.67 ms needs ``V_TOTAL`` = 2,252,
which the register cannot hold (2,047 at most). You lengthen the line to 3,258
cycles or more instead: ``H_TOTAL`` of 4,000 with ``V_TOTAL`` of 1,667 gives
66.68 ms, 14.997 frames per second, with 587 lines of blanking. A relock ends
within 67.2 ms of the contact when every pair connects at once and within
93.2 ms after a retry, against two frames of 133.4 ms.

.. list-table:: 1,920 × 1,080 at 14.997 frames per second
   :header-rows: 1
   :widths: 18 16 66

   * - Register
     - Value
     - Check
   * - ``H_ACTIVE``
     - 1,920 (0x780)
     - 320 × 6
   * - ``V_ACTIVE``
     - 1,080 (0x438)
     - at least 75.7 + 240 / 4,000 = 75.8
   * - ``H_TOTAL``
     - 4,000 (0xFA0)
     - even, at least 2,120, 2,612 and 1,024 + 1,736 + 16 = 2,776. *S* + 364 =
       2,960 is met.
   * - ``V_TOTAL``
     - 1,667 (0x683)
     - at least 1,084, and 11.7 + 240 / 4,000 = 11.8
   * - ``FSYNC_LINE``
     - 1,664 (0x680)
     - 1,667 − 3
   * - ``FSYNC_CYCLE``
     - 1,600 (0x640)
     - 0.4 × 4,000. *δ* = 0.00013 × 1,083 × 4,000 = 563, so the range is 0 to
       3,999 (the upper formula gives 4,805).
   * - ``FSYNC_WIDTH``
     - 1,000 (0x3E8)
     - below 4,000
   * - ``TX_CYCLE``
     - 1,024 (0x400)
     - 300 + 214 = 514 to 1,024, and at most 4,000 − 1,736 − 16 = 2,248

The sensor's line is 40.0 µs and its frame 1,665 lines. The output link idles for
2,264 cycles (849 words per lane) between rows, and 588 lines pass from the last
row of a frame to the next row 0.

The test case writer's geometry check (``check_geometry`` in ``model/vectors.py``)
accepts both examples with the sensors at ±100 ppm and the oscillator at ±30 ppm,
and ``make geometry-rules-check`` derives their registers with every limit of
this section. Neither has been run at its full height, and their relock figures
are computed, not run. Cases of 6 rows with the line and timing registers of
each example, and one at the least line and ``TX_CYCLE`` of 1,278 pixels, passed
in the top-level testbench (``runs/geometry-1.md``). A frame of 1,278 × 30
pixels in 75 lines of 2,200 cycles, set up from this section alone, passed with
its frame-sync pulses and its first live frame checked (``make tb-geometry``,
``runs/tb-20.md``). Its 30 rows keep the first relock limit but not the retry
limit, and it runs no relock.

Control reset
-------------

A control reset comes from ``rst_n``, from the upper-left PLL losing lock, or from
writing ``RESET.CONTROL``. The frame that writes ``RESET.CONTROL`` completes
before the reset begins. A reset of the control domain alone, with video running,
goes through these steps:

1. The control block resets. Every register returns to its reset value and the
   crossing stops being ready, so the core holds every camera's live flag low.
   The applies during the load keep the core's settings, so all four outputs turn
   to flagged gray rows (camera valid clear) with unchanged timing. A ``rst_n``
   resets the core too, and its first apply takes back the pre-reset settings
   (specification, *Ports around a reset*, device row), so the timing is again
   the one that ran before the reset.
2. The loader runs both passes while every camera stays gray.
3. After a complete load, ``LOADER_BUSY`` clears. The next apply copies the loaded
   settings, and each enabled camera goes live at the following frame start, so
   no frame mixes two calibrations.
4. On a failed load, ``ENABLE`` has its reset value 0, so the cameras stay gray
   with ``CRC_ERROR`` set until you write the tables and registers over SPI and
   set ``ENABLE``. The crossing is ready again when the load ends, so the next
   apply takes the reset values, geometry included, and the outputs change to the
   reset geometry (1080p) with the frame after it. If you run another geometry,
   you write it again and restart the timing (`Timing restart`_) before you set
   ``ENABLE``.

Tables keep their contents through every reset. They are not rewritten until the
second pass writes them, or until you write them.

``COMMAND.RELOAD`` runs the same load without the reset. The registers keep their
values until the second pass writes over them, and every camera is gray from the
start of the load until the first apply after a complete one. A reload that fails
in its first pass leaves every register as it was, so the cameras that were
enabled go live again after the next apply.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - SPI write while the loader runs
     - refused: nothing changes, ``WRITE_REFUSED`` is set and the next status word
       shows the refusal. Reads are served.
   * - table write while the camera is live
     - refused: no entry is written and ``INDEX`` keeps its value
   * - I2C command while ``BUSY``
     - refused: the command in progress goes on
   * - ``COMMAND.RELOAD`` while the loader runs
     - refused like every other write: the load in progress goes on
   * - ``COMMAND.RESTART_TIMING`` while a camera's applied ``ENABLE`` is set
     - refused: neither bit of the write acts and ``WRITE_REFUSED`` is set
   * - SPI read in the cycle of a loader register write
     - the loader's write waits for the next cycle. Both are served.
   * - control reset during a load
     - the flash is deselected at the first clock edge of the reset, and a new
       load starts when the reset ends
   * - SCL held low for more than 1 ms
     - the command ends with ``TIMEOUT``, and the next command recovers the bus
       first
   * - write to a frame register at the moment of a copy
     - each register is copied entirely old or entirely new. Use ``SETTINGS_HOLD``
       to group registers.
   * - write to ``FLICKER_CTRL`` at the moment of a copy
     - taken entirely old or entirely new like every frame register. If the
       copy is old, the new fields and a rising ``ENABLE`` with its clear take
       effect at the next apply, one frame later.
   * - read of ``FLICKER_STATUS`` as the count is updated
     - the old or the new count, never a mix of the two
   * - apply while a copy is still pending (control side in reset)
     - the apply is skipped and the core keeps its settings with ``core_ready`` low
   * - apply while the loader runs (after a control reset or a reload)
     - answered without loading the holding register: the core keeps its settings
       and its timing, with ``core_ready`` low
   * - event and W1C clear of the same ``IRQ_STATUS`` bit in one cycle
     - the bit stays set
   * - missing row during a read of ``DROPPED_ROWS``
     - counted in the next read
   * - statistics swap between two reads of ``STATS_DATA``
     - each word comes whole from one frame. Entry 0 read before and after shows
       the swap.
   * - read of ``STATS_DATA`` during a pipeline reset of the camera
     - the previous frame's word within 60 ns of the reset's start, 0 after it
   * - SPI frame cut by a control reset
     - nothing is written. The rest of the frame is ignored until ``spi_cs_n``
       rises, and MISO stays low. A frame whose ``spi_cs_n`` falls within two
       ``clk_ctrl`` cycles before the reset ends, or later, is served.
   * - ``RESTART_TIMING`` and an apply that takes ``ENABLE`` while the write is
       decided (the control side sees the applied enable about 60 ns late)
     - the restart is taken. It lands at most 0.3 µs after that apply, still in
       line ``V_TOTAL`` − 1 and before any row of the new frame is read, and its
       own apply takes ``ENABLE`` again, so no live row is cut.
   * - ``RESTART_TIMING`` and a pending ``RESET.PIPELINE``
     - both are taken at the restart's apply point, as one pipeline reset
   * - ``RESTART_TIMING`` while ``SETTINGS_HOLD`` is set
     - the timing restarts and the apply keeps the applied settings
   * - table write and a control reset
     - the entry is written only if its frame completed before the reset
   * - table write and a pipeline reset of the same camera
     - the entry is written. The table port is in the control domain and the
       tables are not reset.
   * - read in the first cycle after a control reset
     - served, with the reset values
   * - control reset during an I2C command
     - the command stops, the lines are released, and the bus is recovered before
       the next command
   * - control reset during video
     - see `Control reset`_

Parts built in this release
---------------------------

.. list-table:: Build state
   :header-rows: 1
   :widths: 30 12 58

   * - Part
     - State
     - In this release
   * - SPI port (``spi_slave``)
     - built
     - as specified
   * - register bank (``reg_bank``)
     - built
     - every register of the map, refusals, table ports, reset requests,
       interrupts
   * - settings crossing (``settings_cdc``)
     - built
     - as specified, with the simulation check
   * - table write ports
     - built
     - one per camera
   * - QSPI loader (``qspi_loader``)
     - built
     - as specified, both passes, reload and the refusals
   * - I2C masters (``i2c_master``)
     - built
     - as specified, one per camera
   * - timing restart
     - built
     - ``COMMAND.RESTART_TIMING`` and its refusal in the control block.
       ``video_timing`` restarts at its apply point, and every camera's pipeline
       is reset there.
   * - statistics (``camera_stats``)
     - built
     - as specified, one per camera
   * - LED-flicker registers
     - built
     - ``FLICKER_CTRL`` reaches each camera's merge as a frame setting, the clears
       of a timing restart and a relock reach it, and ``FLICKER_STATUS`` shows its
       active-tile count. The detector in the merge is built as the
       specification's *LED-flicker mode* gives it.

With the loader and the I2C masters, ``ctrl_top`` meets 67 MHz out of context
(78.3 MHz at worst) and uses both of the block RAMs that the requirements give the
control block, but 2,686 logic cells, more than their 2,500
(``runs/ooc-ctrl-4.md``, commit c8425c1). With the read-source and crossing
changes of e8e5e48, seed 1 alone routes ``ctrl_top`` at 91.35 MHz with 2,676
logic cells and ``settings_cdc`` at 248.20 MHz on ``clk_core`` (``runs/tb-6.md``).

Control block ports
-------------------

``ctrl_top`` holds the SPI port, the register bank, the loader and the four I2C
masters. Every port is on
``clk_ctrl`` unless the table says otherwise. ``reset`` comes from the
``clk_ctrl`` reset synchronizer and is taken at the next clock edge by every
flop.

.. list-table:: ``ctrl_top``
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_ctrl``, ``reset``
     - in
     - 1
     - control clock and reset
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1
     - SPI pins, asynchronous
   * - ``spi_miso``, ``irq_n``
     - out
     - 1
     - SPI data out (from a falling-edge flop) and interrupt
   * - ``settings``
     - out
     - 2,108
     - frame settings of the bank, to ``settings_cdc``
   * - ``settings_ready``
     - out
     - 1
     - high while the loader is idle, and low in the cycle of a restore after a
       failed second pass
   * - ``settings_hold``
     - out
     - 1
     - ``SETTINGS_HOLD``
   * - ``table_write``
     - out
     - 4
     - one strobe per camera, one cycle per entry
   * - ``table_id``, ``table_address``, ``table_data``
     - out
     - 4×4, 4×12, 4×36
     - camera *c* in bits [4\ *c* +: 4], [12\ *c* +: 12], [36\ *c* +: 36], valid with
       its strobe
   * - ``pll_locked``, ``rx_locked``, ``camera_lost``, ``camera_live``,
       ``clock_present``, ``rx_state``, ``applied_enable``
     - in
     - 1, 4, 4, 4, 4, 16, 4
     - status levels from any domain, synchronized inside. ``applied_enable[c]`` is
       the core's applied ``ENABLE`` of camera *c* gated with ``core_ready``.
   * - ``row_dropped_toggle``, ``tx_underrun_toggle``, ``frame_toggle``
     - in
     - 4 each
     - events as toggles from their own domains, synchronized inside. Each may
       toggle at most once per 80 ns (one per row in practice).
   * - ``stats_done_toggle``
     - in
     - 4
     - toggles from the core domain at each swap of camera *c*'s statistics buffers,
       synchronized inside
   * - ``flicker_status_toggle``
     - in
     - 4
     - toggles from the core domain when camera *c*'s active-tile count takes a new
       value, synchronized inside
   * - ``flicker_active_tiles``
     - in
     - 4×11
     - camera *c* in [11\ *c* +: 11], the active-tile count from the core domain,
       steady for at least 80 ns after each change. It is sampled at the
       synchronized edge of its toggle and read as ``FLICKER_STATUS``.
   * - ``i2c_scl_in``, ``i2c_sda_in``
     - in
     - 4 each
     - pin levels of camera *c*'s SCL and SDA, asynchronous, synchronized inside
   * - ``i2c_scl_low``, ``i2c_sda_low``
     - out
     - 4 each
     - 1 pulls the line low. The top level drives the pin to 0 or leaves it high
       impedance (open drain).
   * - ``qspi_cs_n``
     - out
     - 1
     - flash select
   * - ``qspi_clk``, ``qspi_clk_off``
     - out
     - 1, 1
     - flash clock and its tristate, to ``USRMCLKI`` and ``USRMCLKTS`` of ``USRMCLK``
   * - ``qspi_out``, ``qspi_oe``, ``qspi_in``
     - out, out, in
     - 4 each
     - flash data lines (bit 0 IO0/MOSI, 1 IO1/MISO, 2 IO2/WP, 3 IO3/HOLD).
       ``qspi_in`` is synchronized inside.
   * - ``stats_address``
     - out
     - 4×8
     - camera *c* in [8\ *c* +: 8], the statistics entry to read (``STATS_INDEX``)
   * - ``stats_data``
     - in
     - 4×32
     - camera *c* in [32\ *c* +: 32], the entry at ``stats_address``, valid two
       ``clk_ctrl`` cycles after the address changes
   * - ``timing_restart``
     - out
     - 1
     - ``COMMAND.RESTART_TIMING``, a one-cycle pulse from a flop, for a
       ``sync_pulse`` into ``clk_core`` and the ``restart`` input of ``video_timing``
   * - ``reset_rx``, ``reset_pipeline``, ``reset_tx``
     - out
     - 4 each
     - reset requests from ``RESET``, one-cycle pulses from flops, for a toggle
       synchronizer or an asynchronously asserted reset
   * - ``reset_control``
     - out
     - 1
     - control reset request, a one-cycle pulse from a flop, for the asynchronous
       input of the ``clk_ctrl`` reset synchronizer

.. list-table:: ``settings_cdc``
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_ctrl``, ``ctrl_reset``
     - in
     - 1
     - control clock and reset
   * - ``ctrl_settings``, ``ctrl_ready``, ``ctrl_hold``
     - in
     - 2,108, 1, 1
     - from ``ctrl_top``
   * - ``clk_core``, ``core_reset``
     - in
     - 1
     - core clock and reset
   * - ``apply``
     - in
     - 1
     - one-cycle pulse from ``video_timing``
   * - ``core_settings``
     - out
     - 2,108
     - applied settings, to ``settings_unpack``, which splits them into one port per
       field and camera (``h_total``, ``cam0_ratio_r`` and so on, listed in the
       settings vector table above)
   * - ``core_ready``
     - out
     - 1
     - high while the applied settings come from a complete load

Verification
------------

``make unit-ctrl`` builds ``sim/unit/ctrl/tb_ctrl.v`` with Verilator and runs it
against vectors that ``sim/unit/ctrl/gen_vectors.py`` writes from the register
map model. An SPI master written from this guide drives the pins at 5 MHz (50%
and 45/55 duty) and 1 MHz, at 20 phases against ``clk_ctrl``, and checks MISO
setup (32 ns, every term of the budget outside the logic plus the MCU's setup
time) and hold at every bit. The test covers the reset value, read back and access
type of all 193 registers, the settings vector at the core against the model's
packing, held settings, ``FLICKER_CTRL`` at the apply (held, and with the apply
moved over 400 ns around the write, where every copy must be entirely old or
entirely new and both outcomes must occur), status inputs, every interrupt event, W1C with an event
in the same cycle, reset requests, both commands and the refused restart, the
table window with refusals and index wrap, I2C command fields, status and a
refused command, ``DROPPED_ROWS`` with rows dropped during and around reads, 120
reads of both counters while every counter takes an event in most cycles (every
dropped row must be read exactly once and every frame counted, and at least one
read must meet a write of the same counter), the statistics window, loader refusals, register and table writes on the bank's
loader port and the restore after a failed second pass, frames cut short after
each of the first 47 bits, a 56-bit frame, a write cut by a control reset, a read
in the first cycle after a reset, the crossing under stress, and ``ctrl_top``
with its synchronizers, the statistics port, the timing restart, ``FLICKER_STATUS``
from a core-side stand-in that changes each count with its toggle on one core edge
(300 random updates of several cameras at once, a count changed without its toggle,
and an update during a control reset, with ``ctrl_top``'s check that every count
was steady over the two control edges before its sample), an I2C command
that ends with NACK on a bus without a device, and a load from a flash without an
image. Reads of ``ID``, ``FSYNC_CYCLE`` and ``FRAMES`` meet a loader write in the
cycle after the read strobe, and the bank's crossing gets a control reset during a
load, after which two applies must keep the applied geometry. It ends with
``ctrl: 796 passed, 0 failed``. ``make unit-ctrl-icarus``
runs the same test in Icarus, where it also shows that no control output is
unknown after reset. ``make unit-ctrl-mutants`` runs it on ten broken copies
(MOSI sampled on the falling edge, no loader guard, a copy from the first
synchronizer flop, a holding register loaded at every cycle, MISO from a
rising-edge flop, a counter read without the bypass of a write in the same cycle,
a ``DROPPED_ROWS`` read that loses the events still pending, a read whose source
is decoded from the address of its second step, a holding register loaded
while not ready, and an active-tile count sampled one synchronizer flop early)
and requires each to fail.

``make ctrl-power-up-check`` reads the netlists of ``ctrl_top`` and
``settings_cdc`` after ``synth_ecp5`` and requires the flip-flops of
``qspi_cs_n``, ``qspi_clk``, ``qspi_out`` and ``qspi_oe`` to start at their idle
levels (1, 0, 1100 and 1101), and every bit of the holding register to start
equal to the core's reset value. An ECP5 flip-flop takes its ``REGSET`` value at
configuration, which is what the check compares.

``make unit-i2c`` runs one ``i2c_master`` in Icarus against a target model of
its own (``sim/unit/i2c/tb_i2c.v``) on an open-drain bus, once with a 300 ns and
once with a 20 ns rise time. The target acknowledges its own address, takes a
16-bit register address, and answers reads from a register file with
auto-increment. It drives data 0.9 µs after each falling edge, the latest that
fast mode allows, refuses writes to one register, and stretches chosen clocks.
Each run has 70 checks: the nine recovery pulses and the STOP before the first
command, writes and reads of one and two bytes with a repeated START, a refused
address and a refused data byte, stretches of 150 and 200 µs, 50 ns spikes on
SCL during a stretch and on SDA at the sampling point, a stretch past 1 ms and
the recovery after it, a control reset in the middle of a byte, and the timing
of the table above, measured at the pins after the rise time. It ends with
``i2c: 70 passed, 0 failed``.

``make unit-loader`` runs ``ctrl_top`` in Icarus against a flash model of its
own (``sim/unit/loader/tb_loader.v``), which checks the command, the address,
mode 0, the idle levels and line contention, and returns the data 18 ns after
each falling edge with unknown values from 2 to 8 ns. ``sim/unit/loader/images.py``
writes the images with ``zlib.crc32`` and the expected registers and table
entries from the register map model. The 115 checks cover a boot load with
register and table records of all kinds (compared over every RW register and
every table strobe), a reload during SPI traffic with every write refused and
every read served, 21 invalid images that must fail the first pass and write
nothing, a second pass that differs, a flash without an image (CRC_ERROR 2.0 µs
after the reset), a control reset during the second pass, a 4,096-entry table,
and loader writes that meet SPI reads. It ends with ``loader: 115 passed, 0
failed``.

``make unit-i2c-broken`` and ``make unit-loader-broken`` run the two tests on six
and seven broken copies and require every copy to fail: for the I2C master, no
wait for SCL to rise, a 1.0 µs low time, no glitch filter, no recovery after
reset, an ignored acknowledge and no timeout; for the loader, the CRC fed high
nibble first, register writes in the first pass, no wait for SPI read cycles,
any address accepted, a table end one entry too far, and ``settings_ready`` high
during the load or in the cycle of a restore.

Not verified here: the I2C master against a real sensor, the read budget and the
quad-enable assumption against a real flash, and a flash model from the
documents alone, which the top-level testbench supplies.
