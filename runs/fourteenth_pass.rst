Fourteenth pass: the mended RTL's ECO stage again
=================================================

The thirteenth full pass laid the mended RTL out and missed sign-off on
setup (-0.010 ns at slow), the hold goal (+0.0096 ns against +0.03 ns) and
one antenna net, all left by its ECO stage (run record *Thirteenth full
pass*). This pass reruns the ECO stage, with the fixes below, on the
thirteenth pass's routed database, and everything after it.

How it was run
--------------

``git clone`` of commit bd12172 into a folder of its own, with the
thirteenth pass's build folder copied in. The stage stamps hold the content
of each stage's scripts and settings, and only the ECO stage's had changed,
so ``make signoff`` at 16:25 started at the ECO stage: synthesis to detailed
routing are the thirteenth pass's (mended RTL of d090dd1, clock, hold and
global-routing stages of 2a1dc57). The first sign-off start was stopped
seven minutes in, since ``signoff/pending`` still held the rows of the
setup, hold-goal and antenna misses, which then stood over nothing. The
rows were taken out (commit eda4b07) and ``make signoff`` ran again at
17:28, from the sign-off run.

.. code-block:: text

   stage             end    minutes
   9_3_eco.odb       17:13    48   (round 1 32.1, round 2 14.9; 12 threads)
   9_final.gds       17:21     8
   sign-off run      18:27    58   (-j 10, the DRC decks throughout)
   views, checks     18:33     6

ECO stage
---------

The thirteenth pass's second round read +0.100 ns on placement estimates
and -0.383 ns once routed. Run again from that pass's round-1 database in a
scratch folder (7 threads), it read -0.317 ns, on the point store's
``spill_try``:

.. code-block:: text

   fanout7815/X         (sg13g2_buf_8)  0.201 pF  0.163 ns  0.184
   fanout18802/X        (sg13g2_buf_2)  0.203 pF  0.650 ns  0.580
   fanout18998/X        (sg13g2_buf_2)  0.214 pF  0.682 ns  0.784
   ...
   -0.317   slack (VIOLATED)

``fanout18998`` is the round's own: ``repair_design`` found 25
"capacitance violations" on its 20% margin and on placement estimates,
where the extraction found no pin over a limit, and put a second
``sg13g2_buf_2`` beside ``fanout18802`` that took over the same nine loads
(250 x 360 um). Both then drove 0.2 pF.

Commit bd12172 changes the stage:

* ``repair_design`` runs only while the extraction finds a pin over its
  slew or capacitance limit.
* From the second round, slow drivers (extracted slew over 0.8 ns) are
  buffered on every path under the +0.10 ns setup goal, not only on failing
  ones. The point store's ``selected_late`` (+0.075 ns after round 1) ran
  through an ``sg13g2_nor2_2`` on 0.21 pF with a 1.32 ns slew.
* A register input under 0.04 ns of hold (the +0.03 ns goal and 0.01 ns)
  gets a delay cell from the second round. The threshold was 0.02 ns,
  under the goal.
* Diode passes go on while the router's check finds an antenna violation,
  up to four, and what is left counts as a miss. The thirteenth pass ran
  two passes with no check after them.
* Rounds go on while sign-off would find a miss or either goal is short,
  and the best round is the one with the fewest misses, then the least
  shortfall from the goals.

The same round 2 from the same database (scratch folder, 12 threads) read
+0.126 ns setup, +0.049 ns hold and no antenna violation. In the pass:

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout antenna router  added changed minutes
   0       -1.014   -1.014    -4.109      41   -0.120   -0.148   -0.120   -0.148     40     2     6     19       0      0      0       0     1.9
   1       -0.010   -0.010    -0.010       1    0.096    0.010    0.096    0.010      0     0     0     13       0      0    228     698    32.1
   2        0.126    0.126     0.000       0    0.096    0.050    0.096    0.050      0     0     0     13       0      0     11      35    14.9
   the database is round 2's

