Eighth full pass: out_clk timed edge by edge, link offsets back, ECO rounds run on
===================================================================================

The seventh pass left the output window (the timer traced each edge of
``out_clk`` from either register of the clock lane), setup at slow after an
ECO stage whose third round stopped (``RSZ-0074``), slew and capacitance pins
from the last round, and the link offset cells' supply pins on no net. This
pass changes the func constraints, the clock stage and the ECO stage. It ran
on commit e1e447a with ``make route`` and then ``make gds`` in the seventh
pass's build folder; the func constraints changed, so every stage from scan
insertion on ran again (synthesis, the floorplan, the pads and the macros
are those of the earlier passes, unchanged inputs).

What was read before the change
-------------------------------

- The seventh pass's final database with its ECO stage's extraction, one
  corner per OpenSTA session: with ``out_clk`` written as ``-edges {1 2 3}``
  in place of ``-divide_by 1`` (the same waveform), output setup at slow is
  +0.113 ns (``out_frame``) and output hold at fast +0.139 ns
  (``out_data[4]``), against -0.523 and -0.236 ns. ``signoff run --only
  sdc,clocks,constrained,exceptions,slack`` on the same database and the new
  SDC: sdc 22 of 22, clocks 13 of 13, exceptions 3 of 3 and constrained 19
  of 19 pass; slack fails on the setup row alone and reports that nothing
  fails under the two output window rows of ``signoff/pending``.
- The offset cells: ``global_connect`` on the seventh pass's final database
  left the 42 supply pins of the 21 dont_touch offset cells on no net; with
  dont_touch cleared it connected all of them.
- The ECO stage: one round run on the seventh pass's final database (its
  round 2 result) with the committed stage printed ``RSZ-0075``
  ("makeBufferedNet failed for driver _64990_/Y"), the warning that came
  ahead of the seventh pass's ``RSZ-0074``; with the wires set aside it
  inserted a buffer there instead, and both reached +0.05 ns of setup
  before routing with the same slew, capacitance and hold findings. The
  error itself did not come back in either run.

Changes
-------

- Func constraints: ``out_clk`` is ``create_generated_clock -edges {1 2 3}``
  from ``fe_clk`` (specification, section Output window). The testbench
  asserts at every ``out_clk`` edge outside a reset that ``fe_clk`` has the
  same level and that the edge comes less than half a period after the
  ``fe_clk`` edge. All 17 bench items pass on the RTL; a copy of the RTL with
  lane 9's two constants swapped fails every case on the assertion
  (``signoff run --only bench`` in that copy).
- Clock stage: the link lane offsets of the seventh pass, with the offset
  cells' supplies joined by ``global_connect`` before dont_touch is set and
  a stop if any of their supply pins is on no net. The sign-off
  configuration's ``[[timing.offset]]`` entry and ``port_clocks``' per-edge
  judgement of the link's data lanes are back.
- ECO stage: every routed wire is set aside while a round's repairs run and
  put back before the changed nets are rerouted, so the resizer builds its
  trees from placement and never from a stale wire; the stage checks that
  the extracted slack is unchanged by it.

Placement to detailed routing
-----------------------------

Scan insertion, placement, scan stitching and the reset trees gave the
seventh pass's figures, and so did the clock stage (``cts: 21 cells offset
the clocks of 19 link registers, supplies joined``; setup -0.05 ns and hold
+0.05 ns on placement parasitics after its repair) and global routing (no
overflow, setup -1.87 ns before repair and -0.15 ns after). Detailed routing
ended with 0 router violations and 0 antenna violations.

ECO stage
---------

The routed database read exactly the seventh pass's figures, and rounds 1
and 2 repeated the seventh pass's. Round 3's setup repair, which stopped
with ``RSZ-0074`` in the seventh pass, ran through with the wires set aside
(83,566 wires in round 1, the extracted slack the same before and after).
All four rounds ran:

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -2.014   -2.014  -192.235     606   -0.613   -0.350   -0.613   -0.350    202   147    88     15      0      0       0     1.6
   1       -1.770   -1.770   -79.437     194    0.065   -0.011    0.065   -0.011      2    19    15      9      0    520    1535    37.0
   2       -0.139   -0.139    -0.464       9    0.068    0.005    0.068    0.005      0    14     5      6      0     60     283    22.9
   3       -0.217   -0.217    -0.627       6    0.068    0.005    0.068    0.005      0    16     4      6      0      4      41    18.6
   4       -0.061   -0.061    -0.140       4    0.068    0.005    0.068    0.005      0    16     4      6      0      1      13    11.7

Each round's setup repair ended at +0.05 ns (its margin) on the estimates
of the nets that it changed, and those nets read 0.1 to 0.3 ns slower once
routed and extracted: round 3 came out worse than round 2 in its worst slack
(but on fewer endpoints, which the stage counts as a gain), round 4 better.
The stage keeps the last round's database, not the best one. The slew and
capacitance pins that remain are outputs that the stage's resizing cannot
make stronger (``sg13g2_o21ai_1`` and ``sg13g2_a21oi_2`` gates in the point
store, a register, three SRAM data outputs) and that ``repair_design``
judges from placement, on which they pass.

Predicted before the sign-off run, on the final database with the stage's
last extraction, one corner per OpenSTA session: setup -0.061 ns at slow on
4 endpoints, hold +0.068 ns (slow) and +0.005 ns (fast), output setup
+0.111 ns at slow (``out_frame``), output hold +0.138 ns at fast
(``out_data[7]``). ``signoff/pending`` was written from these figures.

