Fourth full pass, to GDS and the whole sign-off
===============================================

The machine was replaced again, so the flow was rebuilt from an empty build
folder with ``make gds`` on commit e41ad84 (the third pass's scripts, with the
fe_clk port groups balanced 0.1 ns below the mean fe_clk arrival). This is
the first pass whose routing, ECO round, final database and GDS ran in one
chain, and the first judged by one whole sign-off run with ``--record``.

Stage times
-----------

Each stage ran from the stage before it on a machine with 15 cores. Times
are from the stage logs' dates. Detailed routing and the ECO round ran at 12
threads, every other stage at four.

.. list-table::
   :header-rows: 1

   * - Stages
     - Minutes
     - Result
   * - synthesis
     - 6
     - 60,160 logic cells, as before
   * - floorplan, pads, macros, scan, power grid
     - 0.3
     - as before
   * - placement
     - 1.5
     - core_clk +0.102 ns on placement parasitics, 2,082,650 um2 at 60%
   * - scan stitching
     - 1
     - 8 chains
   * - reset trees
     - 3
     - three trees, recovery and removal met in both modes with ideal clocks
   * - clock trees, with the fe_clk port balance
     - 2
     - port groups at 3.06 to 3.28 ns at slow against a mean of 3.17 ns
       (target 3.07 ns, 48 delay stages)
   * - shift hold
     - 1
     - 4 hold buffers
   * - global routing with repair
     - 5
     - no overflow (Metal2 38.84%, Metal3 36.66%, Metal4 19.85%, Metal5
       15.60%); setup -1.74 ns before repair, -0.146 ns (TNS -0.3 ns, 2
       endpoints) after
   * - detailed routing with antenna repair
     - 40
     - 0 router violations, 0 antenna violations
   * - ECO, one round
     - 33
     - see below
   * - final database
     - 1
     -
   * - GDS with seal ring and fill
     - 12
     - 297 cells streamed, metal fill 17 to 26% on Metal1 to Metal5

From an empty build folder to the GDS took 1 h 57 min (19:50 to 21:47).

ECO round
---------

The round's own extraction (the platform's nominal rules), at slow in
``func`` and at fast, before and after:

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -0.979   -0.979   -31.026     168   -0.337   -0.428   -0.337   -0.428    273    53    74     10      0      0       0     0.9
   1       -0.929   -0.929   -19.463      60    0.099    0.026    0.099    0.026      0    37    24      8      0    653    1576    33.0

The round closed hold in both modes at both corners and took the slew and
capacitance misses from 53 and 74 pins to 37 and 24, with the rerouting clean.
Setup gained only 0.05 ns.

