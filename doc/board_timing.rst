==============================
Pixel aggregator board timing
==============================

Every budget on this sheet counts from the named clock's edge at its own pad,
as the constraints in ``constraints/func.sdc`` and ``constraints/shift.sdc``
state it. The board drives every input like sg13g2_buf_4 and loads every
output with 10 pF. Outputs leave through sg13g2_IOPadOut16mA pads and inputs
enter through sg13g2_IOPadIn pads. Because 10 pF lies above the output pads'
Liberty limits but inside their delay tables, the constraints hold
``out_data[7:0]``, ``out_frame``, ``out_clk`` and ``spi_miso`` to 15 pF and a
4.0 ns transition. Pins and package pins are listed in *Pixel aggregator
pinout*.

The tables below give each interface's budgets. The slack that the chip
leaves inside them, at the slow corner (slow_1p08V_125C) and the fast corner
(fast_1p32V_m40C), is in the section Measured slack at the end, generated
from the sign-off run's parasitics by ``make board-timing``.

.. list-table:: Clocks at the pads
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Period
     - Pad
     - Notes
   * - ``core_clk``
     - 7.5 ns
     - south
     - 40 ns in ``shift``, setup uncertainty 0.2 ns
   * - ``fe_clk``
     - 20 ns
     - west
     - setup uncertainty 0.5 ns
   * - ``out_clk``
     - 20 ns
     - east, output
     - ``fe_clk`` forwarded through a DDR lane, defined on its output pad
   * - ``spi_sclk``
     - 100 ns
     - south
     - mode 0, low when idle, runs only during transfers

The three input clocks are mutually asynchronous, and hold uncertainty is
0.05 ns on all of them.


Front-end inputs
================

``fe0`` to ``fe3`` (``feN_data[7:0]`` and ``feN_valid``) are sampled at the
rising edge of ``fe_clk``. Each change of an input must reach its pad no
earlier than 2.0 ns and no later than 13.0 ns after the rising ``fe_clk``
edge at the ``fe_clk`` pad. The input is therefore stable from 7.0 ns before
each capturing edge to 2.0 ns after it. The digitizers' clock-to-out and the
board flight from the digitizer to the chip both belong in that window, and
the flight of ``fe_clk`` itself must be matched to it, because the window is
referred to the clock at the chip's pad.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Check
     - Budget
     - Driver
   * - setup at the port registers
     - 13.0 ns max
     - sg13g2_buf_4
   * - hold at the port registers
     - 2.0 ns min
     - sg13g2_buf_4

The windows hold only while ``fe_clk`` reaches the port registers at most
3.3 ns after its pad at slow and 1.35 ns at fast, with at most eight delay
cells on an input, as derived in *Pixel aggregator specification*, section
Sizes and margins, Front-end hold. The own check ``port_clocks`` holds the
layout to that bound.


Output link
===========

``out_data[7:0]`` and ``out_frame`` change at both edges of ``out_clk``. The
board's receiver captures each byte at the ``out_clk`` edge after the one
that launched it. Every change must reach the pad between 1.0 ns and 6.0 ns
after the ``out_clk`` edge at its pad, so the data and frame are valid from
4.0 ns before each edge of ``out_clk`` to 1.0 ns after it. This window holds
around the rising edge and around the falling edge alike. The chip aims the
change at about 2.6 ns after the edge (typical corner) with a delay line in
each lane.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Check, each edge
     - Budget
     - Load
   * - setup (data before the next edge)
     - 4.0 ns output delay, max
     - 10 pF
   * - hold (data after the edge)
     - -1.0 ns output delay, min
     - 10 pF

On the tenth full pass the window holds at every corner: a change reaches
the pad at least 0.089 ns inside the setup budget at slow (``out_data[7]``,
launched on the rising edge and captured at the falling edge of
``out_clk``) and at least 0.145 ns inside the hold budget at fast
(``out_data[4]``, at the falling edge). Each lane's four checks are in the
section Measured slack.

``out_clk`` runs whenever the front-end domain is out of reset. Between points
``out_frame`` is low and ``out_data`` is 0.


``out_ready``
=============

``out_ready`` is sampled at the rising ``fe_clk`` edge inside the link and is
constrained against the rising edge of ``out_clk`` at its pad. It may change
at most 9.0 ns after that edge. No minimum is given by the specification, so
0 ns is used, which means that ``out_ready`` must not change before the
rising ``out_clk`` edge at the pad.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Check
     - Budget
     - Driver
   * - setup
     - 9.0 ns max
     - sg13g2_buf_4
   * - hold
     - 0 ns min
     - sg13g2_buf_4

After ``out_ready`` falls, the point on the link completes and at most one
more point begins.


SPI
===

