Twelfth full pass: gate clones, late capture of the summary registers, second repair at global routing
======================================================================================================

The second full pass of the release 1.1 back end, and the second attempt
at the release's targets (run record *Clock plan trials*, second attempt):

* clock gates cloned for far groups of their registers (the accumulator
  pipeline gates of banks 1 and 3), against the late tail that left the
  own check ``clock_plan`` open in the eleventh pass;
* three buffer stages in front of the clock pin of each bank's free-search
  summary register, against the logic limit of the eleventh pass's worst
  setup path;
* a second setup repair at global routing on the routes that the router
  updated after the first.

The RTL, the constraints and every stage up to the reset trees are those of
release 1.0, and the ECO stage is the eleventh pass's.

How it was run
--------------

``git clone`` of commit 7ea6e8a into a folder of its own on an empty build
folder, then ``make signoff`` (started 21:12) at the Makefile's thread
counts (12 for detailed routing and the ECO stage, 4 for every other
stage, 10 for the sign-off run). At 21:46, 13 minutes into detailed
routing, the run was stopped, the clone was fast-forwarded to commit
267bc0b (the second repair at global routing), and ``make signoff`` was
started again at 21:50. The stamps hold each input's sha256, so it reran
the stages from global routing on; every earlier stage's inputs are the
same at both commits, and their outputs are those of the first start. The
sign-off run read the flow of 267bc0b.

.. code-block:: text

   stage             end    minutes
   1_synth.v         21:13     1.2
   7_place.odb       21:15     1.9 (floorplan to placement)
   8_1_reset.odb     21:20     5.1 (scan chains and reset trees)
   8_2_cts.odb       21:24     3.5
   8_3_hold.odb      21:25     1.0
   9_1_grt.odb       21:57     7.2 (second start, 21:50)
   9_2_route.odb     22:45    48.1
   9_3_eco.odb       23:35    49.2 (2 rounds)
   9_final.odb       23:35     0.2

Clock stage
-----------

The clone rule cloned two gates: bank 1's accumulator pipeline gate for
28 of its registers in bank 0's channel, 853 um from the other 47, and
bank 3's for 29 in bank 2's channel, 800 um from the other 46. The late
capture put 12 stages in front of the four summary registers. The clock
stage's report (placement parasitics with the fitted RC):

.. code-block:: text

   tap                 pins slow min slow max     mean   spread fast min fast max
   crossbar            1090    3.315    3.872    3.566    0.557    1.238    1.448
   bank0               1271    3.051    3.819    3.533    0.768    1.150    1.445
   bank1               1190    3.070    3.904    3.572    0.834    1.161    1.474
   bank2               1321    3.115    3.887    3.525    0.773    1.175    1.468
   bank3               1218    3.102    3.832    3.515    0.730    1.171    1.450
   north_west           139    3.604    3.770    3.623    0.166    1.364    1.430
   north_east            78    3.595    3.738    3.614    0.143    1.363    1.419
   south_west           599    3.290    3.886    3.526    0.596    1.246    1.475
   south_east           983    3.033    3.752    3.522    0.719    1.152    1.422

The latest pins below the bank 1 and bank 3 taps read 3.904 and 3.832 ns
(eleventh pass 4.212 and 4.112), and the spreads 0.834 and 0.730 ns (1.097
and 0.949). Over all core_clk pins the arrival runs from 1.876 to 3.904 ns
at slow (mean 3.380 ns). Setup after the stage's repair reads -0.01 ns
(TNS -0.02 ns) where the eleventh pass read -0.14 ns.

Global and detailed routing
---------------------------

Global routing had no overflow after 10 extra iterations and
6,310,620 um of wire. Its first repair reached -0.005 ns on its own
estimate and read -0.49 ns (TNS -5.32 ns) once the router had updated the
repaired nets; the second repair took 11 resized cells and 5 buffers and
read 0.00 ns (TNS 0.00, hold -0.26 ns over all scenes) after its update.
The repair stops at zero slack: the twelve worst core_clk endpoints at
func_slow stood within 0.02 ns of it.

