=====================================
Pixel aggregator integration notes
=====================================

``pixel_aggregator`` is a whole chip on IHP SG13G2: a 2,580 x 2,580 um die
with a 72-pad ring around the core ``aggregator_core``, ten single-port SRAMs
and about 60,000 logic cells. It is signed off as one flat level, pads
included, and goes into a 72-pin QFN (*Pixel aggregator pinout*). The design
is signed off by the tenth full pass's whole sign-off run (SIGNOFF PASS,
nothing pending) and released as 1.0 from commit b34902a, whose ``signoff
run --release`` gave SIGNOFF PASS. The mended RTL is signed off by the
sixteenth full pass and released as 2.0 from commit 09b7182, whose
``signoff run --release`` also gave SIGNOFF PASS. What is still open is
listed at the end.

Figures on this page come from the tenth full pass (run record *Tenth full
pass: make signoff from a clean checkout, slow path drivers buffered, hold
mended, pad output buffered*: one ``make signoff`` of the flow of commit
ddbf50b from an empty build folder, which ran every stage, the whole
sign-off run with ``--record``, ``make views`` and ``make checks``; then
``make board-timing``) unless another run is named.

The pinout in the tree comes from the sixteenth full pass, which lays out
the mended RTL in one ``make signoff`` from a clean checkout of commit
e1a491d with SIGNOFF PASS and every own check passing (run record
*Sixteenth full pass*). The board-timing sheet comes from the seventeenth
full pass, the same RTL with the core ring 6.5 um wide and 5 um apart (run
record *Seventeenth full pass*: SIGNOFF PASS and all nine own checks
passing; not released), whose pinout equals the sixteenth's byte for byte.
The other figures on this page are still the tenth pass's and were not read
again from the later passes.
Release 1.0's pinout and sheet, from the tenth pass, are at commit
b34902a. The two pinouts differ in the scan chain lengths (1,273 or 1,274
flops against 1,241 or 1,242), in the pad of one scan input (pin 58
against 60) and in the chain behind the scan output at pin 44.


Hand-off views
==============