The target works in mode 0. ``spi_mosi`` and ``spi_cs_n`` are sampled at the
rising edge of ``spi_sclk`` and may change at most 40 ns after a rising edge
at the pad, with no minimum (0 ns). ``spi_miso`` is launched at the rising
edge and must be at its pad at most 45 ns before the next rising edge, that
is, within 55 ns of the edge that launched it. It does not change before that
edge (minimum 0 ns). ``spi_cs_n`` resets the shift logic asynchronously while
it is high, so its falling edge must come at least 60 ns before the first
rising edge of ``spi_sclk`` of a frame, as the 40 ns budget implies.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Pin and check
     - Budget
     - Driver or load
   * - ``spi_mosi``, ``spi_cs_n``, setup
     - 40 ns max
     - sg13g2_buf_4
   * - ``spi_mosi``, ``spi_cs_n``, hold
     - 0 ns min
     - sg13g2_buf_4
   * - ``spi_miso``, setup at the host
     - 45 ns max
     - 10 pF
   * - ``spi_miso``, hold at the host
     - 0 ns min
     - 10 pF

The specification's estimate leaves about 48 ns on the MISO path at the slow
corner. ``spi_cs_n`` may rise at any time after the 32nd rising edge of a
frame without losing its write.


Reset
=====

``rst_n`` is active low and has no timing relation to any clock.

* Assertion is asynchronous. A falling ``rst_n`` resets every domain through
  the reset pins of its flops, whatever the clocks do. The constraints bound
  the wire from the pad to the first reset flops at 7.5 ns in ``func`` and
  10 ns in ``shift``, so ``rst_n`` should stay low for at least one
  ``core_clk`` period.
* Release passes through a two-flop chain in each domain. The core domain
  leaves reset at the second ``core_clk`` edge after ``rst_n`` rises, and the
  front-end domain at the second ``fe_clk`` edge. Both clocks must run for
  their domains to leave reset.
* The ingress FIFOs open after both of their sides are out of reset, through
  one synchronizer each way. In RTL simulation a header is taken from the
  4th rising ``fe_clk`` edge after ``rst_n`` rises, at every clock phase. A
  header that arrives earlier is dropped and counted, and a port takes its
  first header only after a cycle with its valid low (the last cycle of
  reset counts). The testbench sends its first packet 11 ``fe_clk`` cycles
  after ``rst_n`` rises, and the board should wait at least as long.
* After the SPI write that clears a soft-reset bit, counted from the 32nd
  rising ``spi_sclk`` edge of that write, a header is taken from the 6th
  rising ``fe_clk`` edge for the core soft reset (CONTROL[1]) and from the 8th
  for the front-end soft reset (CONTROL[2]), at every clock phase simulated
  (the 5th and 7th at some). The board should send its first header no
  earlier than the 8th and the 10th edge.
* The SPI shift logic takes ``rst_n`` without a synchronizer. ``spi_cs_n``
  must be high while ``rst_n`` rises, so that no transfer overlaps the
  release, and the first frame may then start at once. The register file
  leaves reset two ``core_clk`` edges after ``rst_n`` rises, long before the
  first request reaches it at the 8th rising edge of ``spi_sclk``.
* ``test_mode`` may change only while ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - Check
     - Budget
   * - ``rst_n`` wire to the reset flops
     - 7.5 ns (``func``), 10 ns (``shift``)
   * - recovery and removal of the domain resets, both modes
     - clock period

What each reset alone does at the pins is given in *Pixel aggregator
interface*, section Resets at the pins.


Scan shift
==========

In ``shift`` the tester holds ``test_mode``, ``scan_en`` and ``rst_n`` at 1
and clocks every flop on ``core_clk`` at 25 MHz (40 ns). Eight chains enter
on front-end data pads and leave on ``out_data[7:0]``. Which data pad feeds
which chain is set at stitching and listed in *Pixel aggregator pinout*.
``out_clk`` and ``out_frame`` are driven low. ``out_ready`` carries no scan
data and may change at any time.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Pins and check
     - Budget against ``core_clk``
     - Load or driver
   * - scan inputs (``feN_data``, ``feN_valid``, ``spi_mosi``,
       ``spi_cs_n``), setup
     - 10.0 ns max
     - sg13g2_buf_4
   * - scan inputs, hold
     - 0 ns min
     - sg13g2_buf_4
   * - scan outputs (``out_data``, ``out_frame``, ``out_clk``,
       ``spi_miso``), setup
     - 10.0 ns max
     - 10 pF
   * - scan outputs, hold
     - 0 ns min
     - 10 pF
   * - ``out_ready`` and ``rst_n`` wire
     - 10.0 ns
     - sg13g2_buf_4

The fifteenth full pass's scan stitching gave 8 chains of 1,273 to 1,274
flops, and its own check ``scan_shift`` shifted a pattern through each. One
load of the longest chain therefore takes 1,274 cycles, 51.0 us at 40 ns.


Measured slack
==============

.. include:: board_timing_slacks.rst
