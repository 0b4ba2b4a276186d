Fifth full pass: the clock tree's branch buffers, lane loads, two ECO rounds
============================================================================

The fourth pass's worst setup paths ran into the crossbar, whose clock came
late, and they carried hold delay cells that hold repair had put there for
that skew. This pass changes the clock stage at that cause, frees the clock
gates for hold repair, isolates far loads of the output link's lane
registers, and runs two ECO rounds. It ran on commit cfe9bdb, from the power
grid stage on: the build folder of the fourth pass was still there, and the
strap script's change (TopVia2 cuts left out beside the grid's own) reruns
every stage from the power grid.

What was read before the change
-------------------------------

On the fourth pass's routed database with its own extraction, at slow, the
worst path into ``u_crossbar.tick_count[0]`` is captured at 3.46 ns against
a launch at 2.78 ns, and two tree buffers carry most of the difference:

- ``clkbuf_3_4_0_core_clk_core_regs`` at (1806, 1686) um drives one load,
  ``clkbuf_3_4_1``, at (1806, 1969) um, north of the SRAM
  ``g_bank[2].u_pixel_table`` (y = 1830 to 1948 um), while both loads of
  ``clkbuf_3_4_1`` stand south of it, at y = 1610 and 1659 um. Both wires go
  round the macro: 1,002 um and 1,126 um routed for 283 um and about 360 um
  apart (read from the final DEF), 0.23 pF and 0.16 pF.
- ``clkbuf_6_36_0`` at (1568, 1550) um drives seven leaf buffers at
  y = 1,002 to 1,104 um (2,322 um of wire, 0.45 pF routed, 0.24 pF
  estimated from placement). The leaf behind it shows 0.71 ns.

Placement parasitics show little of this (the same path's capture clock
arrives at 2.96 ns estimated against 3.46 ns routed), so the clock stage's
own figures cannot judge a change here; only routing can.

Clock stage change
------------------

After the leaf buffers move to their sinks, every other tree buffer, from
the root down and in two passes, moves by the least amount that puts it in
the median range of its driver and its loads, when that is more than the
cluster diameter (100 um). Two other rules were tried on the clock stage
alone from the same placed database and dropped:

.. list-table::
   :header-rows: 1

   * - Rule
     - Buffers moved
     - Setup before repair (slow, placement)
     - Hold repair
     - Result
   * - none (fourth pass)
     - 0
     - -1.17 ns
     - 67 buffers, -0.28 ns left (RSZ-0064)
     -
   * - each tree buffer to the median of its loads, bottom up
     - 395
     - not reached
     - 1,500 endpoints at -1.42 ns; stopped (RSZ-3009)
     - dropped: it drags whole chains after their loads
   * - only the drivers of moved leaves, to their loads' median
     - 114
     - -1.09 ns
     - 315 buffers, met
     - dropped: it missed the buffer above, as it also drives a buffer
       added for far sinks
   * - median of driver and loads, bottom up
     - 264
     - -0.83 ns
     - 747 buffers, met
     - dropped: with one load, the median of two points is the farther
       one, so ``clkbuf_3_4_1``'s loads followed it north of the SRAM
   * - median range of driver and loads, root down, two passes (kept)
     - 196
     - -0.87 ns
     - 957 buffers, met
     - ``clkbuf_3_4_1`` to (1806, 1656) um, ``clkbuf_6_36_0`` to
       (1669, 1051) um

With the kept rule the mean core_clk arrival at placement fell from 3.025 to
2.936 ns at slow and every unit's mean fell; the crossbar's mean went from
3.035 to 2.847 ns. Hold repair at the clock stage stopped once on a clock
gate's enable (``RSZ-3009``: the gate is under dont_touch, so the repair
found no load to buffer): the gates are now free while hold repair runs,
at the clock stage and the shift-hold stage. The fourth pass's clock stage
had left 0.28 ns of hold unrepaired (RSZ-0064); whether for the same cause
was not checked.

Output link lanes
-----------------

The scan chain joins the link's lane registers one after another, and the
falling-edge register of ``out_data[5]`` drove the scan input of the clock
lane's register 764 um away (120 fF, 0.86 ns clock-to-output at slow
against 0.46 ns in the other lanes). The first ECO round now puts every load
of a lane register that lies more than 50 um away (``LANE_LOAD_REACH``)
behind a ``sg13g2_buf_2`` beside the register; 18 of the 20 lane registers
have such a load.