``make views`` (also run by ``make signoff``) writes the views from the
flow's final database into ``build/pixel_aggregator/views/`` and reads each
one back with the tool that uses it. A view that its tool cannot read, or
that disagrees with the database, stops the target. The views are not
committed.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - Contents and how it is made
     - Read back by, and what is compared
   * - ``pixel_aggregator.gds``
     - the GDS stage's file: routed layout, seal ring, fill, bond pads and
       their bridges
     - KLayout (``flow/views_gds.py``): one top cell of the design's name, a
       seal ring, every pad and SRAM instance of the final DEF, the outline
       within 1 um of the die, shapes and fill on Metal1 to TopMetal2; and
       byte for byte the GDS stage's file
   * - ``pixel_aggregator.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``: outline,
       a pin on each bond pad, obstructions on every metal
     - OpenROAD: size equal to the die, the same ports as the database, one
       pin shape on each bond pad, obstructions present
   * - ``pixel_aggregator.v``, ``pixel_aggregator_power.v``
     - final netlist without the physical-only cells (corners, fillers, bond
       pads), and with every cell and its supply pins
     - OpenSTA links the first with each corner's Liberty; OpenROAD reads the
       second with the LEFs and links it, with the database's instance count
       and each supply net's pin count
   * - ``pixel_aggregator_{slow,typical,fast}.spef``
     - OpenRCX with the platform's rules, which are nominal only; slow and
       fast take the capacitance times 1.12 and 0.88
     - OpenSTA, with the netlist: every driver annotated except the pad
       nets (whose metal is the pad's own bridge) and unused outputs
   * - ``pixel_aggregator_{func,shift}.sdc``
     - each mode's committed SDC as the final netlist reads it, written in a
       session of its own
     - OpenSTA, with the netlist and SPEF
   * - ``pixel_aggregator_{slow,typical,fast}.lib``
     - ``write_timing_model`` at each corner, each in a session that loads
       only that corner's Liberty; written from the ``func`` SDC with the
       board's driving cells replaced by the transitions they give, and
       without the forwarded ``out_clk``
     - OpenSTA: the model under a top with the chip's ports is timed with
       the ``func`` port constraints, and its setup and hold slack at eight
       inputs and five outputs must be within 0.25 ns of the flat chip's

The views have these known limits:

* The slow and fast SPEF are the nominal extraction scaled, not an
  extraction with corner rules, since the platform ships none.
* The Liberty model keeps one capacitance for each pin and only late
  clock-to-output delays. On the final database of the tenth full pass
  (``make views``) every port checked was within 0.150 ns (slow),
  0.155 ns (typical) and 0.167 ns (fast) of the flat chip; on the ninth
  pass's database the largest differences were ``out_ready``'s hold
  (0.148 ns better at slow) and ``out_data[7]``'s setup at fast. A parent that times this chip by the model should keep
  0.2 ns of margin on ``out_ready`` and the link outputs.
* The model does not carry ``out_clk``: the parent defines the forwarded
  clock on the ``out_clk`` pin, as ``constraints/func.sdc`` does.

The Liberty model rests on the SRAMs' kit views, and its fast corner takes
the SRAMs' 1.32 V, -55 C view, since the kit has no -40 C view of them.


Corners and modes
=================

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Corner
     - Sign-off role
     - Judged there
   * - slow_1p08V_125C
     - slow
     - setup, hold, slew, capacitance, port budgets
   * - typ_1p20V_25C
     - typical
     - power, static IR drop, clock-pin slew
   * - fast_1p32V_m40C
     - fast
     - hold, port budgets

The pad ring's Liberty views run IOVDD at 3.0, 3.3 and 3.6 V at the three
corners. Timing takes 5% on-chip variation on cells and nets at every corner.

Two modes are timed:

* ``func``: ``test_mode`` = 0 and ``scan_en`` = 0. ``core_clk`` at 7.5 ns,
  ``fe_clk`` and ``out_clk`` at 20 ns, ``spi_sclk`` at 100 ns.
* ``shift``: ``test_mode`` = 1 and ``scan_en`` = 1. Every flop runs on
  ``core_clk`` at 40 ns.


Constraints
===========

At the board the chip is used with ``constraints/func.sdc`` as it stands. The
budgets count from each clock's edge at its own pad and are restated for the
board in *Pixel aggregator board timing*. The board drives every input like
sg13g2_buf_4 and loads every output with 10 pF.

In a larger design the block's SDC is the starting point for the level
above:

* The port budgets become the parent's constraints at the block's pins, still
  against the clocks at those pins. A parent that adds delay between its
  own pins and ours must take it out of these budgets.
* The three pad clocks are asynchronous. Every crossing inside ends on a
  synchronizer or on data held while a synchronized pointer moves, and is
  bounded to one core period with no hold check. These exceptions stay with
  the block, and the parent needs none of its own for them.
* ``fe_clk`` reaches the front-end port registers 3.3 ns at slow and 1.35 ns
  at fast after its pad at most. A parent that drives ``fe_clk`` later than
  our pad eats into the front-end hold window.
* The output link's window of 1 to 6 ns after each ``out_clk`` edge is tight
  in the chip already (see the open items), so a parent must not add skew
  between ``out_clk`` and the data pins.


Power
=====

Two core supply nets, VDD (1.2 V, also the SRAMs' VDDARRAY) and VSS, enter
through one pad of each on every edge. IOVDD and IOVSS feed the pad ring
through one pad of each on every edge. The four ring rails run unbroken
through the corners.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Result
     - Source
   * - power at typical, workload
     - 45.7 mW (in the ninth pass, of 45.7 mW in all, 16.2 mW in the clock
       network and 7.8 mW in the pads; the split was not read again)
     - sign-off power
   * - current into the core
     - 31.6 mA on VDD, 31.6 mA on VSS
     - own check ``pad_current`` (from sign-off's IR analysis)
   * - current of each VDD pad (limit of its strap)
     - east 6.34 mA (340.2), north 8.65 mA (480.0), south 9.33 mA (480.0),
       west 7.28 mA (340.2)
     - own check ``pad_current``
   * - current of each VSS pad (limit of its strap)
     - east 6.36 mA (372.6), north 7.65 mA (340.2), south 9.87 mA (299.7),
       west 7.72 mA (340.2)
     - own check ``pad_current``
   * - current of the IOVDD and IOVSS pads
     - not measured: sign-off's IR analysis leaves the pads' own current out
     -
   * - static IR drop
     - 0.37% on VDD (4.50 mV), 0.39% on VSS (4.63 mV), against 3%
     - sign-off ir

The limits are the DC electromigration limits of each pad's strap to the
core ring, taken at its weakest part (the strap's width or its via array).
The specification's 3% is the whole budget for one flat level. In a larger
design the drop from the parent's grid to our supply pads adds to ours, so
the 3% must then be shared out between the levels: our 0.39% leaves 2.61%
for the parent.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 7.5 ns
     - parsers, crossbar, banks, point builder, point store, register file;
       every flop in ``shift``
   * - ``fe_clk``
     - 20 ns
     - port registers, front-end side of the ingress FIFOs, output link
   * - ``out_clk``
     - 20 ns
     - forwarded ``fe_clk``, an output
   * - ``spi_sclk``
     - 100 ns
     - SPI shift logic, only during transfers

``rst_n`` asserts asynchronously in all domains and is released through a
two-flop chain in each. Two soft-reset bits in CONTROL reset one domain
alone, and ``spi_cs_n`` high resets the SPI shift logic. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What it does alone
   * - ``rst_n`` low
     - Resets every register of every domain, the register file included.
       Pedestals in the pixel tables are kept. The ports take nothing and
       count nothing, and the outputs are low.
   * - CONTROL[1], core
     - Resets the core datapath. Open waveforms and stored points are lost,
       arriving packets are dropped and counted, and ``out_clk`` keeps
       running. The register file, SPI and the front-end domain are kept.
   * - CONTROL[2], front end
     - Resets the front-end side of the ports and the read side of the
       output link. The ports take nothing, the link's outputs are held low
       and its FIFO is lost. Open waveforms and stored points are kept.
   * - ``spi_cs_n`` high
     - Resets the SPI bit counter and shift registers. A frame cut before
       its 32nd edge writes nothing. The core is not touched.

The full rules, with the first access after each reset, are in *Pixel
aggregator specification*, section Resets, and *Pixel aggregator interface*,
section Resets at the pins.


Test mode and scan
==================

Full scan with eight chains. In ``shift`` the test clock muxes put every flop
on ``core_clk``, all domain resets come straight from ``rst_n``, the clock
gates are open through their test enables and the SRAMs are disabled. The
chains enter on eight front-end data pads and leave on ``out_data[7:0]``
through scan muxes that ``test_mode`` selects. ``out_clk`` and ``out_frame``
are driven low. The tester budget is 10 ns each way on the scan pads.

The tenth full pass stitched 8 chains of 1,241 to 1,242 flops, and the own
check ``scan_shift`` shifted a pattern through each in exactly its listed
length, with every input that is not a scan input changing at random. Which
pad feeds which chain is set at stitching and is listed in *Pixel aggregator
pinout*. The SRAMs' BIST ports are tied off, so the SRAMs are not tested
through scan.


Open items
==========

The tenth full pass's whole sign-off run gave SIGNOFF PASS with nothing in
``signoff/pending``: setup +0.036 ns at slow, hold +0.046 ns at fast, the
output window (+0.089 ns setup at slow, +0.145 ns hold at fast), no slew or
capacitance pin over, DRC and LVS clean, IR drop 0.37% and 0.39%; every own
check passes. What remains:

* Releases 1.0 and 2.0 have the core ring of two 8 um TopMetal2 lines 2 um
  apart, which breaks the kit's recommended rule TM2.bR
  (``pixel_aggregator:drc:rule/TM2.bR``) along the north and south ring
  pairs; the sign-off run's DRC leaves the recommended rules out. The
  seventeenth full pass mends it (rings 6.5 um wide, 5 um apart, the outer
  edge where it was) and is signed off, but was not released. Its strap
  limits are lower than the table above gives (202.5 mA at the worst
  strap, with 11.3 mA drawn), since the narrower ring takes fewer TopVia2
  cuts, and its IR drop is 0.43% on VDD and 0.45% on VSS.
* A rebuild of the release commit from a clean checkout repeats the tenth
  pass's stage outputs byte for byte up to the final database. One earlier
  pass wrote a different clock-stage database from the same inputs, which
  changed detailed routing, and the cause was not found, so a rebuild on
  another machine may route differently and need other ECO rounds.
* The cell count, about 60,000 logic cells at synthesis against the 33,000
  of the plan, stays inside the 66,000 ceiling and is not an open item.