Why setup gained so little: on the round's own extraction, the twenty worst
setup endpoints after the round are all in the crossbar (``chip_time`` 12,
``tick_count`` 8), and of the forty worst 28 are there, 5 in the banks and 7
in the point builder and point store. The worst, from
``u_registers.tick_cycles[0]``, passes seven ``sg13g2_dlygate4sd3_1`` hold
cells of 0.69 to 0.87 ns each at slow (5.5 ns of the path's 8.9 ns). Three
of them sit on the register's output, which drives the scan data input of
``u_crossbar.tick_count[9]`` as well as the tick logic: the register file's
gated configuration clock reaches its flops at 1.11 ns at fast, the
crossbar's at 2.03 ns, so the scan shift path needed hold delay, and hold
repair put it where the functional loads share it. The rest sit on the D
inputs of the crossbar's flops, for the same skew. Setup repair cannot
remove them (the round keeps buffers, since removing one from a routed net
stops the incremental router).

ECO experiment: functional loads in front of the hold delay (rejected)
----------------------------------------------------------------------

While sign-off ran, one ECO round was tried on a copy of this pass's routed
database (6 threads, 56 minutes) with a step ahead of the repairs: each
input on a hold cell's output that is not a scan data pin, and whose setup
slack on the extracted parasitics was under 0.2 ns, was moved onto the net
that feeds the hold chain. The first try chose the loads after the
incremental router had started, when the resizer's estimates stood in for
every net, and moved 40; the second chose them before it, and moved 75.

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout
   0       -0.979   -0.979   -31.026     168   -0.337   -0.428   -0.337   -0.428    273    53    74     10
   1       -0.864   -0.864   -32.113      95    0.059   -0.014    0.059   -0.014      7    45    28      9

Against the round in the chain (-0.929 ns, TNS -19.46 ns, hold met), the
worst slack gained 0.065 ns while the total and the count of setup misses
grew and seven hold misses were left. The worst path still ran behind the
same three hold cells: its functional load was not among those moved, and
why its slack did not select it in the four-scene session was not found.
Hold repair also gave delay back to functional paths that need it at fast.
The change was not committed. The cause to remove is the skew between the
two clock branches. Read from the sign-off run's worst path: the register
file's flops are clocked at 2.88 ns at slow, near the mean core_clk arrival
(2.95 ns), while ``u_crossbar.tick_count[0]`` is clocked at 3.65 ns. Its
leaf buffer ``clkbuf_leaf_390_core_clk_core_regs`` shows 0.76 ns, most of it
the wire from ``clkbuf_6_36_0_core_clk_core_regs``, whose net carries
499 fF: the clock stage moves each leaf buffer to the middle of its sinks,
and this leaf ended far from the tree point that drives it. The crossbar's
branch is late, not the register file's early. Read from the final
database: that driver stands at (1568, 1550) um and all seven of its loads,
leaf buffers moved to their sinks and one buffer added for far sinks, stand
at y = 1,001 to 1,104 um, 450 to 550 um away, and spread over 600 um in x.
The next pass should move each branch buffer towards its moved loads as
well, or buffer the long wires, and check the arrival spread of the leaves
before hold repair.

Whole sign-off run
------------------

``signoff run signoff/pixel_aggregator.toml --record -j 10`` on the GDS of
this pass, 80 minutes (21:53 to 23:13), most of it in the kit's DRC decks
(one deck alone took 61 minutes). It wrote ``runs/signoff.csv``. Its verdict
was SIGNOFF FAIL: the misses below, and eight rows of ``signoff/pending``
(hold in both modes at three corners, clock-pin slew, the run record) that
no longer had anything to cover. Those rows were removed, and a run of the
``slack`` and ``clocks`` groups alone with the new list (``--only
slack,clocks --out build/signoff_recheck``) gave OPEN and PASS.

.. code-block:: text

   PASS  lock design size bench placement structure antenna grid crossings
         macros equiv coverage parasitics corners constrained sdc exceptions
         power gatesim routing ir mutants rtl lvs goals
   OPEN  electrical   11 of 19 items passed   slew 63 pins, capacitance 38 pins at slow
   FAIL  slack        36 of 45 items passed   setup -1.0799 ns, 391 of 21142 endpoints, TNS -78.95 ns
                                              output_setup -0.278 ns (2 of 10), output_hold -0.262 ns at fast (9 of 10)
                                              6 stale hold rows
   FAIL  clocks       13 of 14 items passed   1 stale row (clock-pin slew 145.31 ps, met)
   OPEN  drc          3 of 5 items passed     TV2.a 3, TV2.b 12 at (1218.2 to 1220.5, 343.9 to 350.1) um
   FAIL  record       0 of 1 items passed     1 stale row; 20 figures written to runs/signoff.csv

Figures of the run: power 47.09 mW at typical (clock 17.60 mW), IR drop
0.42% on VDD and 0.59% on VSS, hold +0.077 ns at slow and +0.030 ns at fast
in shift, fe_clk port skew 0.248 ns at slow, clock-pin slew 145.3 ps at
typical, mutants 93.3% and 95%, coverage 99.3% of lines and 97.1% of
branches, LVS 24 of 24, 0 routing violations. The gate-level runs printed a
longest lookup of 5 core cycles in every bank.

The TopVia2 markers are the south VSS pad's strap: its via array to the VSS
ring was laid over a VSS stripe where the grid had already joined the stripe
to the ring, so three of its cuts overlap three of the grid's. The strap
script now leaves out positions within one pitch of an existing TopVia2 cut
(4 cuts at that strap; the power grid stage was rerun alone to see it).

The worst setup path and the worst output hold path of the run are in
``runs/fourth_pass_paths.txt``.

Own checks and views
--------------------

``make checks`` on the run's parasitics and currents: floorplan, utilization
(51.97% at the floorplan, 63.99% final), ``port_clocks`` (3.187 ns at slow,
1.280 ns at fast, largest group spread 0.079 ns), ``pad_current`` (8.1 mA
at ``u_pad_vss_north`` against 340.2 mA), ``scan_shift`` (8 chains of 1,241
to 1,242 flops) and ``reset_unknowns`` all pass. Its first run stopped
because the ``port_clocks`` row of ``signoff/pending`` had nothing to cover
any more; the row was removed. Balancing the port groups 0.1 ns below the
mean closed the bound that the second pass missed by 15 ps.

``make views`` built every view from the final database in 6 minutes and
read each back. Its KLayout read-back first failed, since the script did not
find the DEF's indented component lines; with that fixed, every check
passed. The Liberty models were within 0.225 ns (slow), 0.141 ns (typical)
and 0.221 ns (fast) of the flat chip's port slacks, the largest at
``out_ready`` each time.