The ECO stage's first start stopped at once: ``LANE_LOAD_REACH`` was added
to the Makefile while ``make gds`` was already running, so the variable was
not in its environment. The stage was started again; 55 minutes were lost.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - power grid, with the supply straps
     - 0.3
     - 4 TopVia2 cuts left out beside the grid's own
   * - placement, scan stitching, reset trees
     - 7
     - as in the fourth pass
   * - clock trees, with the fe_clk port balance
     - 4
     - 196 branch buffer moves; 957 hold buffers; setup -0.05 ns, hold
       +0.05 ns on placement parasitics
   * - shift hold
     - 2
     - 731 hold buffers, for the front-end inputs against the tester's 0 ns
       in shift, which the fourth pass repaired only in its ECO round
   * - global routing with repair
     - 6
     - no overflow (Metal2 38.65%, Metal3 36.55%); setup -1.95 ns before
       repair, -0.264 ns (2 endpoints, TNS -0.3 ns) after
   * - detailed routing with antenna repair
     - 46
     - 0 router violations, 0 antenna violations
   * - ECO, two rounds (restarted once, see above)
     - 56
     - see below
   * - final database
     - 0.2
     - 64% utilization (2,231,816 um2 of cells)
   * - GDS with seal ring and fill
     - 11
     -

Detailed routing and the ECO rounds ran at 12 threads, every other stage at
four. Without the clock stage tried three times and the lost ECO start, the
stages from the power grid to the GDS took about 2 h 10 min; with synthesis
(6 minutes in the fourth pass) a ``make gds`` from an empty build folder
would take about 2 h 15 min.

ECO rounds
----------

The ECO stage's own extraction (the platform's nominal rules), at slow in
``func`` and at fast, before and after each round:

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -1.184   -1.184   -15.884      60   -0.200   -0.250   -0.200   -0.250    267    45    72     12      0      0       0     0.9
   1       -0.771   -0.771    -6.818      25    0.033   -0.134    0.033   -0.134     10     8     6      8      0    727    1857    30.8
   2       -0.794   -0.794    -3.650      16    0.101    0.025    0.101    0.025      0     9     4      7      0     64     201    23.8

Against the fourth pass's single round (-0.929 ns, TNS -19.46 ns, 60
endpoints, 37 slew and 24 capacitance pins), the routed database started
with a worse worst path (-1.184 ns against -0.979 ns) but a quarter of the
failing endpoints, and two rounds ended at -0.794 ns, TNS -3.65 ns and 16
endpoints, with hold met at both corners in both modes and 9 slew and 4
capacitance pins left. The second round gained TNS and the count but lost
0.023 ns on the worst path.

