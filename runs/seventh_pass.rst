Seventh full pass: link lane clock offsets, ECO driver sizing and four rounds
=============================================================================

The sixth pass left three classes open: setup at slow after two ECO rounds
that both still gained, the output window (two of each lane's four checks
missing), and slew and capacitance on pins that the ECO stage's
``repair_design`` left. This pass changes the clock stage at the link and the
ECO stage at the other two. It ran on commit 02b9ff5 with ``make gds`` in the
sixth pass's build folder, which restarted at the clock stage (the clock
stage's script had changed); placement, scan stitching and the reset trees
are the sixth pass's.

What was read before the change
-------------------------------

- The output window. On the sixth pass's final database with its sign-off
  parasitics, one corner per session, every data lane's hold at the rising
  edge of ``out_clk`` (fast) missed by 0.058 to 0.111 ns and setup at the
  falling edge (slow) ranged from -0.119 to +0.073 ns, while hold at the
  falling edge and setup at the rising edge passed by 0.363 to 0.396 ns and
  0.290 to 0.417 ns. ``out_data[4]`` reads about 0.05 ns (fast) and
  0.15 ns (slow) later than the other lanes on both edges, so its path from
  the lane to the pad is the longer one.
- The cost of a clock-pin delay, measured on the sixth pass's clock-stage
  database on placement parasitics (one cell in front of one link
  register's clock pin, fast / slow): ``sg13g2_buf_1`` 0.054 / 0.137 ns,
  ``sg13g2_dlygate4sd1_1`` 0.096 / 0.246, ``sg13g2_dlygate4sd2_1``
  0.137 / 0.329, ``sg13g2_dlygate4sd3_1`` 0.271 / 0.630, with the clock
  pin's slew at 0.063 ns at slow or less.
- The slew violators that the ECO stage left. ``repair_design`` run alone on
  the sixth pass's final database with the slow extraction (func, one
  corner) reported ``EST-0027`` (no estimated parasitics, wire-load models
  used), found 22 slew violations and left ``fanout15463`` as
  ``sg13g2_buf_1``; in the stage it judges nets from placement estimates.
  Whether the case analysis on ``scan_en`` plays a part was not tested.

Changes
-------

- Clock stage, link lane offsets: a chain of one or two cells in front of
  the clock pin of 19 of the link's 20 DDR registers. A search over chains
  of those four cells for the best common margin of all four checks in all
  nine data lanes, on the sixth pass's figures, gave: ``sg13g2_dlygate4sd3_1``
  on the rising-edge register of lanes 0 to 3 and 5 to 8, ``sg13g2_buf_1``
  and ``sg13g2_dlygate4sd2_1`` on lane 4's; ``sg13g2_dlygate4sd1_1`` on the
  falling-edge register of lanes 0 to 3 and 5 to 8, ``sg13g2_buf_1`` on lane
  4's; ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd3_1`` on the clock lane's
  falling-edge register; nothing on the clock lane's rising-edge register.
  Predicted worst check about +0.125 ns in every lane.
- Sign-off configuration: the link's DDR registers are listed under
  ``[[timing.offset]]``. The own check ``port_clocks`` judges the spread of
  the link's data and frame lanes per edge and reports the clock lane
  apart.
- ECO stage: each round first resizes the driver of every pin that the last
  extraction found over a slew or capacitance limit, to the same function
  with at least four times the drive (or the largest there is), leaving
  registers, macros, clock nets, held cells and pads to ``repair_design``.
  A round also counts as a gain when the slew and capacitance misses fall.
  Up to four rounds (``ECO_ROUNDS``, two before).

At the clock stage
------------------

The fe_clk port balance gave the same arrivals as in the sixth pass (the
placement and the trunk are the same). Clock arrivals at the link registers
against the sixth pass's clock-stage database, on placement parasitics:

.. code-block:: text

   register                         fast       slow      (delay added)
   rising edge, lanes 0-3, 5-8      +0.270 to +0.286   +0.631 to +0.671
   rising edge, lane 4              +0.190             +0.463
   falling edge, lanes 0-3, 5-8     +0.092 to +0.098   +0.226 to +0.241
   falling edge, lane 4             +0.039             +0.093
   falling edge, clock lane         +0.303             +0.722
   rising edge, clock lane          -0.001             -0.002

With the sixth pass's checks these deltas predict every lane's worst check
at +0.049 ns (setup at the falling edge of ``out_frame``) or better; the
delays on lanes 5 to 8 came out about 0.04 ns (slow) above the one-cell
probe. Clock-pin slew at those registers stays at 0.066 ns at slow or less.

First ECO start: the third round stopped
----------------------------------------

Detailed routing took 38 minutes at 12 threads (0 violations, 0 antenna
violations). The ECO stage's figures, on the extraction scaled per corner:

