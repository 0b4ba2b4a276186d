Fifteenth full pass: eviction by age, clock plan round the SRAM row, slow drivers buffered
==========================================================================================

This pass lays out the RTL with the eviction mend (the victim is the oldest
open waveform, run record *Eviction by age*), the re-planned core clock
trunk and south branch (review L7) and the buffering of slow drivers before
global routing, in one ``make signoff`` from a clean checkout.

How it was run
--------------

``git clone`` of commit 1bcecd8 into an empty folder, then ``make signoff``
at 20:20, which ran every stage from synthesis, the whole sign-off run with
``--record -j 10``, ``make views``, ``make checks`` and ``make hashes``.
Nothing was copied in and the run was not restarted.

.. code-block:: text

   stage             end    minutes
   1_synth.v         20:21     0.9
   7_place.odb       20:23     1.6 (floorplan to placement)
   8_1_reset.odb     20:27     4.1 (scan chains and reset trees)
   8_2_cts.odb       20:31     4.0
   8_3_hold.odb      20:31     0.7
   9_0_slow.odb      20:34     2.5 (trial global route, 681 outputs buffered)
   9_1_grt.odb       20:38     4.5
   9_2_route.odb     21:24    45.7
   9_3_eco.odb       21:57    33.2 (3 rounds)
   9_final.gds       22:05     7.6
   sign-off run      23:04    59   (-j 10, the DRC decks throughout)
   views, checks     23:12     8

The whole ``make signoff`` took 2 h 50 min.

Clock stage
-----------

On placement parasitics at slow the tap means lie within 0.086 ns (3.554
to 3.640 ns), and the SRAM leads are 0.304 to 0.395 ns at slow and 0.112
to 0.151 ns at fast. Over all 10,188 core_clk pins the arrival runs from
1.839 to 4.020 ns at slow (mean 3.422 ns).

Global routing
--------------

The trial global route read -2.97 ns at slow, and 681 outputs over 1.0 ns
of slew got a buffer. The stage's own global route then read -1.35 ns, its
repairs -0.13 and -0.11 ns (TNS -0.23 ns), with no overflow.

Detailed routing and the ECO stage
----------------------------------

Detailed routing ended with no violation and no antenna net. Its
extraction read -0.302 ns at slow, 0.192 ns below global routing after
repair (the fourteenth pass: 0.464 ns, the twelfth: 0.332 ns).

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout antenna router  added changed minutes
   0       -0.302   -0.302    -1.040       7   -0.158   -0.167   -0.158   -0.167     22     0    10     20       0      0      0       0     1.4
   1       -0.299   -0.299    -0.990      12    0.133    0.014    0.150    0.027      0     0     0      4       0      0    179     566    16.2
   2        0.050    0.050     0.000       0    0.147    0.049    0.150    0.049      0     0     0      4       0      0     10      47     8.0
   3        0.153    0.153     0.000       0    0.147    0.049    0.150    0.049      0     0     0      4       0      0      1      10     7.3

After routing the worst path ends at the crossbar's ``chip_time[15]``,
whose value fans out to the four banks' sweeps through chains of fanout
buffers. Round 1's repair ended at +0.022 ns on its estimates (hold mended
at 63 endpoints) and the routed round read -0.299 ns on the same endpoint.
Round 2 first buffered two sg13g2_buf_1 fanout buffers on that path (1.65
and 0.82 ns of slew), and met setup with no miss (+0.050 ns) but under the
+0.10 ns goal, so round 3 ran (one more buffer on a 0.88 ns slew) and was
kept at +0.153 ns, hold +0.049 ns. The own check ``flow_targets`` wants the
kept round to be at most the second, so it fails on the ECO part; its
routed-against-global-routing part (0.192 ns) is met.

Sign-off
--------