The worst paths before the first round (read on the routed database with
the stage's extraction) were no longer in the crossbar: they ran from
``u_crossbar.chip_time`` into ``u_point_store.target_interval`` through
weak drivers on long nets (a ``sg13g2_buf_2`` into 0.39 pF, 1.23 ns slew;
a ``sg13g2_nand3_1`` into 0.18 pF, 1.97 ns), which the rounds repaired.
After the first round the worst (-0.77 ns) runs from the configuration
register ``u_registers.bucket_shift[2]``, clocked at 2.67 ns through the
register file's gated clock, into ``u_point_store.window_hit[6]``, clocked
at 3.18 ns: through four fanout buffers and three hold delay cells
(2.3 ns of the path), with the capture branch behind
``clkbuf_4_2_1_core_clk_core_regs``, whose single 0.36 pF wire into the
moved ``clkbuf_5_4_0`` takes 0.56 ns. The clock stage moved that branch
buffer towards its loads, and nothing buffers the long wire into it:
``repair_clock_nets`` used its default limit of 1,471 um. That is the next
cause to take out (a limit near the buffer distance, 250 um, for the tree's
own wires).

Whole sign-off run
------------------

``signoff run signoff/pixel_aggregator.toml --record -j 10`` on the GDS of
this pass, 85 minutes (03:50 to 05:15), with ``signoff/pending``
rewritten beforehand from the ECO stage's figures. It wrote
``runs/signoff.csv``. Its verdict was SIGNOFF FAIL: DRC and clock-pin slew
failed, as their misses were new and had no row yet (rows were added
afterwards), and slack and electrical were open on the listed rows.

.. code-block:: text

   PASS  lock design size bench placement structure antenna grid crossings
         equiv coverage macros parasitics corners constrained exceptions sdc
         gatesim power routing ir mutants rtl lvs goals
   OPEN  electrical   13 of 19 items passed   slew 33 pins at slow (3.443 ns against 2.507),
                                              capacitance 9 at slow, 4 at typical (353.9 fF against 300)
   OPEN  slack        36 of 39 items passed   setup -1.1778 ns, 459 of 21142 endpoints, TNS -94.1 ns
                                              output_setup -0.311 ns (9 of 10), output_hold -0.193 ns at fast (9 of 10)
   FAIL  clocks       11 of 13 items passed   clock-pin slew 156.91 ps at typical, 3 of 9943 pins
   FAIL  drc          3 of 5 items passed     TV2.a 1, TV2.b 4 at (1218.8 to 1219.8, 344.6 to 345.6) um
   N/A   record       24 figures written to runs/signoff.csv

Figures of the run: power 45.70 mW at typical, IR drop 0.364% on VDD and
0.383% on VSS, hold +0.071 ns at slow and +0.025 ns at fast, fe_clk port
skew 0.314 ns at slow, mutants 93.3% and 95%, coverage 99.3% of lines and
97.1% of branches, LVS 24 of 24, 0 routing violations, 84,261 placed
cells. The bench and the gate-level runs gave a lookup of 5 core cycles in
every bank, shortest and longest.

With the clock-slew and TopVia2 rows added, ``signoff run --only
slack,clocks,electrical --out build/signoff_recheck5`` gave OPEN for all
three (SIGNOFF PARTIAL, as the other groups did not run). The DRC group was
not run again with the new row (its decks take over an hour), so that the
row covers the markers is not yet seen.

The figures against the ECO stage's own: setup -1.178 ns and 459 endpoints
(TNS -94.1 ns) at sign-off against -0.794 ns and 16 endpoints (TNS
-3.65 ns) on the stage's nominal extraction; 33 slew and 9 capacitance pins
against 9 and 4. The gap is larger than in the fourth pass (-1.08 against
-0.929 ns). On the worst path the hold delay cell ``hold19948``, which the
second round put on a net that sign-off reads at 170 fF, takes 1.64 ns at
slow with 1.08 ns of output slew. Sign-off's slow extraction uses the
flow's rules about 11% above nominal; that the stage repairs on nominal
parasitics with a 0.05 ns setup margin is the likeliest reason, and the
next pass should extract at the stage with the slow rules or take a larger
margin. This was not tried.

The worst setup path and the worst output hold path are in
``runs/fifth_pass_paths.txt``.

Against the fourth pass: hold stays met, the crossbar's paths are gone from
the worst, slew and capacitance misses fell from 63 and 38 pins to 33 and
9, IR drop fell to 0.364% and 0.383%, and the output hold miss fell from
-0.262 to -0.193 ns. Setup is 0.1 ns worse with more failing endpoints,
the output setup miss spread from 2 to 9 outputs (-0.311 ns), and the
clock-pin slew at typical now misses on 3 pins (156.9 ps): the leaf buffer
``clkbuf_4_13_0`` of bank 3's accumulator clock drives three sinks beside
it at (1659, 1179) um and, on the same net, the buffer added for its far
sinks, ``u_clock_local_71`` at (1600, 1731) um.

Own checks and views
--------------------

``make checks`` on the run's parasitics and currents (4 minutes):
floorplan, utilization (51.97% at the floorplan, 63.77% final),
``port_clocks`` (3.134 ns at slow, 1.255 ns at fast, largest group spread
0.077 ns), ``pad_current`` (9.8 mA at ``u_pad_vss_south`` against
340.2 mA), ``scan_shift`` (8 chains of 1,241 to 1,242 flops) and
``reset_unknowns`` all pass.

``make views`` built every view from the final database and read each back
(6 minutes): the GDS against the DEF, the netlist with supplies (177,535
instances, 4 supply nets), and the Liberty models within 0.239 ns (slow),
0.228 ns (typical) and 0.180 ns (fast) of the flat chip's port slacks, the
largest at ``out_ready`` each time. A first call with ``make -o`` on the
final database did not rebuild them (``-o`` counts the file as old, so the
views looked current); the plain call did.

Next steps
----------

- Buffer the tree's own long wires after the branch buffers move
  (``repair_clock_nets -max_wire_length`` near the buffer distance).
- Hang each far-sink buffer on the leaf's driver, not on the leaf.
- Repair in the ECO stage on parasitics closer to sign-off's slow
  extraction, or with a larger setup margin, and keep hold delay cells off
  long nets.
- The output window needs a structure that the timer traces as it works,
  or a lane delay that scales less between corners.
