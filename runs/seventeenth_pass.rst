Seventeenth full pass: core ring spaced for TM2.bR
==================================================

This pass lays out the same RTL as the sixteenth with the core ring changed
so that it keeps the kit's recommended rule TM2.bR, in one ``make signoff``
from a clean checkout, and runs a ninth own check, ``recommended_rules``,
on its GDS (review row V1). The errors case, which now runs its malformed
packets three times on each port (review row V2), is part of the pass's
bench.

The change
----------

In the sixteenth pass the core ring's north and south segments on
TopMetal2 were two lines 8 um wide, 2 um apart, from x = 332.72 to
2247.28 um: VDD from y = 333.32 to 341.32 um and VSS from 343.32 to
351.32 um in the south, VSS from 2230.42 to 2238.42 um and VDD from 2240.42
to 2248.42 um in the north, read from the power-grid stage's database of
that flow (commit a4855e5), rebuilt here before the change. TM2.bR asks for 5 um
beside a TopMetal2 line wider than 5 um over a parallel run of more than
50 um.

Commit 5b7b23d makes both rings 6.5 um wide and 5 um apart, with the same
4 um offset from the core, so the ring's outer edge stays 22 um outside the
core and the pads, the die and the straps keep their places. The power-grid
stage now draws VDD from y = 333.32 to 339.82 um and VSS from 344.82 to
351.32 um in the south (5.0 um apart), and the same in the north. The
straps keep their widths and places (the VDD straps end 1.5 um shorter,
at the narrower ring's edge); the narrower rings take fewer TopVia2 cuts
where a strap changes layer at its ring (28 instead of 42, and 22 instead
of 33 at the south VSS strap), which lowers the ``pad_current`` check's
limit for each strap from 299.7 to 202.5 mA (below).

How it was run
--------------

``git clone`` of commit 5b7b23d into an empty folder, then ``make gds`` at
21:03, which ran every stage from synthesis. While the clock stage ran,
the clone was fast-forwarded to commit 673ed7c, which changes the model,
the errors case, the own checks and the documents and no input of any flow
stage (the stage stamps hold their content). ``make signoff`` at 23:02 then
found every stage current and ran the whole sign-off run with ``--record
-j 10``, ``make views``, ``make checks`` and ``make hashes``. Nothing was
copied in and no stage was restarted.

.. code-block:: text

   stage             end    minutes
   1_synth.v         21:04     1.3
   7_place.odb       21:06     1.9 (floorplan to placement)
   8_1_reset.odb     21:11     4.9 (scan chains and reset trees)
   8_2_cts.odb       21:16     5.0
   8_3_hold.odb      21:17     0.8
   9_0_slow.odb      21:20     3.1 (trial global route, 674 outputs buffered)
   9_1_grt.odb       21:25     5.5
   9_2_route.odb     22:21    55.8
   9_3_eco.odb       22:53    32.1 (2 rounds)
   9_final.gds       23:02     9.0
   sign-off run      00:11    69   (-j 10, the DRC decks throughout)
   views, checks     00:21    10

The whole build and sign-off took 3 h 18 min.

Clock stage and global routing
------------------------------

Tap means within 0.086 ns on placement parasitics (3.554 to 3.640 ns at
slow), as in the sixteenth pass; the trial global route at -2.92 ns with
674 outputs buffered; global routing -0.07 ns after its repairs (sixteenth
pass -0.11 ns).

Detailed routing and the ECO stage
----------------------------------

Detailed routing ended with no violation; two antenna repair rounds took
the antenna nets from 28 to 4 to 0. Routed setup was -0.301 ns at slow,
0.231 ns below global routing after repair.

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout antenna router  added changed  win_su  win_ho    taps minutes
   0       -0.301   -0.301    -1.802      13   -0.137   -0.145   -0.137   -0.145     33     0    11     17       0      0      0       0   0.052   0.079   0.194     2.5
   1        0.078    0.078     0.000       0    0.110   -0.002    0.162   -0.002      2     0     0     18       0      0    151     357   0.073   0.119   0.071    18.9
   2        0.165    0.165     0.000       0    0.111    0.051    0.166    0.051      0     0     0     18       0      0     20      50   0.149   0.118   0.071    10.4

win_su and win_ho are the output window's worst setup at slow and hold at
fast, taps the spread of the tap means at slow, each read one corner at a
time on the stage's scaled extraction.

On the routed database the window had +0.052 ns of setup at slow
(``rise_stage[5]``) and the tap means lay 0.194 ns apart (north-east tap
3.452 ns, crossbar 3.620 and bank 3 3.646 ns). Round 1 put stages in front
of six taps (two for the north-east tap) and of the SRAM feeds of banks 0,
1 and 2 and the point store, buffered 2 slow drivers on failing paths and
11 SRAM outputs over their capacitance limit; ``repair_design`` did not
run. It read +0.078 ns, hold -0.002 ns at fast on two endpoints, and the
tap means 0.071 ns apart. Round 2 met every goal: setup +0.165 ns, hold
+0.051 ns, window +0.149 / +0.118 ns. The stage stopped there and kept
round 2.

Sign-off
--------

``signoff run signoff/pixel_aggregator.toml --record -j 10``, the whole
run, on the pass's GDS:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  goals        6 of 6 items passed
           setup_margin_ns 0.14901 (at least 0.1), hold_margin_ns 0.050628 (at least 0.03)
   PASS  drc          3 of 3 items passed, 3954 s
   PASS  lvs          24 of 24 items passed, 2028 s
   PASS  gatesim 24 of 24, bench 17 of 17, equiv, rtl, crossings 16 of 16, clocks, electrical,
         routing, antenna, grid, ir, power, size, placement, structure, macros, corners,
         parasitics, sdc, constrained, exceptions, coverage, mutants, design
   SIGNOFF PASS pixel_aggregator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup at slow is the output window: ``fall_stage[5]`` to
``out_data[5]``, +0.149 ns. Inside the core the worst path at slow runs
from bank 1's ``pick_group[0]`` to ``reserve_slot[0]`` (+0.165 ns). Hold
at fast is +0.051 ns (func: bank 3's accumulator ``charge[11]`` into its
slot table's ``A_DIN[36]``; shift +0.051 ns). ``make board-timing`` on the
final netlist and these parasitics gives the output window: setup
+0.149 ns at slow (``out_data[5]`` at the rising ``out_clk``; +0.175 ns
at the falling edge) and hold +0.119 ns at fast (``out_data[4]``, falling
edge).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Seventeenth pass
     - Sixteenth pass
   * - setup at slow (sign-off)
     - +0.149 ns (output window; core_clk +0.165 ns)
     - +0.145 ns
   * - output setup at slow, output hold at fast
     - +0.149 ns, +0.119 ns
     - +0.242 ns, +0.119 ns
   * - hold at fast
     - +0.051 ns (func), +0.051 ns (shift)
     - +0.046 ns (func), +0.049 ns (shift)
   * - IR drop, VDD and VSS
     - 0.43%, 0.45%
     - 0.39%, 0.40%
   * - power at typical, workload
     - 50.7 mW
     - 50.7 mW
   * - cell area at sign-off
     - 1,378,850 um2
     - 1,378,850 um2
   * - logic cells at sign-off (synthesis)
     - 62,869 (62,990)
     - 62,869 (62,990)
   * - fe_clk port skew at slow
     - 0.301 ns
     - 0.302 ns
   * - clock-pin slew at typical
     - 102.6 ps
     - not recorded here

The narrower rings raise the static drop by about 0.04 points on each rail,
against the 3% bound.

Views and own checks
--------------------

``make views``: every view reads back, and the models lie within 0.143,
0.153 and 0.149 ns of the flat chip at slow, typical and fast.

.. code-block:: text

   PASS utilization: floorplan 52.85% (plan 52, 51 to 53%), final 64.74% (+11.89 points, cell area +43.3%)
   PASS port_clocks: fe_clk insertion at the input registers up to 2.719 ns at slow (bound 3.3), 1.088 ns at fast (bound 1.35),
        largest spread 0.121 ns in link rise data at slow (bound 0.3)
   PASS clock_plan: slow: tap means 0.071 apart, SRAM lead 0.280 to 0.367; fast: tap means 0.034 apart, SRAM lead 0.108 to 0.142
   PASS flow_targets: routed setup -0.301 ns against -0.070 at global routing, ECO round 2 kept with 0 misses
   PASS pad_current: 8 supply pads, worst u_pad_vss_south 11.3 mA against 202.5 mA
   PASS scan_shift: 8 chains of 1273 to 1274 flops, 1658 shift cycles with 33 non-scan inputs at random,
        every measured length as listed, no mismatch
   PASS reset_unknowns: 11 outputs over 200 core cycles (1500 samples) from 300 core cycles after reset,
        every sample 0 or 1
   PASS recommended_rules: 0 markers in the kit's tables topmetal2, pad, mim, npnsubstratetie with the
        recommended rules on and in TM2.bR without shielding
   floorplan: pass

``recommended_rules`` took about 5 minutes on the GDS (the kit's deck for
its four tables, then ``checks/tm2_wide_space.drc``). With
``--plant-fault`` it judges a small layout of TopMetal2 lines 100 um long
(two 8 um wide and 2 um apart, as the old ring, and one 3 um wide 2 um
beside an 8 um one) and fails: the kit's TM2.bR marks the narrow line
only, and the script without shielding marks both pairs. The check was not
run on the sixteenth pass's GDS, which is not on this machine.

``make board-timing`` and ``make pinout`` ran on this pass's final
database after the sign-off run; the sheet's header says "with uncommitted
changes", the only change in the clone being the ``runs/signoff.csv`` that
the sign-off run had written. The pinout equals the sixteenth pass's file,
byte for byte.

What failed or was not checked
------------------------------

* Nothing failed. The sign-off run compares no locked limits in the clone
  (``lock`` not applicable there).
* No release run (``--release``) was made on this pass; release 2.0 is the
  sixteenth pass's layout, whose core ring has the 2 um spacing.
* The south branch's detour (review L7) is not removed; the tap trim
  compensates for it after routing.

Stage hashes (``make hashes``, first 16 hex digits):

.. code-block:: text

   1_synth.v        81e95b565b60b4da
   7_place.odb      86c3afbdf6751de7
   8_1_reset.odb    07873c78f68faf93
   8_2_cts.odb      21ef53e5c93147c1
   8_3_hold.odb     f3d40f5f1331e282
   9_1_grt.odb      17b03faebcb56dbf
   9_2_route.odb    dc2ba99e04079401
   9_3_eco.odb      a9822ba6f958c045
   9_final.odb      ffe92c40eb05097c
   9_final.gds      6a0435ecab6058c2

``1_synth.v`` has the sixteenth pass's sha256; every later output differs,
since the power grid is written into the database before placement.
