Tenth full pass: make signoff from a clean checkout, slow path drivers buffered, hold mended, pad output buffered
===============================================================================================================

The ninth pass left setup at slow (-0.388 ns on 2 endpoints) and one pin
over its slew limit (the scan-enable pad's core-side output). After it the
ECO stage was given a step that buffers the slow gates of failing setup
paths (63ddb94). Before this pass it was also given a buffer behind a pad
whose core-side output is over its limit, and a delay cell in front of any
register input whose extracted hold slack stays under 0.02 ns after the
first round (811c1ba). This pass is the second ``make signoff`` from a clean
checkout.

How it was run
--------------

``git clone`` of commit 63ddb94 into a folder of its own on an empty build
folder, then ``make signoff`` (started 04:03). Commit 811c1ba (ECO stage
script and its settings in the ``Makefile``) was pulled into the clone at
04:54, while detailed routing ran and before the ECO stage began. The ECO
stage's script changes took effect, but the ``Makefile`` had already been
read by the running ``make``, so the new setting ``ECO_HOLD_MEND`` was not
in its environment: round 1 ran, and round 2 stopped on the missing
variable (``eco: round 2 stopped in repair: can't read
"::env(ECO_HOLD_MEND)"``), leaving round 1's database (setup -2.523 ns on
176 endpoints, 60 slew and 16 capacitance pins). That sign-off run was
stopped at 06:08, and ``make signoff`` was started again in the same clone
at 06:09, which reread the ``Makefile``; the ECO stage's stamp had changed
(``ECO_HOLD_MEND``), so the stage reran from the routed database, and
everything after it with it. Every stage before the ECO stage ran once, on
inputs whose contents are those of 811c1ba (the stamps hold each input's
sha256). Commit ddbf50b (``signoff/pending`` emptied, from the ECO stage's
figures) was pulled into the clone at 07:12, before the sign-off run
started. The pass is therefore the flow of commit ddbf50b.

Lesson for the next release run: a ``Makefile`` change cannot be pulled
into a running ``make``; only scripts that a stage reads when it starts can.

Synthesis to detailed routing
-----------------------------

Every stage up to global routing gave the ninth pass's figures. Detailed
routing ended with 0 violations. The routed database read -1.682 ns on 606
endpoints (ninth pass -1.863 ns on 602, eighth -2.014 ns on 606). Read
later: a clean rebuild of commit 377dc21 gave this pass's stage outputs
byte for byte up to ``9_final.odb``, so detailed routing does repeat. The
ninth pass had the same stage stamps and the same ``8_1_reset.odb``, but its
clock stage wrote a different ``8_2_cts.odb`` (9,032 bytes differ, the DEF
written from both is the same, the clock, hold and global-routing logs are
the same), and detailed routing went another way from there. Two reruns of
the clock stage from this pass's ``8_1_reset.odb`` gave this pass's file,
so the ninth pass's difference was not reproduced and its cause is not
known. First 16 hex digits of the sha256 of this pass's stage outputs:

.. code-block:: text

   71d327f56870fc45 1_synth.v       65fb1d9c5a498885 9_1_grt.odb
   a5d49884d425ba1d 7_place.odb     d3601a2abe4d9452 9_2_route.odb
   681cbd65a83b7ec7 8_2_cts.odb     d3cfc9b21d2cd33b 9_3_eco.odb
   c1c58d58df6db371 9_final.odb     febe85134652f43f 9_final.gds

The GDS differs from the rebuild's (``3712f23dfcef0e2a``) because its
library header carries the time it was written.

ECO stage
---------

.. code-block:: text

   round wns_core      wns       tns setup_n  hold_fs  hold_ff  hold_ss  hold_sf hold_n  slew   cap fanout router  added changed minutes
   0       -1.682   -1.682  -191.595     606   -0.599   -0.338   -0.599   -0.338    192   146    87     17      0      0       0     1.8
   1       -2.523   -2.523  -100.492     176    0.113   -0.029    0.113   -0.029      2    60    16     12      0    616    1943    35.5
   2        0.007    0.007     0.000       0    0.116    0.032    0.117    0.047      0     0     0      6      0     94     429    18.6
   3        0.036    0.036     0.000       0    0.116    0.046    0.117    0.046      0     0     0      6      0      2      23     9.6
   4        0.032    0.032     0.000       0    0.116    0.046    0.117    0.046      0     0     0      6      0      1      15     8.8
   the database is round 3's (the fewest setup, hold, slew and capacitance misses, then the best setup slack)