.. code-block:: text

   eco: routed database
     setup func_slow  WNS -2.014 ns  TNS -192.235 ns  606 endpoints over in all scenes
     hold  func_slow -0.613  func_fast -0.350  shift_slow -0.613  shift_fast -0.350 ns  202 endpoints
     pins over  slew 147  capacitance 88  fanout 15
   eco: round 1   (19 drivers resized first; 1,535 cells changed, 520 added)
     setup func_slow  WNS -1.770 ns  TNS -79.437 ns  194 endpoints over in all scenes
     hold  func_slow 0.065  func_fast -0.011  shift_slow 0.065  shift_fast -0.011 ns  2 endpoints
     pins over  slew 19  capacitance 15  fanout 9
   eco: round 2   (2 drivers resized first; 283 cells changed, 60 added)
     setup func_slow  WNS -0.139 ns  TNS -0.464 ns  9 endpoints over in all scenes
     hold  func_slow 0.068  func_fast 0.005  shift_slow 0.068  shift_fast 0.005 ns  0 endpoints
     pins over  slew 14  capacitance 5  fanout 6

The routed database started worse than the sixth pass's (-2.014 ns against
-1.822 ns, hold -0.350 ns at fast against -0.250 ns); the cause was not
separated. Round 1's worst path (-1.770 ns, read on its database with its
slow extraction) ran from ``u_core.u_registers.ped_ctrl[2]`` to the bit-mask
pins ``A_BM[24]`` to ``A_BM[31]`` of bank 0's pixel table through
``fanout18756``, an ``sg13g2_buf_1`` that round 1's ``repair_design`` had
added and that drove 0.548 pF routed (3.42 ns of slew, 2.74 ns of delay):
new buffers are judged from placement until the next extraction. Round 2
took setup to -0.139 ns on 9 endpoints.

Round 3's setup repair then stopped with ``RSZ-0074`` ("Failed to build
tree from global routes for pin '_61580_/Y' and net '_16363_' ... found
route to 1 pins, expected 2"), the stage failed, and make, which deletes
the target of a failed recipe, deleted round 2's database. The ECO stage now
catches an error in a round's repair, ends there, and keeps the last clean
round's database (commit b8234b4); the stage was run again from the routed
database with that change.

Second ECO start
----------------

The stage ran again from the routed database (same database, same figures:
deterministic at 12 threads), repeated rounds 1 and 2 exactly, and its third
round stopped at the same net; the catch ended the stage with round 2's
database:

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -2.014   -2.014  -192.235     606   -0.613   -0.350   -0.613   -0.350    202   147    88     15      0      0       0     1.4
   1       -1.770   -1.770   -79.437     194    0.065   -0.011    0.065   -0.011      2    19    15      9      0    520    1535    29.3
   2       -0.139   -0.139    -0.464       9    0.068    0.005    0.068    0.005      0    14     5      6      0     60     283    16.9
   round 3 stopped in repair; the database of round 2 stands

The third round's resizing of violators' drivers ran before it stopped; the
pins it reads are those of round 2's extraction, so round 2's slew and
capacitance misses stand as well.

Output window: the offsets made it worse
----------------------------------------

