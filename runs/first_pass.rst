First full pass
===============

The first run of every stage from synthesis to GDS on one netlist, on the
flow of commit a928230 and later (the commit of each change is given). Its
databases are the ones that the sign-off run below reads. Each stage ran at a
fixed thread count: four for every stage but detailed routing, which ran at
eight.

Clock trees
-----------

A first attempt, with the stock tree builder alone, put the front-end port
registers 3.7 to 4.9 ns behind the clock pad at the slow corner, with 1.9 ns
between the earliest and latest north port register. Its clock path showed
why:

.. code-block:: text

   0.268    0.566 ^ u_pad_fe_clk/p2c (sg13g2_IOPadIn)
   0.489    1.055 ^ wire17439/X (sg13g2_buf_16)
   0.337    1.391 ^ clkbuf_0_fe_clk_core/X (sg13g2_buf_8)
   0.148    1.540 ^ clkbuf_1_0_0_fe_clk_core/X (sg13g2_buf_8)
   0.199    1.739 ^ clkbuf_1_0_1_fe_clk_core/X (sg13g2_buf_8)
   1.062    2.801 ^ u_core.u_test.u_fe_clock_mux.u_cell/X (sg13g2_mux2_2)

The tree builder moves a clock mux to the middle of its loads and clones it
for far clusters, so the front-end root sat in the centre of the core with
three buffers and a long wire ahead of it, and a clone fed three north port
registers on a branch of their own. ``flow/fe_trunk.tcl`` now runs after the
general tree. It merges the clone back, puts the mux beside the clock pad,
removes the buffers between them, and gives the port registers their own
trunk: a branch per port group along the core edges with a buffer every
400 um, a head at the group, leaves of at most eight sinks, and delay stages
at the root end of the shorter branches until the groups' rising-edge
arrivals agree within 0.07 ns. It also feeds the mux's shift input from the
core clock pad instead of a leaf of the core tree.

.. list-table::
   :header-rows: 1

   * - Port group
     - Stock tree, slow (ns)
     - Port trunk, slow (ns)
     - Port trunk, fast (ns)
   * - fe0 and fe1 inputs, west
     - 3.75 to 4.12
     - 2.65 to 2.70
     - 1.01 to 1.04
   * - fe2 and fe3 inputs, north
     - 2.22 to 4.14
     - 2.60 to 2.71
     - 1.08 to 1.10
   * - out_ready sample
     - 4.11
     - 2.63
     - 1.10
   * - link DDR registers
     - 3.80 to 4.93
     - 2.62 to 3.40
     - 1.09 to 1.39

The link's falling-edge registers come 0.79 ns (slow) and 0.30 ns (fast)
after its rising-edge ones, because the fe_clk input pad falls in 0.97 ns and
rises in 0.26 ns at the slow corner, and an inverter drives them. Each data
lane and the forwarded clock see the same offset, so the output window is not
affected.

The insertion is still above the 1.5 ns that the front-end hold budget
assumed. The longest branch, to fe3 at the north-east, is 2.3 ns before
balancing. Delay cells on the inputs make up the hold.

Shift mode
----------

With the mux's shift input on a core-tree leaf, the front-end registers were
clocked 2 to 3 ns after the core registers in shift, and hold repair of the
core-to-front-end paths then broke the functional bound of those crossings
(the output FIFO word into the link's shift register missed its 7.5 ns bound
by 1.08 ns). Two changes cured it: the shift input now comes from the core
clock pad over six buffers, and the output FIFO words have a bound of one
front-end period, since the link loads a word no earlier than the second
front-end edge after the write pointer's first synchronizer stage takes the
pointer's move.

``out_ready`` is the one input that both modes time at the same register. In
shift the tester gives it 0 ns of minimum input delay against a register
3.6 ns behind the core clock pad, and in ``func`` it arrives 9 ns after the
forwarded clock. Hold repair stopped at -0.21 ns in shift with 0.65 ns of
functional setup slack left, so the two bounds leave almost nothing between
them.

Global routing
--------------

The first trial (``runs/backend_trial.rst``) left Metal4 and Metal5 at 7% and
the detailed router stuck near 40,000 violations. The reserves are now 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above.

.. list-table::
   :header-rows: 1

   * - Layer
     - Trial usage
     - This pass
   * - Metal2
     - 28.2%
     - 40.2%
   * - Metal3
     - 29.8%
     - 39.2%
   * - Metal4
     - 7.3%
     - 21.2%
   * - Metal5
     - 6.9%
     - 17.6%

The usage is of each layer's capacity after the reserve, so Metal2 and Metal3
now carry about a fifth less wire than in the trial. No overflow, in 6 to 7
minutes.

Setup at the slow corner fell to -2.77 ns on routing parasitics and was
repaired to -0.04 ns. Hold repair on routing parasitics rerouted the nets of
each new buffer at once and had not finished after 25 minutes, so hold is
repaired on placement parasitics and the router takes the new nets after.

Detailed routing
----------------

With the new reserves the router started from a third of the trial's
violations and converged. The counts are those of the routing log:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Trial
     - This pass
   * - 0
     - 70,162
     - 32,996
   * - 1
     - 42,206
     - 8,601
   * - 2
     - 39,935, stopped
     - 7,726
   * - 3
     -
     - 286
   * - last
     -
     - 0

Iteration 0 took 20 minutes at 8 threads and 14 at 12. The first run of
the stage reached 0 violations and then stopped: the antenna round after the
router found 18 nets over their ratio and could not place the diodes in rows
full of fill (DPL-0036), and the routed database had not yet been written.
The stage now writes the database as soon as the router ends, and takes the
fill out around each antenna round.

