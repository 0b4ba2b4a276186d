Sixth full pass: branch moves to convergence, strong leaves for far sinks, ECO on corner-scaled parasitics
==========================================================================================================

The fifth pass's worst setup paths ran through hold delay cells that the
ECO stage had put where its nominal extraction saw slack and sign-off's slow
extraction did not, and their capture branch hung behind a single clock
wire of 0.40 pF into a tree buffer 1,000 um from its driver. This pass
changes the clock stage and the ECO stage at those causes and the strap
script at the last TopVia2 overlap. The first start ran on commit d1dd252
with ``make gds`` from the power grid stage on (the strap script's change
reruns every stage from there); the second, after a change found on the
routed database, ran on commit 18cb3f9 from the clock stage on.

What was read before the change
-------------------------------

The tree around the worst path, on the fifth pass's final database
(positions of the cells' origins; the clock stage's database gives the same
for ``clkbuf_4_2_1`` and its loads):

- ``clkbuf_3_1_1`` at (1091, 1678) um drives ``clkbuf_4_2_0`` at
  (1121, 1614) um, whose single load ``clkbuf_4_2_1`` stands at
  (1067, 1595) um; both loads of ``clkbuf_4_2_1`` stand 1,000 um south, at
  y = 552 and 609 um. The median range of its driver and loads puts
  ``clkbuf_4_2_1`` at y = 609 um, so the branch rule should have moved it.
  It did not. The likeliest reason, not traced move by move: the rule ran
  root-down in two passes, and one pass lets a buffer follow only loads
  moved in the pass before, so loads that moved in the second pass were
  not followed.
