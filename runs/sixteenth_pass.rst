Sixteenth full pass: output window, tap means and ECO rounds judged after routing
==================================================================================

This pass lays out the same RTL as the fifteenth (eviction by age) with an
ECO stage that reads, one corner at a time, what the routed layout does to
the output link's window and to the core clock's tap means, and trims both
(review rows L8 to L10), in one ``make signoff`` from a clean checkout.

The ECO changes
---------------

* ``flow/eco_corner.tcl``, one session per corner with only that corner's
  Liberty, the func constraints and the round's scaled extraction, writes
  each link register's worse output check (setup at slow, hold at fast) and
  each core clock tap's and SRAM feed's mean arrival. The stage's own
  session cannot time the link outputs, since with both corners loaded the
  forwarded clock mixes them.
* The window's misses and its shortfall against the goals count with the
  round's figures, in the choice of round and in the stopping rule.
* Each round re-chains the clock offset of a link register whose worse check
  is less than 0.05 ns above its goal; chains are resized or lengthened,
  never shortened.
* The first round puts sg13g2_buf_2 stages in front of every tap (and its
  SRAM feed) more than three quarters of a stage below the latest tap.
* ``repair_design`` runs only for a pin over its limit whose driver the
  targeted resize or buffer step left.

Trials on the fifteenth pass's routed database
----------------------------------------------

Since the clock stage of this pass writes the same database as the
fifteenth pass's (the stage outputs up to ``9_2_route.odb`` have the same
sha256, below), the ECO stage was tried first on the fifteenth pass's
``9_2_route.odb``, in a scratch build folder outside the repository:

* Commit 3bab343: round 1 read -0.015 ns at slow, hold +0.004 ns at fast,
  output window +0.127 / +0.128 ns and tap means 0.131 ns apart. Round 2's
  detailed routing then crashed in pin access (signal 11 in
  ``FlexGCWorker::initDesign``). That round's lane trim had destroyed
  offset cells of a database that the session had already routed; no
  earlier ECO stage had removed a cell. The trim now only resizes cells and
  adds cells in front of them (eb73d02).
* Commit eb73d02 stopped at its first trim (ODB-0370: a pin of a
  dont_touch offset cell disconnected). Mended in e1a491d, and a scratch
  script then ran both trims on that database without routing (longer,
  resized and unchanged chains), clean.
* Commit e1a491d ran the whole stage: round 2 met every goal and was kept.
  The rounds table is the same as this pass's below, figure for figure.

How it was run
--------------

``git clone`` of commit e1a491d into an empty folder, then ``make signoff``
at 00:46, which ran every stage from synthesis, the whole sign-off run with
``--record -j 10``, ``make views``, ``make checks`` and ``make hashes``.
Nothing was copied in and the run was not restarted. The trial of e1a491d
ran beside it until 01:35, so the stages up to the ECO stage took longer
than in the fifteenth pass.

.. code-block:: text

   stage             end    minutes
   1_synth.v         00:47     0.9
   7_place.odb       00:48     1.6 (floorplan to placement)
   8_1_reset.odb     00:53     4.5 (scan chains and reset trees)
   8_2_cts.odb       00:58     4.8
   8_3_hold.odb      00:58     0.7
   9_0_slow.odb      01:01     3.0 (trial global route, 681 outputs buffered)
   9_1_grt.odb       01:06     5.1
   9_2_route.odb     01:57    50.9
   9_3_eco.odb       02:32    34.4 (2 rounds)
   9_final.gds       02:40     8.2
   sign-off run      03:37    57   (-j 10, the DRC decks throughout)
   views, checks     03:45     8

The whole ``make signoff`` took 2 h 59 min.

Clock stage and global routing
------------------------------

The same as the fifteenth pass's, output for output: tap means within
0.086 ns on placement parasitics, the trial global route at -2.97 ns with
681 outputs buffered, global routing -0.11 ns after its repairs.

Detailed routing and the ECO stage
----------------------------------