``signoff run signoff/pixel_aggregator.toml --record -j 10``, the whole
run, on the pass's GDS:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  goals        5 of 6 items passed
           fail setup_margin_ns: 0.003653 (at least 0.1)
   PASS  drc          3 of 3 items passed, 3499 s
   PASS  lvs          24 of 24 items passed, 1299 s
   PASS  gatesim 24 of 24, bench 17 of 17, equiv, rtl, crossings 16 of 16, clocks, electrical,
         routing, antenna, grid, ir, power, size, placement, structure, macros, corners,
         parasitics, sdc, constrained, exceptions, coverage, mutants, design
   SIGNOFF FAIL pixel_aggregator (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every core_clk path meets the goal: setup +0.153 ns at slow
(``sweep_slot[2]`` to bank 0's ``flush_clean``). The goal counts the output
window too, and ``out_data[5]`` has +0.0037 ns at slow against the fall
edge of ``out_clk`` (output hold +0.125 ns at fast). Against the fourteenth
pass's +0.199 ns on the same port, the link's rise trunk reaches
``rise_stage[5]`` 0.088 ns later (3.495 against 3.407 ns; its leaf buffer
drives 190 fF) and the fall trunk reaches the ``out_clk`` lane 0.089 ns
earlier (13.015 against 13.104 ns). The lane offsets are set at the clock
stage on placement parasitics, and the ECO stage does not see the window,
since the repair SDC makes the link's outputs false paths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fifteenth pass
     - Fourteenth pass
   * - setup at slow, core_clk
     - +0.153 ns
     - +0.126 ns
   * - output setup at slow, output hold at fast
     - +0.0037 ns, +0.125 ns
     - +0.199 ns, +0.127 ns
   * - hold at fast
     - +0.049 ns (func and shift)
     - +0.050 ns
   * - IR drop, VDD and VSS
     - 0.39%, 0.40%
     - 0.36%, 0.44%
   * - power at typical, workload
     - 50.7 mW
     - 48.6 mW
   * - cell area at sign-off
     - 1,379,270 um2
     - 1,348,530 um2
   * - logic cells at sign-off (synthesis)
     - 62,869 (62,990)
     - 61,013 (61,134)
   * - fe_clk port skew at slow
     - 0.299 ns
     - not read

Views and own checks
--------------------

``make views``: every view reads back, and the models lie within 0.149,
0.152 and 0.166 ns of the flat chip at slow, typical and fast.

.. code-block:: text

   PASS utilization: floorplan 52.85% (plan 52, 51 to 53%), final 64.75%
   PASS port_clocks: fe_clk insertion up to 2.721 ns at slow (bound 3.3), 1.087 ns at fast (bound 1.35)
   FAIL clock_plan: slow: tap means 0.231 apart, SRAM lead 0.280 to 0.381; fast: tap means 0.066 apart, SRAM lead 0.108 to 0.147
   FAIL flow_targets: routed setup -0.302 ns against -0.110 at global routing, ECO round 3 kept with 0 misses
   floorplan, pad_current, scan_shift, reset_unknowns: pass

``clock_plan`` improves on the fourteenth pass (0.331 ns, point store's
SRAM lead 0.067 ns) and every SRAM lead is now inside its bounds, but the
tap means are 0.231 ns apart, more than the 0.202 ns before the RTL mends.
The south-west tap reads 3.678 ns on the mean (3.640 at the clock stage)
and the north-east 3.447 ns (3.554). On the final database the trunk's
four nets are routed within 1% of their pin-to-pin length (the fourteenth
pass's first trunk net: 768 um routed against 427 um estimated). The south branch's first net
is routed 629 um against 413 um pin to pin, round a full Metal4 column
below the hub, and the south-west leg's next two nets 552 against 488 um
and 214 against 141 um. ``flow_targets`` meets its
routed-against-global-routing target for the first time on the mended RTL
(0.192 ns) and misses its ECO target (round 3 kept).

``make board-timing`` and ``make pinout`` ran on this pass's final
database after the sign-off run. The sheet's header says "with uncommitted
changes": the only change in the clone was the ``runs/signoff.csv`` that
the sign-off run had written. The pinout differs from the fourteenth
pass's in the chain lengths (1,273 or 1,274 flops a chain, 1,241 or 1,242
before) and in three scan functions that the stitching chose from the new
placement: pin 58 is now the scan input of the chain to ``out_data[6]``
(pin 60 before, now held), and the scan output at pin 44 comes from
``fe3_data[2]`` (``fe3_data[0]`` before). Their pads and every functional
pin are unchanged.

What failed or was not checked
------------------------------

* The sign-off goal ``setup_margin_ns`` (output window), and the own
  checks ``clock_plan`` and ``flow_targets``, as above; all three stand in
  ``signoff/pending``. No ECO or layout change was tried after the run.
* The sign-off run compares no locked limits in the clone (``lock`` not
  applicable), and no release run was made.

Stage hashes (``make hashes``, first 16 hex digits):

.. code-block:: text

   1_synth.v        81e95b565b60b4da
   7_place.odb      cfc26059a8d31489
   8_1_reset.odb    827c6beec5885361
   8_2_cts.odb      b3e5c57fe077959c
   8_3_hold.odb     a44c56528421e548
   9_1_grt.odb      9484168c780a6cf1
   9_2_route.odb    4474e98a56e5dfed
   9_3_eco.odb      47e620c6ab6a51fe
   9_final.odb      b276fdd145498b71
   9_final.gds      267a3bd809339fee