Sign-off run
------------

``signoff run signoff/pixel_aggregator.toml --record -j 12`` on the final
database and GDS of this pass (commit 456cd55), both modes at the slow,
typical and fast corners, before any open item was listed. These checks
passed: lock, design, size, bench, placement, structure, grid, antenna,
parasitics, macros, corners, crossings, coverage, equiv, rtl, exceptions,
constrained, sdc, gatesim (24 of 24 runs on the synthesized and final
netlists), power (37.9 mW at typical on the workload run), mutants and ir
(0.40% on VDD, 0.32% on VSS).

Excerpts of the misses:

.. code-block:: text

   FAIL  slack
     setup/func/slow_1p08V_125C: -1.9937 ns, out_ready to
       u_core.u_output_link.ready_sample$_DFF_PN0_/D; 804 of 21142 endpoints miss
     recovery/func/slow_1p08V_125C: -1.6387 ns, u_core.u_resets.core_chain[1]$_DFF_PN0_/Q
       to u_core.u_point_builder.point_data[38]$_DFF_PN0_/RESET_B; 270 of 4294 endpoints miss
     output_setup/func/slow_1p08V_125C: -1.9447 ns, fall_stage[8] to out_frame; 9 of 10
     hold/func/slow_1p08V_125C: -0.58113 ns, g_bank[3].evict_slot[5] to evict_slot[7]/SCD;
       32 of 21020 endpoints miss (231 at fast)
     output_hold/func/fast_1p32V_m40C: -0.45733 ns, rise_stage[0] to out_data[0]; 9 of 10
   FAIL  electrical
     slew/func/slow_1p08V_125C: 252 pins over; worst point_data[32]/D 3.642 ns (at most 2.507)
     capacitance/func/slow_1p08V_125C: 124 pins over; worst _76957_/Y 531.9 fF (at most 300)
   FAIL  clocks
     port_skew/func/slow_1p08V_125C/fe_clk: 0.80571 ns (at most 0.6); 9 of 55 port registers over
     slew/func/typ_1p20V_25C: 650.77 ps (at most 150); 133 of 9945 pins over
   FAIL  routing
     shorts: 3 shorts: VDD to scan_out_clk on Metal2 at 2232.230 404.460 um, VDD to
       scan_out_data_5 at 2232.575 1152.900 um, VDD to scan_out_frame at 2232.575 1523.340 um

   FAIL  lvs
     shorts: 1 shorts: VDD [_48778_/VDD (667.44, 640.71)] with fe0_valid_core
       [u_pad_fe0_valid/p2c (230.00, 2189.00)] with scan_out_clk [u_pad_out_clk/c2p (2322.00, 404.00)]
   density deck: 26 windows, for example
     M2Fil.h (400,800)-(1200,1600): ratio_percent 24.232, limit_percent 25.000 (min)
   main deck (back end): 880 markers
     Pad.fR_M2 425, Pad.fR_M3 to TM1 72 each, Pad.fR_TM2 96 (recommended exit length 7.0 um)
     TM1.b 67: edge-pair (318.8,411.39;318.8,588)|(318,588;318,409.958)
     M2.b 2, M3.b 2
   front-end, well and extra decks: no marker

The drc check had not reported when the session had to end, so the DRC
figures come from the deck logs and report files of the run.

Causes, as far as read:

* The worst setup path is ``out_ready``. Its register carries about 2.6 ns
  of hold delay for the shift tester budget, and the two bounds leave almost
  nothing between them. The other setup misses are core paths that grew
  after routing, and hold misses where routed clock skew is larger than the
  placement estimate that hold was repaired on. No repair has run on routed
  parasitics yet.
* Recovery: the core reset leaves its two-flop chain on a net that repair
  buffered for slew only, and reaches 4,294 reset pins late.
* The output window: stage 2 of lane 8's delay line drives 289 fF, so its
  next cell stands far away and the line is 1.8 ns longer at slow. The delay
  lines are dont_touch but not held beside their pads, and the placer spread
  them. At fast the lines are then too short against the forwarded clock.
* Port skew: the link's falling-edge registers see the fe_clk pad's fall
  (0.97 ns at slow) rather than its rise (0.26 ns), and the trunk balances
  rising edges only.
* Clock slew: leaves of the gated bank lookup trees with sinks spread over
  about 200 x 350 um, each on a buf_8.
* Metal density: windows over the middle of the core, where the SRAMs and
  the dense routing leave the kit's metal fill little room, reach 21 to 24%
  on Metal2 to Metal5 against a minimum of 25%.
* Shorts, in routing and in LVS: the core ring (offset 4 um, two rings of 8 um, 2 um apart) ends
  1.36 um inside the east pads, whose inner edge is 20 um from the core.
  Where a row's rail-to-ring via stack lines up with a pad's c2p pin, its
  Metal2 landing overlaps that pin (out_clk at y 404.46 um, for example).
  The router's own check did not count the pin inside the pad. The gap
  between core and pads must grow to clear the ring.

How the pass was run
--------------------

Each stage ran through ``make`` in a build folder of its own and was then
moved to ``build/pixel_aggregator``. Two scripts changed after their stage
had run, in form only: ``shift_hold.tcl`` took its mode set-up from
``scenes.tcl``, and ``grt.tcl`` lost the antenna and fill steps that moved to
``route.tcl``. Those stages were not rerun (``make -o``), so a clean
``make signoff`` repeats them with the committed scripts and may place a few
hold buffers differently. Detailed routing ran twice: the first run reached
0 violations and was lost in its antenna round, as above.