Detailed routing ended with no violation and no antenna net, at -0.302 ns
at slow, 0.192 ns below global routing after repair.

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout antenna router  added changed  win_su  win_ho    taps minutes
   0       -0.302   -0.302    -1.040       7   -0.158   -0.167   -0.158   -0.167     22     0    10     20       0      0      0       0  -0.028   0.105   0.236     2.5
   1       -0.019   -0.019    -0.019       1    0.114    0.004    0.130    0.004      0     0     0     21       0      0    137     322   0.139   0.123   0.131    17.1
   2        0.145    0.145     0.000       0    0.114    0.046    0.155    0.049      0     0     0     21       0      0     21      66   0.242   0.119   0.131    14.6

win_su and win_ho are the output window's worst setup at slow and hold at
fast, taps the spread of the tap means at slow, each read one corner at a
time on the stage's scaled extraction.

On the routed database, read one corner at a time, the window had
-0.028 ns of setup at slow (``rise_stage[5]``, the fifteenth pass's
``out_data[5]``) and the tap means lay 0.236 ns apart (north-east tap
3.441 ns, south-west 3.676 ns). Round 1 put 16 stages in front of seven
taps and five SRAM feeds (two each for bank 2 and the two north taps, one
for banks 0, 1 and 3 and the south-east tap), and chose new offsets for
``rise_stage[5]`` (sg13g2_dlygate4sd3_1 to sg13g2_buf_1 and
sg13g2_dlygate4sd1_1) and ``rise_stage[8]`` (``out_frame``; to sg13g2_buf_1
and sg13g2_dlygate4sd2_1). ``repair_design`` did not run: the ten SRAM
outputs over their capacitance limit were buffered by the targeted step.
The round read -0.019 ns on one endpoint, hold +0.004 ns at fast, the
window +0.139 / +0.123 ns and the tap means 0.131 ns apart. Round 2 gave
``rise_stage[6]``, ``rise_stage[7]`` and ``fall_stage[5]`` new offsets,
buffered two slow drivers on paths under the goal and mended five hold
endpoints, and met every goal: setup +0.145 ns, hold +0.046 ns, window
+0.242 / +0.119 ns. The stage stopped there and kept round 2.

Sign-off
--------

``signoff run signoff/pixel_aggregator.toml --record -j 10``, the whole
run, on the pass's GDS:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  goals        6 of 6 items passed
           setup_margin_ns 0.14455 (at least 0.1), hold_margin_ns 0.046042 (at least 0.03)
   PASS  drc          3 of 3 items passed, 3493 s
   PASS  lvs          24 of 24 items passed, 1291 s
   PASS  gatesim 24 of 24, bench 17 of 17, equiv, rtl, crossings 16 of 16, clocks, electrical,
         routing, antenna, grid, ir, power, size, placement, structure, macros, corners,
         parasitics, sdc, constrained, exceptions, coverage, mutants, design
   SIGNOFF PASS pixel_aggregator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup path at slow runs from the crossbar's ``chip_time[7]`` to
``chip_time[15]`` (+0.145 ns); hold at fast is +0.046 ns (func; shift
+0.049 ns). ``make board-timing`` on the final netlist and these
parasitics gives the output window: setup +0.242 ns at slow
(``out_data[5]`` at the rising ``out_clk``; +0.274 ns at the falling edge)
and hold +0.119 ns at fast (``out_data[5]``, rising edge), the figures that
the ECO stage read for its round 2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sixteenth pass
     - Fifteenth pass
   * - setup at slow (sign-off)
     - +0.145 ns
     - +0.0037 ns (output window; core_clk +0.153 ns)
   * - output setup at slow, output hold at fast
     - +0.242 ns, +0.119 ns
     - +0.0037 ns, +0.125 ns
   * - hold at fast
     - +0.046 ns (func), +0.049 ns (shift)
     - +0.049 ns
   * - IR drop, VDD and VSS
     - 0.39%, 0.40%
     - 0.39%, 0.40%
   * - power at typical, workload
     - 50.7 mW
     - 50.7 mW
   * - cell area at sign-off
     - 1,378,850 um2
     - 1,379,270 um2
   * - logic cells at sign-off (synthesis)
     - 62,869 (62,990)
     - 62,869 (62,990)
   * - fe_clk port skew at slow
     - 0.302 ns
     - 0.299 ns

