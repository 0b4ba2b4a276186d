Ninth full pass: make signoff from a clean checkout, ECO drivers buffered, best round kept
==========================================================================================

The eighth pass left setup at slow (-0.061 ns on 4 endpoints), 16 slew and
4 capacitance pins, and a gate-level failure of the bench's own assertion
(fixed in 9ab93ea). After it the ECO stage was changed to buffer the drivers
that its resizing cannot make stronger and to repair setup to a 0.15 ns
margin (8c5f152). This pass is the first ``make signoff`` from a clean
checkout: a clone of the project on an empty build folder, every stage from
synthesis to the sign-off run, the hand-off views and the own checks in one
command.

How it was run
--------------

``git clone`` of commit ddac93f into a folder of its own, then ``make
signoff`` (started 22:57). ``make signoff`` now runs ``signoff run
signoff/pixel_aggregator.toml --record -j 10``, then ``make views`` and
``make checks`` whatever the verdict, and fails if any of them fails
(SIGNOFF OPEN is not a failure of the command). Two commits
were pulled into the clone while it ran, each before the stage that reads
it: 74db727 (the ECO stage keeps its best round, pulled during placement;
the ECO stage started at 23:57) and d82169c (``signoff/pending`` written
from the ECO stage's figures, pulled while the GDS was streamed; the
sign-off run started at 01:27). No other file changed, so the pass is the
flow of commit d82169c.

Keeping the best ECO round
--------------------------

In the eighth pass the ECO stage's third round came out worse than its
second in worst setup slack and the fourth better, and the stage kept
whichever round came last. The stage now writes its database, with its path
and area reports, only after a round that leaves fewer setup, hold, slew and
capacitance misses (endpoints and pins) than the best round so far, or as
many with a better worst setup slack at slow; fanout is not counted, since
sign-off sets no fanout limit. The rule's two procedures, run in tclsh on
the eighth pass's round figures, pick round 4, the one that stood.

Synthesis to detailed routing
-----------------------------

Every stage up to global routing gave the eighth pass's figures (setup
-1.87 ns before repair and -0.15 ns after at global routing, no overflow;
``cts: 21 cells offset the clocks of 19 link registers, supplies joined``).
Detailed routing ended with 0 violations; its antenna check after two repair
rounds still found 1 net. The ECO stage repairs antennas after each round's
routing, and sign-off's antenna check passes on the final database. The
routed database read -1.863 ns on 602 endpoints (eighth pass -2.014 ns on
606), although every stage up to detailed routing had the eighth pass's
inputs and global routing gave its figures; detailed routing ran alone this
time, at the same 12 threads. Why its result differs was not looked into.

ECO stage
---------

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -1.863   -1.863  -184.961     602   -0.580   -0.341   -0.580   -0.341    202   142    87     15      0      0       0     1.6
   1       -1.820   -1.820   -66.119     153    0.059   -0.084    0.059   -0.084      3    29    11      9      0    572    1739    32.5
   2       -0.365   -0.365    -0.954       7    0.061   -0.000    0.061   -0.000      2     1     0      5      0     68     368    25.1
   3       -0.388   -0.388    -0.612       2    0.061    0.001    0.062    0.001      0     1     0      5      0     11      69    10.4
   4       -0.366   -0.366    -0.514       2    0.061   -0.000    0.062   -0.000      2     1     0      5      0      3      23    10.1
   the database is round 3's (the fewest setup, hold, slew and capacitance misses, then the best setup slack)

The buffered drivers took capacitance to no pin and slew to one: the
core-side output of the scan-enable input pad (``u_pad_scan_en/p2c``,
1.22 ns against 1.20), which the stage's sizing and buffering leave alone
(``eco: u_pad_scan_en is a pad, left``). Round 4 left 2 hold endpoints at
fast (-0.000 ns), so round 3 stands: 2 setup endpoints, hold met.