- ``repair_clock_nets`` buffers only the nets of the clocks' own source
  pins (the wire from each clock pin to its tree's root), as the resizer's
  source shows, so a lower ``-max_wire_length`` would not have reached this
  wire; that change, planned at the end of the fifth pass, was not made.

On the fifth pass's final database, reading the sign-off run's slow SPEF
into the slow scenes and its fast SPEF into the fast scenes gave the
sign-off figures exactly (setup -1.178 ns at slow, hold +0.071 ns at slow
and +0.025 ns at fast), and reading the nominal extraction gave the ECO
stage's own -0.794 ns. The sign-off SPEF of the slow corner has a C_UNIT of
1.12 pF and the fast one 0.88 pF, with resistance unscaled.

Changes
-------

- Clock stage: the branch moves repeat until a pass moves no buffer (ten
  passes at most), and a tree buffer with a single load moves half way
  between its driver and its load. In the second start the passes moved
  223, 64, 26, 25, 20, 8, 4, 1, 1 and 1 buffers (373 in all, without
  reaching a pass with none; 196 in two passes in the fifth pass). In the
  first start a buffer for far sinks hung on the leaf's input net where
  that net stayed within the fanout limit of 8, beside the leaf rather than
  behind it (95 of the 135); that was dropped after routing (below), and
  a leaf that drives a far-sink buffer is now made ``sg13g2_buf_16``
  instead (91 leaves).
- ECO stage: each scene reads the extraction with its corner's capacitance
  factor (``ECO_SLOW_C_SCALE`` 1.12, ``ECO_FAST_C_SCALE`` 0.88), so that
  the repairs see sign-off's slack. The stage stops if the unit line of
  the extraction is not rewritten.
- Strap script: a strap's TopVia2 position is left out when its cut, grown
  by the cut spacing (1.06 um), meets any box of the grid's TopVia2 vias.
  The grid's via at the south VSS strap is one four-row array, and the
  fifth pass left out only positions within one pitch of its centre. 9
  positions are now left out there.

Judged at global routing
------------------------

The clock-stage change was first run on the fifth pass's placed database
alone (clock trees, shift hold, global routing), then in the full pass,
which gave the same figures: placement, scan stitching and the reset trees
are repeatable at four threads. Global routing judged the first start
better than the second; routing did not bear that out (next section), so
the figures at global routing do not rank clock-tree changes here.

.. list-table::
   :header-rows: 1

   * - Figure (slow, placement parasitics unless said)
     - Fifth pass
     - First start (far-sink buffers beside their leaf)
     - Second start (kept)
   * - mean core_clk arrival before repair
     - 2.936 ns
     - 2.801 ns
     - 2.801 ns
   * - clock pins more than 0.3 ns after the mean
     - 1,272 of 9,933
     - 779
     - 634
   * - setup before repair at the clock stage
     - -0.87 ns
     - -0.72 ns
     - -0.74 ns
   * - hold buffers at the clock stage, at the shift-hold stage
     - 957, 731
     - 559, 706
     - 608, 706
   * - link rising-edge and falling-edge registers, mean fe_clk arrival
     - 3.161 and 2.943 ns
     - 2.952 and 2.942 ns
     - 2.952 and 2.942 ns
   * - setup at global routing before repair, TNS
     - -2.92 ns, -213 ns
     - -1.69 ns, -94 ns
     - -1.79 ns, -137 ns
   * - setup at global routing after repair, TNS
     - -0.25 ns, -0.50 ns
     - -0.04 ns, -0.06 ns
     - -0.16 ns, -0.18 ns
   * - global routing overflow
     - 0
     - 0
     - 0

After the moves, 27 of the 1,468 tree nets still reach farther than 400 um
from their driver to a load; the longest are in the fe_clk tree
(``clkbuf_3_1_1_u_core.fe_clk_int``, 1,334 um) and two in the core_clk
tree reach 670 and 602 um.

First start: far-sink buffers beside their leaf, dropped after routing
-----------------------------------------------------------------------

The first start (commit d1dd252) routed clean (0 violations, 46 minutes at
12 threads), and the ECO stage's first extraction of the routed database
read, with the corner factors:

.. code-block:: text

   eco: routed database
     setup func_slow  WNS -2.248 ns  TNS -331.107 ns  768 endpoints over in all scenes
     hold  func_slow -0.773  func_fast -0.574  shift_slow -0.773  shift_fast -0.574 ns  665 endpoints
     pins over  slew 163  capacitance 96  fanout 9

On the same routed database with the nominal extraction, as the fifth pass's
stage had read its own: setup -1.558 ns, 310 endpoints, TNS -87.3 ns (fifth
pass -1.184 ns, 60, -15.9 ns) and hold -0.698 ns at fast, 777 endpoints
(fifth pass -0.25 ns, 267). The better figures at global routing had not
carried through routing. The worst hold path (-0.773 ns at slow) is a scan
input in bank 1's accumulator whose capture clock runs through two far-sink
buffers that hung on branch nets of 0.45 pF: ``u_clock_local_12`` took
0.51 ns and ``u_clock_local_112`` 0.63 ns at slow, where a leaf takes about
0.2 ns; the capture clock arrived 2.5 ns after the launch clock. Over all
133 far-sink buffers the mean delay was 0.144 ns, so the rule did not slow
every such buffer, and the other causes of the worse hold (the branch moves
themselves among them) were not separated before the second start.

The ECO stage then stopped in hold repair (``RSZ-3009``, "insert_buffer
failed" on ``_94027_/Y``): that NOR gate drives only the enable of a clock
gate in bank 0's close queue, which is under dont_touch in the stage. The
gates are now free during the stage's hold repair, as at the clock and
shift-hold stages.

For the second start (from the clock stage, 9 minutes after the
first stopped) the far-sink buffers hang on their leaf again, and each
leaf that drives one is made ``sg13g2_buf_16``. At the clock stage: 373
branch moves in 10 passes, 634 clock pins more than 0.3 ns after the mean
(779 in the first start), 608 hold buffers; at global routing setup -1.79
ns before repair and -0.16 ns after (TNS -0.18 ns), no overflow.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - power grid, with the supply straps
     - 0.1
     - 9 TopVia2 positions left out beside the grid's arrays
   * - placement, scan stitching, reset trees
     - 8
     - the same figures as the fifth pass
   * - clock trees, with the fe_clk port balance (second start)
     - 2
     - 373 branch moves in 10 passes, 91 leaves made ``sg13g2_buf_16``,
       608 hold buffers; setup -0.05 ns, hold +0.05 ns on placement
       parasitics
   * - shift hold
     - 1
     -
   * - global routing with repair
     - 7
     - no overflow; setup -1.79 ns before repair, -0.16 ns after
   * - detailed routing with antenna repair
     - 44
     - 0 router violations
   * - ECO, two rounds
     - 55
     - see below
   * - final database
     - 0.2
     - 64% utilization (2,224,313 um2 of cells)
   * - GDS with seal ring and fill
     - 10
     -

Detailed routing and the ECO rounds ran at 12 threads, every other stage at
four. The first start's stages from the power grid to detailed routing took
the same times; its ECO stage stopped after 3 minutes (above). With
synthesis and the floorplan stages (about 7 minutes in the fourth pass), a
``make gds`` from an empty build folder takes about 2 h 15 min.

ECO rounds
----------

The ECO stage's own figures, now on the extraction with each corner's
capacitance factor, before and after each round:

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -1.822   -1.822  -204.644     614   -0.557   -0.250   -0.557   -0.250    222   158    86     12      0      0       0     1.9
   1       -0.628   -0.628   -33.692     296    0.034   -0.016    0.034   -0.016      2    45    15      9      0    540    1562    32.0
   2       -0.294   -0.294    -0.839      16    0.091    0.011    0.091    0.011      0    40     5      9      0     42     250    20.8

Both rounds gained on every figure, so a third would probably gain again;
the stage stops at two (``ECO_ROUNDS``) so that ``make gds`` and the whole
sign-off run fit in one session. The worst hold path on the routed
database (-0.557 ns at slow) runs into bank 1's accumulator, whose gated
clock reached its registers at 3.76 ns against 2.57 ns at the launching
register: the gated subtree below ``u_gate_pipeline`` takes 1.5 ns, two of
its wires carrying 0.43 and 0.49 pF.

Before the sign-off run, the final database was timed in OpenSTA with the
stage's last extraction, one mode and corner per session, to write
``signoff/pending``: setup -0.294 ns at slow in ``func`` (18 endpoints),
output setup -0.119 ns at slow (``out_data[4]``), output hold -0.111 ns at
fast (``out_data[2]``), clock-pin slew at typical 132.4 ps at most (0 pins
over 150 ps), and the core's hold met at every corner in both modes. The
clock-pin slew and TopVia2 rows were therefore removed before the run.

Output window
-------------

Each lane's four checks were read on the final databases of the fifth and
sixth passes with their sign-off runs' parasitics, one corner per session
(table in the specification, section Output window). In the sixth pass the
link's rising- and falling-edge flops were clocked within 0.01 ns of each
other at the clock stage (0.22 ns apart in the fifth), and the checks that
miss moved: ``out_data[4]`` now reads -0.058 ns for hold at the rising
edge, -0.119 ns for setup at the falling edge, +0.396 ns for hold at the
falling edge and +0.290 ns for setup at the rising edge. Solved for the best
common margin with each lane's clock offsets free, the sixth pass's figures
leave about +0.14 to +0.16 ns, where the fifth pass's left about +0.03 ns;
offsets of 0.12 ns (fast) later on the clock lane's falling-edge flop,
0.06 ns earlier on its rising-edge flop and 0.05 to 0.1 ns later on the data
lanes' rising-edge flops would leave every check of the best and worst
lanes above +0.05 ns. They have not been built.

Whole sign-off run
------------------

``signoff run signoff/pixel_aggregator.toml --record -j 10`` on the GDS of
the second start, 63 minutes (09:12 to 10:15), with ``signoff/pending``
written beforehand from the ECO stage's figures. It wrote
``runs/signoff.csv``. Its verdict:

.. code-block:: text

   SIGNOFF OPEN pixel_aggregator (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   OPEN  electrical   15 of 19 items passed   slew 40 pins at slow in each mode (3.242 ns against 2.507),
                                              capacitance 5 at slow in each mode (318.6 fF against 300)
   OPEN  slack        36 of 39 items passed   setup -0.29426 ns, 16 of 21142 endpoints, 0.8388 ns in all
                                              output_setup -0.11911 ns (2 of 10), output_hold -0.11125 ns at fast (9 of 10)
   PASS  clocks       13 of 13                clock-pin slew 132.44 ps at typical, fe_clk port skew 0.097 ns at slow
   PASS  drc          3 of 3                  0 markers
   PASS  lvs          24 of 24

Every figure of slack and electrical equals the ECO stage's own on the same
database (setup -0.294 ns and 16 endpoints, 40 slew and 5 capacitance
pins). Figures of the run: power 45.6 mW at typical (16.1 mW in the clock
network), IR drop 0.375% on VDD and 0.382% on VSS, hold +0.091 ns at slow
and +0.011 ns at fast in the core, mutants 93.3% and 95%, coverage 99.3% of
lines and 97.1% of branches, 0 routing violations, 83,687 placed cells,
63.55% utilization. The bench and the gate-level runs gave a lookup of 5
core cycles in every bank, shortest and longest.

Of the 40 slew pins, 16 are scan-enable inputs of clock gates on two nets,
each driven by one ``sg13g2_buf_1`` with eight loads (``fanout15463``'s
spread over 444 x 707 um); the ECO stage's ``repair_design`` left both,
and the reason was not traced (``scan_en`` is a case-analysis constant in
both modes, which may keep the resizer off these nets). The other 24 are the
two buffers' outputs, eight D pins of the point store's ``next_start`` and
``target_interval`` registers, the seven gates that drive them and seven
more gate pins.

Own checks and views
--------------------

``make checks`` (4 minutes): floorplan, utilization (51.97% at the
floorplan, 63.55% final), ``port_clocks`` (2.982 ns at slow, 1.185 ns at
fast, largest group spread 0.054 ns), ``pad_current`` (9.85 mA at
``u_pad_vss_south`` against 299.7 mA; that pad's ring via array now has 37
cuts), ``scan_shift`` (8 chains of 1,241 to 1,242 flops) and
``reset_unknowns`` all pass.

``make views`` (7 minutes, beside the sign-off run) built every view and
read each back: the netlist with supplies links 177,450 instances and 4
supply nets, and the Liberty models are within 0.239 ns (slow), 0.174 ns
(typical) and 0.244 ns (fast) of the flat chip's port slacks, the largest at
``out_ready`` each time. ``make pinout`` left ``doc/pinout.rst`` unchanged.

The worst setup path and the worst output hold path are in
``runs/sixth_pass_paths.txt``.

Against the fifth pass: setup from -1.178 ns and 459 endpoints to
-0.294 ns and 16, DRC clean (5 TopVia2 markers before), clock-pin slew met
(156.9 ps before), output setup from -0.311 ns to -0.119 ns and output hold
from -0.193 ns to -0.111 ns, capacitance met at typical. Slew rose from 33
to 40 pins.

Next steps
----------

- More ECO rounds: both rounds gained on every figure. A third and fourth
  round cost about 20 minutes each.
- Size the drivers of the clock gates' scan-enable nets, which the ECO
  stage's repair leaves.
- Clock offsets on the link's flops (Output window above), in the port
  tree's balance.
- The gated subtree of each bank's accumulator clock takes 1.5 ns below its
  gate at slow, and the worst hold path of the routed database runs into
  it.