Views and own checks
--------------------

``make views``: every view reads back, and the models lie within 0.149,
0.153 and 0.143 ns of the flat chip at slow, typical and fast.

.. code-block:: text

   PASS utilization: floorplan 52.85% (plan 52, 51 to 53%), final 64.74%
   PASS port_clocks: fe_clk insertion up to 2.717 ns at slow (bound 3.3), 1.086 ns at fast (bound 1.35),
        largest spread 0.162 ns in link rise data at slow (bound 0.3)
   PASS clock_plan: slow: tap means 0.131 apart, SRAM lead 0.278 to 0.372; fast: tap means 0.049 apart, SRAM lead 0.107 to 0.155
   PASS flow_targets: routed setup -0.302 ns against -0.110 at global routing, ECO round 2 kept with 0 misses
   PASS pad_current: 8 supply pads, worst u_pad_vss_south 11.1 mA against 299.7 mA
   PASS scan_shift: 8 chains of 1273 to 1274 flops, 1658 shift cycles with 33 non-scan inputs at random,
        every measured length as listed, no mismatch
   PASS reset_unknowns: 11 outputs over 200 core cycles (1500 samples) from 300 core cycles after reset,
        every sample 0 or 1
   floorplan: pass

Tap means at slow after routing (``clock_plan``): crossbar 3.595, banks
3.656, 3.595, 3.726 and 3.705, north 3.681 and 3.649, south 3.673 and
3.670 ns. The south branch still detours round the Metal4 column below the
hub, as in the fifteenth pass (same routed database); the stages in front
of the early taps take up the difference instead. Bank 2's tap, with two
stages for a gap of 0.194 ns, is now the latest, 0.131 ns after banks 1 and
the crossbar.

``make board-timing`` and ``make pinout`` ran on this pass's final
database after the sign-off run; the sheet's header says "with uncommitted
changes", the only change in the clone being the ``runs/signoff.csv`` that
the sign-off run had written. The pinout equals the fifteenth pass's file,
byte for byte.

Release run
-----------

``signoff run signoff/pixel_aggregator.toml --release -j 12`` in the
project's folder at commit 09b7182 (this pass's flow with the
``runs/signoff.csv`` that its ``--record`` run wrote), on this pass's
build, from 03:50 to 04:14:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  lvs          24 of 24 items passed, 1385 s
   PASS  goals        6 of 6 items passed
   PASS  record       28 of 28 items passed
   SIGNOFF PASS pixel_aggregator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules were not run in it ("this is a release of over
10,000 cells"); they ran, and passed, in the ``--record`` run.

What failed or was not checked
------------------------------

* Nothing failed. The sign-off run compares no locked limits in the clone
  (``lock`` not applicable there); the release run above compares them.
* The ECO trials ran on the fifteenth pass's routed database in a scratch
  folder; their databases and logs are not kept.
* The south branch's detour (review L7) is not removed; the tap trim
  compensates for it after routing.

Stage hashes (``make hashes``, first 16 hex digits):

.. code-block:: text

   1_synth.v        81e95b565b60b4da
   7_place.odb      cfc26059a8d31489
   8_1_reset.odb    827c6beec5885361
   8_2_cts.odb      b3e5c57fe077959c
   8_3_hold.odb     a44c56528421e548
   9_1_grt.odb      9484168c780a6cf1
   9_2_route.odb    4474e98a56e5dfed
   9_3_eco.odb      be5e0d389239f94c
   9_final.odb      345017acc91a339b
   9_final.gds      f4157b5a76de86eb

Every output up to ``9_2_route.odb`` has the fifteenth pass's sha256.