Each round's setup repair before routing reached +0.096 ns (round 3) and
+0.094 ns (round 4) on placement estimates of the nets that it changed, and
the routed, extracted result read -0.388 and -0.366 ns. Setup at slow on
round 2's database (its own extraction, one OpenSTA session):

.. code-block:: text

   endpoint                                                     slack (ns)
   u_core.g_bank[0].u_bank.u_free_search.summary_upper_free      -0.365
   u_core.g_bank[1].u_bank.resolve_snapshot_keeps                -0.241
   u_core.g_bank[3].u_bank.u_slot_table.u_macro/A_MEN            -0.126
   u_core.u_point_builder.entry_charge[10]                       -0.088
   u_core.g_bank[2].u_bank.u_free_search.summary_upper_free      -0.071

The worst path, from ``recent_valid`` in bank 0 through the free-slot
search, spends 2.74 ns in two gates: an ``sg13g2_nor4_1`` driving 49 fF
(slew 1.325 ns, delay 1.183 ns) and an ``sg13g2_nand4_1`` driving 65 fF
(slew 1.285 ns, delay 1.557 ns); the same ``nand4_1`` output was the net of
the eighth pass's ``RSZ-0075`` warning. Weak four-input gates on long routed
nets are the cause; the repair judges them from placement estimates.

Estimates against the extraction
--------------------------------

To measure how far the repair's estimates fall short, the wire capacitance
of 4,149 nets of round 2's database (every twentieth routed signal net and
the nets of the five worst setup paths) was read twice in OpenSTA at
func_slow: from the stage's extraction (with the slow corner's 12% scale)
and from ``estimate_parasitics -placement`` with the platform's wire RC.