Whole sign-off run
------------------

``signoff run signoff/pixel_aggregator.toml --record -j 10`` on this GDS,
started at 20:49, with ``signoff/pending`` written beforehand from the
figures above. It took 84 minutes (to 22:13, most of it in the kit's DRC decks, with
experiments beside it) and wrote ``runs/signoff.csv``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL pixel_aggregator (not signed off): 26 passed; failed: gatesim;
   open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  gatesim      0 of 24 items passed
           fail synth/test=basic: fails from seed3, ones: BENCH FAIL basic at 0.0 ns:
           out_clk rose 0.000 ns after an fe_clk edge with fe_clk 0 (and every other case)
   OPEN  slack        38 of 39 items passed
           setup -0.060582 ns, lookup_slot[1] to resolve_snapshot_keeps (bank 1),
           4 of 21142 endpoints, 0.1403 ns in all
           output_setup +0.11068 ns at slow (out_frame), output_hold +0.13825 ns at fast (out_data[7])
   OPEN  electrical   15 of 19 items passed
           slew 16 pins at slow in each mode, worst next_start[4]/D 3.072 ns (at most 2.507)
           capacitance 4 pins at slow in each mode, worst pedestal_read_data[3]/Q 306.5 fF (at most 300)
   PASS  grid 11 of 11, ir 2 of 2 (0.377% VDD, 0.386% VSS), drc 3 of 3, lvs 24 of 24,
         clocks 13 of 13 (clock-pin slew 119.05 ps at typical; fe_clk port skew 0.073 ns slow),
         power 5 of 5 (45.67 mW), routing 6 of 6, mutants 2 of 2 (93.3%, 95%), bench 17 of 17,
         coverage, rtl, equiv, structure, crossings, constrained, exceptions, sdc, corners,
         parasitics, macros, placement, antenna, size, goals, design, lock

Every figure of slack and electrical equals the one read before the run.
The gate-level failure is the bench's: its new assertion judged the level
that lane 9 starts with in the gate-level runs (random or all ones) before
any fe_clk edge. With the assertion starting at the first edge (commit
9ab93ea), ``signoff run --only bench,gatesim,mutants -j 4`` on the same
layout passed bench 17 of 17, gatesim 24 of 24 and mutants 2 of 2, and its
eight gate-level runs that print the lookup monitors gave 5 core cycles in
every bank, shortest and longest; the copy of the RTL with the clock lane's
constants swapped still fails every bench case. The whole run was not
repeated, so ``runs/signoff.csv`` keeps the failure.

The link's four checks per edge (``make board-timing`` on the run's
parasitics): hold at the rising edge +0.195 ns at fast, setup at the falling
edge +0.111 ns at slow, hold at the falling edge +0.138 ns at fast, setup
at the rising edge +0.432 ns at slow.

Views and own checks
--------------------

``make views`` (beside the sign-off run) built every view and read each
back: the netlist with supplies links 177,538 instances and 4 supply nets,
and the Liberty models are within 0.149 ns (slow), 0.155 ns (typical) and
0.167 ns (fast) of the flat chip's port slacks. ``make pinout`` left
``doc/pinout.rst`` unchanged. ``make checks`` on the run's parasitics and
currents: every item passes, among them ``port_clocks`` (fe_clk insertion
up to 2.963 ns at slow and 1.182 ns at fast, largest spread 0.201 ns),
``pad_current`` (worst 9.9 mA against 299.7 mA), ``scan_shift`` (8 chains
of 1,241 to 1,242 flops), ``reset_unknowns``, utilization (51.97% at the
floorplan, 63.57% final) and the floorplan check.

Stage times
-----------

Scan insertion 0.4 minutes, power grid 0.1, placement 1.5, scan stitching
1.7, reset trees 4.2, clock trees 2.6, shift hold 1.3, global routing 6.6,
detailed routing 50 (beside two single-round ECO experiments), ECO 92 (four
rounds), final database 0.2, GDS 12. Detailed routing and the ECO rounds
ran at 12 threads, every other stage at four.

After the run: one ECO round on this pass's database
----------------------------------------------------

To aim at the slew and capacitance pins that remain, the ECO stage now puts
an ``sg13g2_buf_4`` beside each driver that its resizing cannot make
stronger (a gate with no stronger variant, a register, an SRAM output) and
moves the net's loads behind it, and the setup margin is 0.15 ns. The
changed stage was run for one round on this pass's final ECO database in a
scratch folder (three threads, 80 minutes), as an experiment and not as a
flow stage:

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -0.061   -0.061    -0.140       4    0.068    0.005    0.068    0.005      0    16     4      6      0      0       0     2.1
   1       -0.056   -0.056    -0.094       2    0.068    0.005    0.068    0.005      0     0     0      6      0     16     113    79.7

Slew and capacitance misses went to none on its extraction; setup stays at
-0.056 ns on 2 endpoints. These changes are committed after this pass and
have not been through a full pass or a sign-off run.

Next steps
----------

- A full pass with the committed flow (the buffered drivers and the 0.15 ns
  setup margin), then the whole sign-off run with ``--record``; from a clean
  checkout, that is the release run.
- Setup in bank 1 (``lookup_slot`` into ``resolve_snapshot_keeps``): read
  the path on the routed database and fix its cause; the ECO stage should
  also keep its best round rather than its last.
