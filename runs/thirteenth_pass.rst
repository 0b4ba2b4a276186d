Thirteenth full pass: the mended RTL laid out
=============================================

The first layout of the RTL mended after release 1.0 (run record *RTL
mends at the pins*), with the back end of the release 1.1 attempts and the
outline of release 1.0.

How it was run
--------------

``git clone`` of commit d090dd1 into a folder of its own on an empty build
folder, then ``make signoff`` at 11:51 at the Makefile's thread counts. Two
faults of the flow showed on the way, and each was mended before the run
went on:

* The clock stage's setup repair strung 46 ``sg13g2_buf_1`` rebuffers in
  series in front of bank 3's crossbar ``busy`` flop (4.2 ns at slow), and
  no later repair removed them. The clock stage read -2.04 ns after hold
  repair and global routing -1.90 ns after its second repair, on that path.
  The run was stopped 31 minutes into detailed routing. Commit 2a1dc57
  takes such chains out after the repair and repairs again. The clock, hold
  and global-routing stages of 2a1dc57 ran from the pass's own
  ``8_1_reset.odb`` in a scratch folder at the stages' thread counts (4),
  and their databases went into the clone, whose stamps had been brought to
  2a1dc57. ``make signoff`` went on at 12:50 from detailed routing.
* The ECO stage stopped in its first round with ODB-0370: a slow driver on
  a failing path had the point store's input gate clone among its loads,
  and the new buffer could not take over the enable of a ``dont_touch``
  cell. Commit 5c69d38 frees the clock cells while those buffers are
  placed, the clone was brought to it, and ``make gds`` reran the ECO stage
  from 13:44.

The whole sign-off run takes about 75 minutes, most of it the kit's DRC
decks, which did not fit before the session's end. ``signoff run`` ran at
14:44 with every group but ``drc`` (``--only``, so its verdict is PARTIAL
and nothing was recorded), beside ``make views``.

.. code-block:: text

   stage             end    minutes
   1_synth.v         11:51     1.2
   7_place.odb       11:54     3.0 (floorplan to placement)
   8_1_reset.odb     11:59     5.1 (scan chains and reset trees)
   8_2_cts.odb       12:32     4.6 (2a1dc57, scratch folder)
   8_3_hold.odb      12:33     1.0 (2a1dc57, scratch folder)
   9_1_grt.odb       12:44    11.0 (2a1dc57, scratch folder)
   9_2_route.odb     13:42    52   (30 of detailed routing, then two antenna rounds)
   9_3_eco.odb       14:31    47   (5c69d38; round 1 kept, round 2 worse)
   9_final.gds       14:40     9

Synthesis and floorplan
-----------------------

.. code-block:: text

   standard cells     61078
   Chip area for module '\pixel_aggregator': 940965.757200
   floorplan: sized for cells 931952 um2 + macros 887144 um2 at 52% = core 3498262 um2 (netlist cells 941048 um2)
   floorplan: core 1870.56 x 1871.10 um (width at least 1800), utilization 52.23%
   floorplan: die 2580 x 2580 um, core origin (354.72, 355.32)

Release 1.0 had 60,225 cells and 931,859 um2. The die and the pads are
release 1.0's.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (slow, func)
     - setup WNS (ns)
     - TNS (ns)
     - note
   * - placement, ideal clocks
     - +0.102
     - 0
     -
   * - clock stage after hold repair, first start (d090dd1)
     - -2.04
     - -2.80
     - 46-buffer chain
   * - clock stage after hold repair (2a1dc57)
     - -0.38
     - -0.53
     - chain taken out
   * - global routing after the second repair, first start
     - -1.90
     - -2.86
     - chain
   * - global routing after the second repair (2a1dc57)
     - -0.55
     - -1.33
     - 0 overflow
   * - routed, extracted, before the ECO stage
     - -1.014
     - -4.109
     - 41 endpoints; hold -0.148 at fast
   * - ECO round 1 (kept)
     - -0.010
     - -0.010
     - 1 endpoint; hold +0.010 at fast
   * - ECO round 2
     - -0.383
     - -0.398
     - worse, so the stage stopped

After the chain was taken out, global routing's worst paths were the point
store's late decision (``selected_late``, -0.55 ns, its ``BUCKET_SHIFT``
fan-out into an ``sg13g2_nor2_2`` on 0.20 pF with a 1.3 ns slew) and a
point-builder sum (``entry_wsum[4]``, -0.48 ns, an ``sg13g2_o21ai_1`` on
0.26 pF with a 3.8 ns slew). Weak gates on long nets are again most of the
routed loss, which nothing bounds before the ECO stage while their paths
meet timing. The ECO's first round buffered such drivers and left bank 2's
``sweep_quiet`` at -0.010 ns. Its second round judged its changes on
placement estimates at +0.100 ns and read -0.383 ns once routed.

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -1.014   -1.014    -4.109      41   -0.120   -0.148   -0.120   -0.148     40     2     6     19      0      0       0     1.5
   1       -0.010   -0.010    -0.010       1    0.096    0.010    0.096    0.010      0     0     0     13      0    228     698    23.6
   2       -0.383   -0.383    -0.398       2    0.095    0.049    0.095    0.049      0     0     0     11      0     20      87    21.5