.. code-block:: text

   sample total wire capacitance, extracted / estimated      1.27
   nets over 2 fF estimated: median 1.16, 10th pct 0.87, 90th pct 1.44
   extracted under 5 fF: 1.08   5-20 fF: 1.14   20-50 fF: 1.17   over 50 fF: 1.49
   clock nets on the worst paths: 2.1 to 5.1 (the tree's nets)

Without the corner scale the routed wires carry about 13% more capacitance
than the estimate on the whole and about 33% more on nets over 50 fF, so
the repair underrates most the long nets that its worst paths run
through.

On the worst path the estimate falls shortest: the ``sg13g2_nor4_1``
output net (``_19596_``, one load) reads 46.4 fF extracted against 12.0 fF
estimated (3.9 times), with its driver and its load 68 um apart in the
final database; the ``nand4_1`` output net after it reads 59.8 fF against
43.3 fF. Read from the final database after the run (OpenROAD's Python
interface, the net's routed wire): ``_19596_`` is 249 um long for a driver
and a load 68 um apart, one above the other at x 522 um. Its wire rises on
Metal4 from the driver at y 1,630 um, runs 85 um west on Metal5, crosses
north on Metal4 at x 437 um, and comes back 85 um east on Metal5 to the load
at y 1,700 um: a detour of about 170 um around the direct vertical path.
The net after it (``group_free[2]``) is 258 um long. The two nets lie in
bank 0's channel between its slot table (top at y 1,514 um) and its pixel
table (bottom at y 1,830 um), where standard cells cover 60% of a
120 x 90 um window around them after the ECO stage. Why the direct path was
closed (the channel's vertical tracks, or the wires already routed there)
was not read further; the ECO stage's congestion report is empty.

Experiment after the run: estimates scaled to the extraction
------------------------------------------------------------

One round of the ECO stage, in a scratch folder at four threads, on this
pass's ECO database (round 3's), with the placement estimates' wire
resistance and capacitance scaled by 1.13 (the sample's ratio without the
corner scale) and
by each corner's capacitance scale (1.12 slow, 0.88 fast). Not a flow
stage and not committed:

.. code-block:: text

   start     setup -0.388 ns, 2 endpoints; hold met; slew 1
   repair    101 cells changed (30 added); setup +0.094 ns on its estimates
   routed    setup -0.397 ns, 1 endpoint; hold -0.000 ns at fast on 2; slew 1
   verdict   no better than the database it started from

A uniform scale does not reach the worst path, whose one net is 3.9 times
its estimate; the next change has to aim at the nets whose routed wire is
far longer than its estimate (the repair keeping their extracted figures,
or the router given room there), not at the estimates as a whole.

After the run: slow drivers on failing paths buffered
-----------------------------------------------------

With the detour read, the ECO stage was given a step ahead of its repairs,
while the extraction still describes the routed nets: every combinational
driver on a failing setup path at slow whose extracted output slew is over
0.8 ns (``ECO_PATH_SLEW``; the worst path's two gates read 1.32 and
1.34 ns, its next worst gate 0.56 ns) gets an ``sg13g2_buf_4`` beside it
that takes over its loads, so that the buffer, not the weak gate, drives
the detoured wire. One round of the stage with this step, in a scratch
folder at 12 threads, on this pass's ECO database (round 3's):

.. code-block:: text

   start     setup -0.388 ns, 2 endpoints; hold met (+0.001 ns at fast); slew 1
   buffered  _64976_/Y (nor4_1, 1.342 ns), _64990_/Y (nand4_1, 1.321 ns),
             _93280_/Y (o21ai_1, 1.170 ns; bank 1's path)
   repair    35 cells changed (6 added); setup +0.094 ns on its estimates
   routed    setup +0.073 ns, 0 endpoints; hold -0.001 ns at fast in func and
             shift (2 counted; worst g_port[1] held_data[1]/SCD); slew 1 (the
             scan-enable pad)
   minutes   18

Setup at slow is met on the routed and extracted database. What is left is
hold at fast by 1 ps at the SCD pin of one front-end port's
``held_data[1]`` (its D pin has +0.01 ns): its launch flop, a port register, is on the early port
clock tree (1.029 ns at fast) and the capture flop on the core's
``fe_clk`` tree (1.367 ns), with a 0.22 ns path between them. A second
round from that database (same step, 12 threads, 13 minutes) inserted one
hold buffer, whose repair read +0.051 ns, but the routed result still read
-0.001 ns with 2 endpoints counted, and setup -0.011 ns on 1; the stage kept
the first round's database. Why the hold repair does not move these two
endpoints was not found in this session.

The step is committed to the ECO stage after this pass (``ECO_PATH_SLEW``
0.8 ns) and was run once more in its committed form (buffers named
``slow_path_buffer_N``), as one round from the same database, at 12
threads in a scratch folder. It gave the same figures:

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -0.388   -0.388    -0.612       2    0.061    0.001    0.062    0.001      0     1     0      5      0      0       0     1.7
   1        0.073    0.073     0.000       0    0.062   -0.001    0.062   -0.001      2     1     0      5      0      6      35    17.3

It has not been through a full pass or a sign-off run.

Whole sign-off run
------------------

Run by ``make signoff`` (``signoff run signoff/pixel_aggregator.toml
--record -j 10``) from 01:27 to 02:31, with ``signoff/pending`` written
beforehand from the ECO stage's figures. Its verdict:

.. code-block:: text

   SIGNOFF OPEN pixel_aggregator (not signed off): 26 passed; open: slack, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record

   OPEN  slack        38 of 39 items passed
           setup -0.38756 ns at slow, recent_valid to u_free_search.summary_upper_free (bank 0),
           2 of 21142 endpoints, 0.6116 ns in all
           output_setup +0.10981 ns at slow (out_data[5]), output_hold +0.14377 ns at fast (out_data[7])
           hold +0.061 ns slow, +0.078 ns typical, +0.001 ns fast (func and shift)
   OPEN  electrical   17 of 19 items passed
           slew 1 pin at slow in each mode, u_pad_scan_en/p2c 1.22 ns (at most 1.2)
   PASS  drc 3 of 3, lvs 24 of 24, grid 11 of 11, ir 2 of 2 (0.379% VDD, 0.380% VSS),
         clocks 13 of 13 (clock-pin slew 118.13 ps at typical; fe_clk port skew 0.133 ns slow,
         0.127 ns fast), power 5 of 5 (45.68 mW), routing 6 of 6, antenna, gatesim 24 of 24,
         bench 17 of 17, mutants 2 of 2 (93.3%, 95%), coverage (99.3% lines, 97.1% branches),
         rtl, equiv, structure, crossings, constrained, exceptions, sdc, corners, parasitics,
         macros, placement, size (60,160 cells), goals, design

Every open figure equals the ECO stage's. ``lock`` is not applicable in
the clone, which has no copy of the locked limits beside it to compare
with; in the project's own folder ``signoff run --only lock`` passes (run
after this pass on commit 7d7e638). The verdict is OPEN, not PASS, so the
release run's ``signoff run --release`` was not made: an open item fails
it.

The lookup monitors gave 5 core cycles, shortest and longest, in every bank
on the RTL (bench), and in each of the 8 gate-level runs of the final
netlist and the 8 of the synthesised netlist that print them; line rate
100%.

Views and own checks
--------------------

``make views`` (3 minutes, after the sign-off run): every view read back;
the netlist with supplies links 177,556 instances and 4 supply nets; the
Liberty models are within 0.148 ns (slow), 0.155 ns (typical) and 0.165 ns
(fast) of the flat chip's port slacks. ``make checks`` (3 minutes): every
item passes: floorplan, utilization (51.97% at the floorplan, 63.61%
final), ``port_clocks`` (fe_clk insertion up to 2.906 ns at slow and
1.166 ns at fast, largest spread 0.196 ns), ``pad_current`` (worst 9.9 mA
against 299.7 mA), ``scan_shift`` (8 chains of 1,241 to 1,242 flops) and
``reset_unknowns``. ``make board-timing`` (1.5 minutes, on a clean tree at
commit 7d7e638) rewrote ``doc/board_timing_slacks.rst``: the link's checks
per edge are hold at the rising edge +0.194 ns (fast), setup at the falling
edge +0.110 ns (slow), hold at the falling edge +0.144 ns (fast), setup at
the rising edge +0.415 ns (slow). ``make pinout`` left ``doc/pinout.rst``
unchanged.

Stage times of make signoff
---------------------------

From the time each stage's database was written (15 cores; detailed
routing and the ECO stage at 12 threads, every other flow stage at four,
the sign-off run at ``-j 10``; an analysis session of two threads and the
experiment above at four ran beside the ECO stage and the sign-off run):