Round 1 made the thirteenth pass's changes and took a third diode pass for
the one violation that its second left. Round 2 buffered two slow drivers
(bank 2's ``sweep_quiet`` path and the ``selected_late`` gate), put an
``sg13g2_dlygate4sd1_1`` in front of port 0's ``storage_row[16].entry[2]``
scan input, and ran the setup and hold repairs.

Sign-off
--------

``signoff run signoff/pixel_aggregator.toml --record -j 10``, the whole
run, on the pass's GDS:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  goals        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed, 3494 s
   PASS  lvs          24 of 24 items passed, 1345 s
   PASS  gatesim 24 of 24, bench 17 of 17, equiv, rtl, crossings 16 of 16, clocks, electrical,
         routing, grid, ir, power, size, placement, structure, macros, corners, parasitics,
         sdc, constrained, exceptions, coverage, mutants, design
   SIGNOFF PASS pixel_aggregator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

This verdict does not sign the mended RTL off. The requirements sign a
design off when one ``make signoff`` from a clean checkout rebuilds every
level to GDS, ECOs included, gives SIGNOFF PASS and the project's own
checks pass. In this pass synthesis to detailed routing were not rebuilt
(they are the thirteenth pass's), and the own checks ``clock_plan`` and
``flow_targets`` fail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fourteenth pass
     - Thirteenth pass
   * - setup at slow (goal +0.10 ns)
     - +0.126 ns (bank 1's ``pick_group[1]`` to ``reserve_slot[0]``)
     - -0.010 ns
   * - hold at fast (goal +0.03 ns)
     - +0.050 ns (func: bank 3's ``res_index[0]`` to its pixel table's
       ``A_BM[54]``; shift: +0.050 ns, port 1's ``port_data[3]`` to
       ``held_data[3]``)
     - +0.0096 ns
   * - output setup at slow, output hold at fast
     - +0.199 ns (``out_data[5]``), +0.127 ns (``out_data[7]``)
     - not recorded
   * - antenna
     - no net over the rule
     - 1 net (ratio 413)
   * - DRC
     - clean (863 rules and density)
     - not run
   * - LVS
     - 177,704 instances, 84,930 nets, 60 ports, clean
     - clean
   * - fe_clk port skew at slow, fast
     - 0.322 ns, 0.177 ns
     - not recorded
   * - clock-pin slew at typical
     - 100.2 ps
     - not recorded
   * - IR drop, VDD and VSS
     - 0.36%, 0.44%
     - 0.36%, 0.44%
   * - power at typical, workload
     - 48.6 mW
     - 48.6 mW
   * - cells (buffers and ties aside), cell area
     - 61,013; 1,348,530 um2
     - 1,348,300 um2

The run wrote ``runs/signoff.csv``. ``lock`` is not applicable in the
clone, which has no copy of the locked limits beside it.

Own checks
----------

``make views``: every view reads back, the timing models within 0.124,
0.129 and 0.156 ns of the flat chip at fast, typical and slow. ``make
checks``:

.. code-block:: text

   PASS utilization: floorplan 52.23% (plan 52, 51 to 53%), final 63.88% (+11.64 points, cell area +43.3%)
   PASS port_clocks: fe_clk insertion at the input registers up to 2.824 ns at slow_1p08V_125C (bound 3.3), 1.131 ns at fast_1p32V_m40C (bound 1.35), largest spread 0.208 ns in link rise data at slow_1p08V_125C (bound 0.3)
   FAIL clock_plan: slow: tap means 0.331 apart, SRAM lead 0.067 to 0.292; fast: tap means 0.148 apart, SRAM lead 0.046 to 0.110
   FAIL flow_targets: routed setup -1.014 ns against -0.550 at global routing, ECO round 2 kept with 0 misses
   PASS pad_current: 8 supply pads, worst u_pad_vss_south 10.8 mA against 299.7 mA
   PASS scan_shift: 8 chains of 1251 to 1252 flops, 1636 shift cycles with 33 non-scan inputs at random, every measured length as listed, no mismatch
   PASS reset_unknowns: 11 outputs over 200 core cycles (1500 samples) from 300 core cycles after reset, every sample 0 or 1
   floorplan pass

``flow_targets`` now meets its ECO target (round 2 kept with no miss); the
routed database, which this pass did not rebuild, stays 0.464 ns below
global routing. ``clock_plan`` reads as in the thirteenth pass, since the
clock tree is that pass's.

What failed or was not checked
------------------------------

* Synthesis to detailed routing were not rerun: they are the thirteenth
  pass's, whose clock, hold and global-routing stages ran in a scratch
  folder and were copied in. A ``make signoff`` from a clean checkout of
  this commit would repeat them, and has not been run.
* The routed database still reads 0.464 ns below global routing, and the
  south clock taps come late after routing (own checks ``flow_targets``
  and ``clock_plan``, in ``signoff/pending``). The cause of the second is
  read in the design review (L7): the south branch's second repeater
  drives a net that detours round the point store's even SRAM.
* The sign-off run compares no locked limits in the clone (``lock`` not
  applicable).

Stage hashes (``make hashes``, first 16 hex digits; up to
``9_2_route.odb`` the thirteenth pass's):

.. code-block:: text

   228e96af641c3431 1_synth.v
   d1fb30e0b1e69cd0 7_place.odb
   5ed3309b0ece5b3e 8_1_reset.odb
   28584ec5967500be 8_2_cts.odb
   1caa89458c1b8ba9 8_3_hold.odb
   bdca30ef9c8f0b41 9_1_grt.odb
   6da8664a66004f76 9_2_route.odb
   4e6f3bb45f870dc5 9_3_eco.odb
   6689d0cb48e83be1 9_final.odb