Detailed routing ended with 0 violations after two rounds of antenna
repair. The routed database reads -0.332 ns on 10 endpoints at slow on
the ECO stage's extraction, 0.332 ns below global routing's figure (the
target is 0.3), and hold -0.093 ns at fast on 19 endpoints (eleventh
pass -0.439 and -0.350 ns). The worst routed endpoint is the point store's
``window_start[15]``: its last gate, an sg13g2_a22oi_1, drives a net of
0.15 pF at global routing (slew 1.91 ns, 1.49 ns of delay, slack
+0.05 ns) and of 0.19 pF once routed (slew 2.47 ns, 1.96 ns). A weak gate
on a long net turns a few tens of fF into half a nanosecond; the first
repair's loss at global routing was of the same kind (an sg13g2_o21ai_1
driving 0.16 pF to the point builder's ``entry_pixel[2]``, 465 um from
its load). Where these nets run was not read. Nothing before the ECO
stage bounds such a net while its path meets timing.

ECO stage
---------

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -0.332   -0.332    -0.981      10    0.007   -0.093    0.007   -0.093     19     0     6     13      0      0       0     1.7
   1       -0.011   -0.011    -0.011       1    0.094   -0.051    0.094   -0.051      7     0     1      8      0    197     535    26.6
   2        0.123    0.123     0.000       0    0.146    0.047    0.192    0.047      0     0     0      7      0     24      86    20.7
   the database is round 2's (the fewest setup, hold, slew and capacitance misses, then the best setup slack)

Round 1 buffered 11 slow drivers on failing paths (among them the
a22oi_1 and o21ai_1 above) and resized or buffered 6 drivers of pins over
a limit, and added 197 cells (eleventh pass 289). Round 2 buffered 2 more
slow drivers and put delay cells in front of six port-register inputs
for hold at fast (-0.051 to -0.010 ns). Each round's repair reached
+0.110 and +0.162 ns on its estimates of the nets it changed, and the
routed results read 0.121 and 0.039 ns lower. Round 2 met every class
that sign-off judges and the setup goal, so the stage stopped there.

Against the release's targets on the stage's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Required
     - This pass
     - Eleventh pass
   * - routed setup against global routing after repair
     - within 0.3 ns
     - 0.332 ns (missed)
     - 0.199 ns
   * - ECO round kept, with no miss
     - at most 2
     - 2 (met)
     - 4
   * - setup at slow
     - at least +0.10 ns
     - +0.123 ns (met)
     - +0.090 ns
   * - hold at fast
     - at least +0.03 ns
     - +0.047 ns (met)
     - +0.032 ns

Whole sign-off run
------------------

Run by ``make signoff`` (``signoff run signoff/pixel_aggregator.toml
--record -j 10``) from 23:45 to 00:59, with the eleventh pass's three
rows of ``signoff/pending``. Its verdict:

.. code-block:: text

   SIGNOFF FAIL pixel_aggregator (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  goals        6 of 7 items passed
           fail pending/setup_margin_ns: nothing fails under the pending row
                pixel_aggregator:goals:setup_margin_ns: remove the row
           setup_margin_ns 0.12311 (at least 0.1), hold_margin_ns 0.04659 (at least 0.03)
   PASS  slack        39 of 39 items passed
           setup/func/slow_1p08V_125C  0.12311 ns, bank 2's reserve_valid to summary_upper_free
           hold/func/fast_1p32V_m40C   0.046813 ns, port 1's event_previous[1] to framing_evt
           hold/shift/fast_1p32V_m40C  0.04659 ns, port 3's framing_toggle to its event synchronizer
           output_setup +0.24338 ns (out_frame), output_hold +0.13072 ns at fast (out_data[4])
   PASS  clocks       fe_clk port skew 0.24676 ns slow, 0.13728 ns fast; clock-pin slew 96.511 ps at typical
   PASS  electrical   no slew, capacitance or fanout pin over
   PASS  ir           0.347% VDD, 0.377% VSS
   PASS  power        48.30 mW (typical, workload)
   PASS  equiv, rtl   every register's next state, clock and reset proved (9,933 and 9,970 registers)
   PASS  drc, lvs, routing, antenna, gatesim, bench, mutants, coverage, size, placement, grid, crossings

The only failing item is the pending row for the setup goal, written after
the eleventh pass, which the goal no longer needed: every goal passed. The
row is removed (``signoff/pending`` of the commit that records this pass).
With it removed, ``signoff run --only bench,size,parasitics,slack,goals``
on the same build (SIGNOFF FAIL as a partial run, since ``die_area_um2``
is measured by a check that it left out) passed ``setup_margin_ns`` and
``hold_margin_ns`` and had no pending error. The whole run was not
repeated with the row removed.

The worst setup path (``runs/twelfth_pass_paths.txt``) is again the free
search's: bank 2's ``reserve_valid`` into its ``summary_upper_free``,
whose clock pin now arrives 0.31 ns after its leaf buffer's output
through the three late-capture stages (11.043 ns against 10.732 ns at
slow). Its slack equals the ECO stage's last round (+0.123 ns), as does
hold at fast (+0.047 ns, port 1's ``event_previous[1]`` into
``framing_evt``, both on core_clk).

Views and own checks
--------------------

``make signoff`` stopped after the failing sign-off run (its recipe's shell
stops at the first failing command), so ``make views``, ``make checks``
and ``make hashes`` were run by hand in the clone on the same build, with
``signoff/pending`` as committed with this record. ``make views`` wrote and
read back every view; the models lie within 0.148, 0.124 and 0.123 ns of
the flat chip at slow, typical and fast. Own checks:

.. code-block:: text

   floorplan        pass
   utilization      pass  floorplan 51.97%, final 63.46%
   port_clocks      pass  fe_clk insertion up to 2.706 ns slow, 1.081 ns fast, largest spread 0.198 ns
   clock_plan       open  tap means 0.202 ns apart at slow (bound 0.15); every insertion, spread and lead inside
   flow_targets     open  routed -0.332 against 0.000 ns at global routing, ECO round 2 kept with 0 misses
   pad_current      pass  worst 10.7 mA against 299.7 mA
   scan_shift       pass  8 chains of 1241 to 1242 flops
   reset_unknowns   pass

``clock_plan`` on the final layout and sign-off parasitics:

.. code-block:: text

   tap           pins     min     max    mean  spread      (slow_1p08V_125C)
   crossbar      1090   3.452   4.023   3.684   0.571
   bank0         1271   3.071   3.853   3.565   0.782
   bank1         1190   3.070   3.917   3.571   0.848
   bank2         1321   3.171   3.973   3.579   0.802
   bank3         1218   3.183   3.933   3.598   0.751
   north_west     139   3.613   3.784   3.635   0.171
   north_east      78   3.620   3.749   3.634   0.129
   south_west     599   3.499   4.349   3.767   0.851
   south_east     983   3.214   4.007   3.707   0.792
   tap means 0.202 ns apart (bound 0.15)

   SRAM lead at slow 0.255 to 0.330 ns, at fast 0.099 to 0.123 ns;
   fast insertion at most 1.642 ns, spread at most 0.336 ns

The gate clones took the late tail away: the latest pins below the bank 1
and bank 3 taps read 3.917 and 3.933 ns (eleventh pass 4.715 and
4.857 ns). The tap means, 0.111 ns apart at the clock stage, ended
0.202 ns apart: the south taps came 0.24 and 0.19 ns later than the clock
stage's placement estimate, the crossbar's 0.12 ns and the bank taps 0.00
to 0.08 ns. Why the south
branch gained more was not read.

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
   29f55f55c0d2f6d0 8_2_cts.odb
   779d260ed31dee06 8_3_hold.odb
   be239f25f2dd2876 9_1_grt.odb
   1c05981e5c0b312d 9_2_route.odb
   ec60b62d205fc6fc 9_3_eco.odb
   6d8a63c64a0ecb13 9_final.odb
   e33ff7599a92d3fb 9_final.gds

Up to ``8_1_reset.odb`` these are the eleventh pass's (and the tenth's).
``8_2_cts.odb`` and ``8_3_hold.odb`` equal the scratch trial's of commit
7ea6e8a, and ``9_1_grt.odb`` the scratch trial's of the second repair,
which ran at three threads where the pass ran at four. The first start's
global routing (commit 7ea6e8a) wrote d0e9d65bbc2e5bc6, the trial's
file of that commit.

The Makefile's ``signoff`` recipe now catches each step's failure, so that
the views and the own checks run after a failing sign-off run, as its
comment said they would.