Round 1 buffered 52 slow drivers on failing paths, resized 32 drivers of
pins over their limits and buffered 85, and its repairs reached -0.232 ns
on their estimates; the routed result read -2.523 ns. Its worst path (read
in OpenSTA from the first start's round-1 database, identical figures) runs
from the configuration register ``u_registers.quiet_ticks[11]`` to
``sweep_quiet`` in bank 0 through ``fanout18763``, an ``sg13g2_buf_1`` that
the round's ``repair_design`` added and that drives 562 fF once routed
(3.5 ns of slew). Round 2 resized such drivers from the extraction
(13 resized, 8 buffered, 25 slow drivers buffered) and put delay cells in
front of the four register inputs whose extracted hold slack was under
0.02 ns:

.. code-block:: text

   eco: hold at u_core.u_resets.u_fe_soft_sync.first_stage$_DFF_PN0_/SCD -0.029 ns, setup 18.323 ns: sg13g2_dlygate4sd2_1 (hold_mend_0) in front of it
   eco: hold at u_core.g_port[1].u_ingress.held_data[0]$_DFF_P_/D 0.005 ns, setup 18.498 ns: sg13g2_dlygate4sd1_1 (hold_mend_1) in front of it
   eco: hold at u_core.g_port[1].u_ingress.held_data[1]$_DFF_P_/SCD 0.010 ns, setup 18.430 ns: sg13g2_dlygate4sd1_1 (hold_mend_2) in front of it
   eco: hold at u_core.g_port[1].u_ingress.held_data[1]$_DFF_P_/D 0.019 ns, setup 18.389 ns: sg13g2_dlygate4sd1_1 (hold_mend_3) in front of it

After round 2 no setup, hold, slew or capacitance item missed on the
stage's extraction; rounds 3 and 4 only moved the slack (fanout has no
sign-off limit, and the stage goes on while any figure gains). The
scan-enable pad's output was not over its limit in any round of this pass,
so the pad buffer step found nothing to do here (no ``pad_drive_buffer``
line in the log).

Experiments before the pass
---------------------------

Both were run in scratch folders, one round of the ECO stage each, on the
ninth pass's database after one round of the committed slow-path step
(setup +0.073 ns, hold -0.001 ns at fast on 2, slew 1):

.. code-block:: text

   pad output buffered (6 threads, 38 min)
     eco: u_pad_scan_en/p2c drives 6 loads through pad_drive_buffer_0
     routed    setup +0.050 ns; hold -0.001 ns at fast (2); slew 0, capacitance 0
   hold mended ahead of the repair (3 threads; the step let run in round 1)
     eco: 3 hold endpoints mended with delay cells (held_data[1]/SCD, held_data[1]/D, held_data[0]/D)
     routed    setup +0.010 ns; hold +0.034 ns at fast, 0 endpoints; slew 0, capacitance 0

Why the hold repair had not moved ``held_data[1]/SCD``: in a scratch
OpenSTA session on that database, ``repair_timing -hold`` found it at
-0.001 ns, buffered another load of the same net (the port register's
output), and then read the pin at +0.11 ns, because the net, now changed,
was judged from its placement estimate: clock-to-output 0.25 ns against
0.21 and wire 0.06 ns against 0.01 from the extraction. Once routed the pin
read -0.001 ns again. The mending step therefore runs ahead of the repairs,
while the extraction still describes the routed nets.

Whole sign-off run
------------------

Run by ``make signoff`` (``signoff run signoff/pixel_aggregator.toml
--record -j 10``) from 07:33 to 08:43, with ``signoff/pending`` empty. Its
verdict:

.. code-block:: text

   SIGNOFF PASS pixel_aggregator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  slack        39 of 39 items passed
           setup +0.036359 ns at slow, bank 3's sweep_slot[1] to its slot table's A_MEN
           hold +0.116 ns slow, +0.098 ns typical, +0.0457 ns fast (func and shift)
           output_setup +0.089 ns at slow (out_data[7]), output_hold +0.145 ns at fast (out_data[4])
           recovery +2.811 ns at slow, removal +0.059 ns at fast (spi_cs_n)
   PASS  electrical   19 of 19 items passed: no slew, capacitance or fanout pin over
   PASS  clocks       13 of 13 (clock-pin slew 129.35 ps at typical; fe_clk port skew
                      0.102 ns slow, 0.130 ns fast)
   PASS  drc 3 of 3 (70 minutes), lvs 24 of 24, grid, ir 2 of 2 (0.375% VDD, 0.386% VSS),
         power 5 of 5 (45.7 mW), routing 6 of 6, antenna, gatesim 24 of 24, bench 17 of 17,
         mutants 2 of 2 (93.3%, 95%), coverage (99.3% lines, 97.1% branches), rtl, equiv,
         structure, crossings, constrained, exceptions, sdc, corners, parasitics, macros,
         placement, size (60,160 cells), goals, design

The stage's own figures and sign-off's agree: setup +0.036 ns and hold
+0.046 ns at fast in both. ``lock`` is not applicable in the clone, which
has no copy of the locked limits beside it; the release run below, made in
the project's folder on the same build, compares it.

The lookup monitors gave 5 core cycles, shortest and longest, in every bank
on the RTL (bench), and in all 16 gate-level runs that print them (8 of the
final netlist, 8 of the synthesised netlist); line rate 100%.

Views and own checks
--------------------

``make views`` (about 4 minutes): every view read back; the netlist with
supplies links 177,537 instances and 4 supply nets; the Liberty models are
within 0.150 ns (slow), 0.155 ns (typical) and 0.167 ns (fast) of the flat
chip's port slacks. ``make checks``: floorplan (every rule, 36 of 36 port
registers within 150 um of their pads, 10 of 10 link lanes within 100 um),
utilization (51.97% at the floorplan, 63.65% final), ``port_clocks``
(fe_clk insertion up to 2.963 ns at slow and 1.183 ns at fast, largest
spread 0.208 ns), ``pad_current`` (worst 9.9 mA against 299.7 mA),
``scan_shift`` and ``reset_unknowns``: every item passes (8 chains of 1,241 to 1,242 flops shifted in exactly their listed lengths; 11 outputs, every sample 0 or 1 after reset).

Stage times of make signoff
---------------------------

From the time each stage's database was written (15 cores; detailed
routing and the ECO stage at 12 threads, every other flow stage at four,
the sign-off run at ``-j 10``; two ECO experiments, at six and three
threads, ran beside detailed routing and the first ECO start):

.. code-block:: text

   synthesis              1.3 min     clock trees        2.2
   floorplan, pads,                   shift hold         0.9
     macros, scan, grid   0.5         global routing     5.7
   placement              1.6         detailed routing  47.8
   scan stitching         1.5         ECO (4 rounds)    74
   reset trees            4.1         final database     0.2
                                      GDS                9.5
   sign-off run          70           views              4
   own checks             4

   first start, 04:03 to 05:08 (synthesis to detailed routing)   65 min
   ECO stage's first start, stopped (see above), 05:08 to 06:09   61 min
   second start, 06:09 to 08:51 (ECO stage to own checks)     162 min

Without the lost first ECO start, ``make signoff`` from a clean checkout
takes 3 h 47 min (65 + 162 minutes), inside one session.

Board timing and pinout
-----------------------

``make board-timing`` (1.8 minutes, in the clone on a clean tree at commit
b34902a) rewrote ``doc/board_timing_slacks.rst``: the link's checks per edge
are hold at the rising edge +0.197 ns (fast), setup at the falling edge
+0.089 ns (slow), hold at the falling edge +0.145 ns (fast), setup at the
rising edge +0.417 ns (slow). ``make pinout`` left ``doc/pinout.rst``
unchanged.

Release run
-----------

``signoff run signoff/pixel_aggregator.toml --release -j 12``, in the
project's folder at commit b34902a (this pass's flow with the
``runs/signoff.csv`` that its ``--record`` run wrote), with ``build``
pointing at this pass's build folder and ``--out`` a folder of its own, was
started at 08:46, after views and own checks had read the ``--record``
run's results, and ended at 09:16 (31 minutes; DRC 26 minutes, LVS 31, in
parallel):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          24 of 24 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS pixel_aggregator: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra DRC rules ran, and passed, in the ``--record`` run on the same
GDS. This is release 1.0, commit b34902a.