Sign-off without DRC
--------------------

``signoff run signoff/pixel_aggregator.toml --only`` every group but ``drc``
(``-j 11``, 14:44 to 15:11, LVS 25 minutes):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 69 s
           fail nets: 1 nets break an antenna rule: fe_port_link_leaf_1 on Metal2 at u_core.u_output_link.rise_stage[9]$_DFF_PN0_/CLK (ratio 413.22, at most 200.00)
   FAIL  slack        38 of 39 items passed, 149 s
           fail setup/func/slow_1p08V_125C: -0.009988 ns (at least 0), u_core.u_crossbar.chip_time[0]$_DFFE_PN0P_/Q to u_core.g_bank[2].u_bank.sweep_quiet$_DFFE_PN0P_/D; 1 of 21308 endpoints miss, by 0.009988 ns in all
   FAIL  goals        4 of 6 items passed, 0 s
           fail setup_margin_ns: -0.009988 (at least 0.1)
           fail hold_margin_ns: 0.009606 (at least 0.03)
   PASS  lvs 24 of 24, gatesim 24 of 24, bench 17 of 17, equiv, rtl, crossings 16 of 16, clocks, electrical,
         routing, grid, ir (0.36% VDD, 0.44% VSS), power (48.6 mW), size (61,134 cells), placement, structure,
         macros, corners, parasitics, sdc, constrained, exceptions, coverage, mutants, design
   SIGNOFF FAIL pixel_aggregator (not signed off): 24 passed; failed: antenna, slack, goals; not applicable: lock; not run: frozen, drc, rebuilt, levels, faults, record

Hold is met in every scene, worst +0.0096 ns at fast in ``shift`` (a scan
path into port 0's ``storage_row[16].entry[2]``) and +0.062 ns in ``func``.
The netlist passes every bench run at gate level, and the final netlist is
proved against synthesis and the RTL. ``runs/signoff.csv`` was not written,
since the run was not a whole sign-off.

``make views``: every view read back, the models within 0.124 ns of the flat
chip at fast. ``make checks``:

.. code-block:: text

   PASS utilization: floorplan 52.23% (plan 52, 51 to 53%), final 63.87% (+11.64 points, cell area +43.3%)
   PASS port_clocks: fe_clk insertion at the input registers up to 2.824 ns at slow_1p08V_125C (bound 3.3), 1.131 ns at fast_1p32V_m40C (bound 1.35), largest spread 0.210 ns in link rise data at slow_1p08V_125C (bound 0.3)
   FAIL clock_plan: slow: tap means 0.331 apart, SRAM lead 0.067 to 0.292; fast: tap means 0.148 apart, SRAM lead 0.046 to 0.109
   FAIL flow_targets: routed setup -1.014 ns against -0.550 at global routing, ECO round 1 kept with 1 misses
   PASS pad_current: 8 supply pads, worst u_pad_vss_south 10.8 mA against 299.7 mA
   PASS scan_shift: 8 chains of 1251 to 1252 flops, 1636 shift cycles with 33 non-scan inputs at random, every measured length as listed, no mismatch
   PASS reset_unknowns: 11 outputs over 200 core cycles (1500 samples) from 300 core cycles after reset, every sample 0 or 1
   floorplan pass

The south taps came late after routing again: south-west 3.701 ns and
south-east 3.677 ns on the mean at slow against 3.304 and 3.267 ns at the
clock stage, so the point store's SRAM lead fell to 0.067 ns and bank 2's to
0.138 ns (bound 0.15). Why the south branch gains about 0.4 ns in routing
was not read.

What failed and what is next
----------------------------

* The antenna miss sits on a link clock leaf that the ECO stage rerouted.
  The stage runs two diode passes after each round's routing and keeps the
  round whatever they leave; its first round ended with 2 violations by the
  router's own check. A round should count antenna violations as not routed
  clean, or run diode passes until none is left.
* The setup miss (-0.010 ns) and the hold goal (+0.0096 ns) need one more
  ECO round that holds; the second round's changes read +0.100 ns on
  placement estimates and -0.383 ns routed.
* The routed loss (-0.55 to -1.014 ns) is again weak gates on long nets. A
  slew bound on every path before detailed routing is the next idea, as
  after the twelfth pass.
* DRC was not run on this GDS.

Stage hashes (``make hashes``, first 16 hex digits):

.. code-block:: text

   228e96af641c3431 1_synth.v
   d1fb30e0b1e69cd0 7_place.odb
   5ed3309b0ece5b3e 8_1_reset.odb
   28584ec5967500be 8_2_cts.odb
   1caa89458c1b8ba9 8_3_hold.odb
   bdca30ef9c8f0b41 9_1_grt.odb
   6da8664a66004f76 9_2_route.odb
   5f9cf7c21285e9d1 9_3_eco.odb
   f4fdf2eebccd4a48 9_final.odb