.. code-block:: text

   synthesis              1.3 min     clock trees        2.4
   floorplan, pads,                   shift hold         1.1
     macros, scan, grid   0.3         global routing     5.9
   placement              1.5         detailed routing  41.5
   scan stitching         1.4         ECO (4 rounds)    80
   reset trees            4.0         final database     0.2
                                      GDS                9.9
   sign-off run          64           views              3
   own checks             3

   make signoff          3 h 40 min (22:57 to 02:37)

The whole of it fits in one session, with about an hour and a half to
spare in the five hours that the release run may take.

Next steps
----------

- A full pass with the committed ECO stage (slow drivers on failing paths
  buffered), then the whole sign-off run; from a clean checkout, that is
  the release run again.
- Hold at fast at ``g_port[1]``'s ``held_data[1]/SCD`` (-0.001 ns after the
  step above): find why the hold repair's buffer does not move it, or
  bring the port clock tree's arrival at that launch flop closer to the
  core tree's.
- The worst path's nets are routed with detours of 170 um and more in
  bank 0's channel (``_19596_`` and ``group_free[2]``, about x 440 to
  680 um, y 1,630 to 1,800 um). Read the vertical track use there and fix
  the cause: a repair that keeps a net's extracted load when it resizes the
  driver (so that a detour stays in its view), room for the router in the
  channel, or stronger gates than ``nor4_1`` and ``nand4_1`` on the nets
  that detour.
- The slew at the scan-enable pad's core output: buffer the ``scan_en``
  net behind the pad (the ECO stage leaves pads alone, and its
  ``repair_design`` left this pin 0.02 ns over).
