Eleventh full pass: make signoff from a clean checkout, core clock plan, fitted wire RC, Metal4 free
====================================================================================================

The first full pass of the release 1.1 back end (run record *Clock plan
trials*): the core clock tree of ``flow/core_clock.tcl``, estimates on the
fitted wire RC from the clock stage on, no global-routing reserve on Metal4,
and an ECO stage that goes on while setup at slow is under the release's
goal of +0.10 ns. The RTL, the constraints and every stage up to the reset
trees are those of release 1.0.

How it was run
--------------

``git clone`` of commit 45fac73 into a folder of its own on an empty build
folder, then ``make signoff`` (started 15:50) at the Makefile's thread
counts (12 for detailed routing and the ECO stage, 4 for every other
stage, 10 for the sign-off run). After the ECO stage and before the
sign-off run (started 18:27), the clone was fast-forwarded to commit
f789eb3, which adds the run records and the two rows of
``signoff/pending`` written from the ECO stage's figures; no stage input
changed (the stamps hold each input's sha256). Every stage up to the reset trees wrote the tenth pass's
file byte for byte, and the clock stage wrote the committed plan's trial
file byte for byte.

.. code-block:: text

   stage             end    minutes
   1_synth.v         15:51     1.2
   7_place.odb       15:53     1.8 (floorplan to placement)
   8_1_reset.odb     15:58     5.1 (scan chains and reset trees)
   8_2_cts.odb       16:01     3.5
   8_3_hold.odb      16:02     1.0
   9_1_grt.odb       16:09     6.7
   9_2_route.odb     16:59    49.7
   9_3_eco.odb       18:16    77.8 (4 rounds)
   9_final.odb       18:17     0.2

Clock stage
-----------

The tap means at slow lie within 0.108 ns (3.522 to 3.623 ns) on placement
parasitics, and the SRAM lead is 0.276 to 0.359 ns at slow and 0.102 to
0.129 ns at fast (the table in *Clock plan trials*, which this stage
repeats). Over all core_clk pins the arrival runs from 1.876 to 4.212 ns
at slow (mean 3.389 ns, 831 pins more than 0.3 ns after it), where the
tenth pass had 1.763 to 3.644 ns (mean 2.802 ns, 636 pins). Setup after
the stage's repair reads -0.14 ns on the fitted estimates (tenth pass
-0.05 ns on the platform's).

Global and detailed routing
---------------------------

Global routing had no overflow and 6,336,900 um of wire (tenth pass
6,502,989 um). Setup after its repair reads -0.24 ns (TNS -1.67 ns) on the
fitted estimates. Detailed routing ended with 0 violations after two rounds
of antenna repair, and its database reads -0.439 ns on 16 endpoints on the
ECO stage's extraction, 0.199 ns below global routing's figure, where the
tenth pass's read -1.682 ns on 606 endpoints, 1.53 ns below.

ECO stage
---------

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -0.439   -0.439    -1.491      16   -0.350   -0.234   -0.350   -0.234     62     9     7     13      0      0       0     1.9
   1       -0.112   -0.112    -0.186       2    0.127   -0.002    0.127   -0.002      2     0     0     10      0    289     722    30.4
   2        0.077    0.077     0.000       0    0.137    0.032    0.137    0.032      0     0     0      9      0     17      61    20.5
   3        0.083    0.083     0.000       0    0.136    0.032    0.137    0.032      0     0     0      9      0      0       4    12.4
   4        0.090    0.090     0.000       0    0.136    0.032    0.137    0.032      0     0     0      9      0      0       2    12.2
   the database is round 4's (the fewest setup, hold, slew and capacitance misses, then the best setup slack)

Round 1 buffered 9 slow drivers on failing paths and resized or buffered 8
drivers of pins over a limit, and added 289 cells against the tenth pass's
616. From round 2 on, two register inputs got a delay cell for hold
(``g_port[1]``'s ``held_data[0]/D`` at -0.002 ns and a port 0 FIFO entry's
``SCD`` at +0.019 ns). Round 2 met every class that sign-off judges. Rounds
3 and 4 ran for the setup goal and changed 4 and 2 cells. Each round's
repair reached +0.007, +0.082, +0.121 and +0.151 ns on its estimates of the
nets it changed, and the routed results read 0.119, 0.005, 0.038 and
0.061 ns lower.

Against the release's targets on the stage's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Required
     - This pass
     - Tenth pass
   * - routed setup against global routing after repair
     - within 0.3 ns
     - 0.199 ns (met)
     - 1.532 ns
   * - ECO round kept, with no miss
     - at most 2
     - 4 (missed: round 2 had no miss, at +0.077 ns)
     - 3
   * - setup at slow
     - at least +0.10 ns
     - +0.090 ns (missed)
     - +0.036 ns
   * - hold at fast
     - at least +0.03 ns
     - +0.032 ns (met)
     - +0.046 ns

The two misses stand in ``signoff/pending`` as the first attempt at each.

Whole sign-off run
------------------

Run by ``make signoff`` (``signoff run signoff/pixel_aggregator.toml
--record -j 10``) from 18:27 to 19:49, with the two rows of
``signoff/pending`` above. Its verdict:

.. code-block:: text

   SIGNOFF OPEN pixel_aggregator (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

   OPEN  goals        5 of 6 items passed
           fail setup_margin_ns: 0.090027 (at least 0.1) [open: ...]
   PASS  slack        39 of 39 items passed
           setup/func/slow_1p08V_125C  0.090027 ns, bank 0's reserve_valid to summary_upper_free
           hold/func/fast_1p32V_m40C   0.032048 ns, port 0's port_data[6] to held_data[6]
           output_setup  +0.21784 ns (out_frame), output_hold +0.13294 ns (out_data[4])
   PASS  clocks       fe_clk port skew 0.36437 ns slow, 0.19926 ns fast; clock-pin slew 97.186 ps at typical
   PASS  electrical   no slew or capacitance pin over
   PASS  ir           0.348% VDD, 0.360% VSS
   PASS  power        48.42 mW (typical, workload)
   PASS  drc, lvs, routing, antenna, gatesim, equiv, rtl, bench, mutants, coverage

The sign-off figures equal the ECO stage's last round (+0.090 and
+0.032 ns). The worst setup path (``runs/eleventh_pass_paths.txt``) runs
between two free registers of bank 0's tap: the launching clock arrives at
3.557 ns late, the capturing one at 3.152 ns early, and clock reconvergence
gives back 0.363 ns of that 0.405 ns, since the two share the trunk, the
hub, bank 0's branch and the first levels of the local tree. The path is
its logic, not the clock. The fe_clk port skew rose from 0.102 to 0.364 ns
at slow, inside its 0.6 ns bound; the port tree's scripts did not change,
and why it moved was not read.

Views and own checks
--------------------

``make views`` wrote and read back every view; the models lie within
0.148, 0.155 and 0.124 ns of the flat chip at slow, typical and fast. Own
checks (``make checks`` in the clone, ``clock_plan`` again in the
project's folder on the same build after a fix to the check):

.. code-block:: text

   floorplan        pass
   utilization      pass  floorplan 51.97%, final 63.54%
   port_clocks      pass  fe_clk insertion up to 2.730 ns slow, 1.090 ns fast, largest spread 0.203 ns
   clock_plan       open  bank 1 and bank 3: insertion up to 4.715 and 4.857 ns slow (bound 4.6),
                          spread 1.554 and 1.685 ns slow (bound 1.2); tap means 0.147 ns apart;
                          SRAM lead 0.246 to 0.407 ns slow, 0.096 to 0.146 ns fast
   flow_targets     open  routed -0.439 against -0.240 ns at global routing, ECO round 4 kept
   pad_current      pass  worst 10.7 mA against 299.7 mA
   scan_shift       pass  8 chains of 1241 to 1242 flops
   reset_unknowns   pass

In the clone, ``clock_plan`` could not run: OpenSTA crashed (signal 11
in ``pinArrival``) on the first pin property read after the SPEF, before
any timing graph stood, where the estimate run it had been seen with
builds the graph first. The check now times the design once before it
reads the SPEF, and its result above is from that run. Its tail in banks
1 and 3 grew by 0.5 to 0.7 ns from the clock stage to the final layout.
Which registers form it was read afterwards on this build: the
accumulator pipelines' registers behind one clock gate in two places
(*Clock plan trials*, second attempt).

Stage outputs (first 16 hex digits of each sha256, ``make hashes``):

.. code-block:: text

   71d327f56870fc45 1_synth.v
   b1c5b8f3380a3c92 2_floorplan.odb
   4c361741a83ad609 3_pads.odb
   f17c4ddd357f252c 4_macros.odb
   82a00b84c356e526 5_scan.odb
   a3813af9f0fa354e 6_pdn.odb
   a5d49884d425ba1d 7_place.odb
   e3571d5992bdf2e4 8_1_stitch.odb
   91ce2bb5317df03d 8_1_reset.odb
   4fbce7584163e77a 8_2_cts.odb
   5bbada3521e761a6 8_3_hold.odb
   b28bc4be1345e99b 9_1_grt.odb
   c83bf556523cfebf 9_2_route.odb
   fde79745e889e96e 9_3_eco.odb
   695ea379e82942a4 9_final.odb
   0855d9ca4e94e63c 9_final.gds