Timed on the final database with the stage's last extraction, one corner
per session, before the sign-off run (each lane's four checks):

.. code-block:: text

   lane          hold R, fast    setup F, slow   hold F, fast    setup R, slow
   out_data[0]   -0.211          -0.422          +0.012          +0.363
   out_data[4]   -0.236          -0.450          +0.015          +0.310
   out_frame     -0.185          -0.523          +0.031          +0.288
   (sixth pass, out_data[0]: -0.108, +0.064, +0.370, +0.412)

The prediction was wrong, and the sign-off run's path report shows why. The
hold check of ``out_data[4]`` at fast takes as its capture edge the rising
edge of ``out_clk`` traced from the *falling* edge of ``fe_clk`` through
``u_link_offset_fall_stage_9_0`` and ``_1``, ``fall_stage[9]`` and the
clock lane's exclusive OR (arrival 3.812 ns at the pad). The OR is not
unate, so the timer derives each edge of ``out_clk`` from either register
of the clock lane, and takes the later for hold and the earlier for setup.
The delay put on the clock lane's falling-edge register therefore moved the
late arrival of both ``out_clk`` edges by about 0.29 ns at fast, which costs
every hold check and gives nothing to setup: the model behind the offsets
had each edge of ``out_clk`` come only from the register that drives it in
the circuit. With that tracing, offsets on the data lanes alone trade hold
at the rising edge (fast) against setup at the falling edge (slow) at about
2.55 to 1, and the sixth pass's figures leave at best about -0.06 ns on
both. The offsets are taken out of the flow again after this pass; a fix
has to change how ``out_clk``'s edges are derived (in the constraints, with
a proof that each edge of ``out_clk`` comes from one register, or in the
clock lane's logic).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - clock trees, with the fe_clk port balance and the link offsets
     - 3
     - 21 offset cells on 19 link registers; 607 hold buffers; setup
       -0.05 ns, hold +0.05 ns on placement parasitics
   * - shift hold
     - 1
     - 706 hold buffers
   * - global routing with repair
     - 5
     - no overflow; setup -1.87 ns before repair, -0.15 ns after
   * - detailed routing with antenna repair
     - 37
     - 0 router violations, 0 antenna violations
   * - ECO, first start
     - 54
     - third round stopped (``RSZ-0074``); round 2's database deleted
   * - ECO, second start
     - 48
     - rounds 1 and 2, third stopped; round 2's database stands
   * - final database
     - 0.2
     -
   * - GDS with seal ring and fill
     - 9
     -

Detailed routing and the ECO rounds ran at 12 threads, every other stage at
four.

Whole sign-off run
------------------

``signoff run signoff/pixel_aggregator.toml --record -j 10`` on this GDS,
started at 16:12, with ``signoff/pending`` written beforehand from the ECO
stage's extraction (one corner per session, OpenSTA). It took 72 minutes
(to 17:24) and wrote ``runs/signoff.csv``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL pixel_aggregator (not signed off): 25 passed; failed: grid, ir;
   open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

   ERROR ir   0 of 1 items passed: the current of u_link_offset_rise_stage_0_0 and
              20 more cannot be counted, since their supply pins are on no supply net
   PASS  drc  3 of 3 items passed

The other groups:

.. code-block:: text

   FAIL  grid         10 of 11 items passed
           fail pins: 42 supply pins are on no net of their kind (global_connect ties cells
           that were added late): u_link_offset_rise_stage_0_0/VDD, ... and 37 more
   OPEN  electrical   15 of 19 items passed
           slew 14 pins at slow in each mode, worst next_start[4]/D 3.072 ns (at most 2.507)
           capacitance 5 pins at slow in each mode, worst fanout19252/X 323.8 fF (at most 300)
   OPEN  slack        36 of 39 items passed
           setup -0.13888 ns, 9 of 21142 endpoints, 0.4645 ns in all
           output_setup -0.5232 ns at out_frame (9 of 10), output_hold -0.23592 ns at fast (9 of 10)
   PASS  clocks 13 of 13, lvs 24 of 24, power 5 of 5, routing 6 of 6, gatesim 24 of 24,
         rtl 6 of 6, mutants 2 of 2, antenna, equiv, structure, crossings, constrained,
         exceptions, sdc, corners, parasitics, macros, placement, bench, coverage, size

Every figure of slack and electrical equals the one read before the run on
the ECO stage's own extraction (setup -0.139 ns on 9 endpoints, output
setup -0.523 ns, output hold -0.236 ns). The ``grid`` failure comes from
the offset cells: the clock stage set dont_touch on them as it created
them, and its later ``global_connect`` then left their supply pins
unconnected. The bench and all eight gate-level runs that print the
lookup monitors gave 5 core cycles in every bank, shortest and longest, and
the line-rate case 100%.

Views and own checks
--------------------

``make views`` (4 minutes, beside the sign-off run) built every view and
read each back: the netlist with supplies links 177,535 instances and 4
supply nets, and the Liberty models are within 0.208 ns (slow), 0.140 ns
(typical) and 0.221 ns (fast) of the flat chip's port slacks. ``make
pinout`` left ``doc/pinout.rst`` unchanged. The own check ``port_clocks``
on the run's parasitics passes: fe_clk insertion at the input registers up
to 2.963 ns at slow and 1.182 ns at fast, largest spread 0.201 ns, in the
link's rising-edge data lanes at slow (lane 4's offset is smaller than the
others'). The other own checks and ``make board-timing`` were not run on
this pass, which is not a hand-off candidate.

The worst setup path and the worst output hold path are in
``runs/seventh_pass_paths.txt``.

Against the sixth pass: setup from -0.294 ns and 16 endpoints to -0.139 ns
and 9, slew from 40 to 14 pins, capacitance 5 pins in both; output setup
from -0.119 ns to -0.523 ns and output hold from -0.111 ns to -0.236 ns;
the supply pins of the offset cells fail ``grid``.

Next steps
----------

- The link: take the offsets out (done in the commit that records this
  pass) and change how the edges of ``out_clk`` are derived, so that each
  edge is timed from the register that drives it, with a proof or a bench
  assertion; a clock sense on the exclusive OR's output, tried in OpenSTA
  on this database, changed nothing.
- The ECO stage's third round: ``RSZ-0074`` stopped setup repair on a net
  that the second round had rerouted. Find why the resizer looks for that
  net's global route (the stage sets parasitics from placement after each
  extraction), or route the changed nets globally again before repair.
- Cells created by a script get dont_touch only after ``global_connect``.
- Then one full pass from the clock stage, and the whole sign-off run.
