Clock plan trials: core clock tree, fitted wire RC and Metal4 reserve, judged at global routing
==============================================================================================

Release 1.0 closed setup at slow only after four ECO rounds, from -1.682 ns
on the routed database, while global routing after repair had read
-0.15 ns. Three causes were read from its database:

* The tree builder put the SRAMs and the clock gates on a shallow tree and
  the registers on a deep one. Bank 3's slot table was clocked at 1.69 ns
  (early arrival) and the register that launched the worst path at 3.38 ns
  (late), so every path into an SRAM lost about 1.7 ns.
* The platform's wire RC underrates long nets. On the tenth pass's
  databases, global routing's estimate of wire capacitance was 0.66 times
  the sign-off extraction on nets over 50 fF, and Metal5 carries half the
  extracted capacitance per um (``runs/wire_rc_fit.txt``).
* Detours chosen by global routing. Of the nets on the 200 worst routed
  paths, 29 run more than twice their bounding box, and their guides are as
  long as their wires. Metal4 is the only free vertical layer through the
  bank channels and through the crossbar column between the SRAM rows, and
  its 0.15 reserve left it full there; every SRAM blocks Metal1 to Metal4.

Each trial below ran the clock, hold and global-routing stages from the
tenth pass's ``8_1_reset.odb`` (the same placement) in a scratch clone, at
four threads. Detailed routing was not run.

Global routing
--------------

Worst setup slack and total negative slack over all scenes (ns), before
and after the stage's repair, on the estimate that the stage uses.

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 21 21

   * - Trial
     - Wire RC
     - Metal4 reserve
     - Before repair
     - After repair
   * - tenth pass (tree builder's tree)
     - platform
     - 0.15
     - -1.87 / -169.85
     - -0.15 / -0.32
   * - tenth pass, Metal4 reserve only
     - platform
     - 0
     - -1.52 / -55.99
     - -0.09 / -0.20
   * - plan, south band fed from the trunk, repeaters every 240 um
     - platform
     - 0.15
     - -2.19 / -111.08
     - -0.16 / -0.26
   * - the same with the fitted RC and the tree builder's level balance
     - fitted
     - 0
     - -3.71 / -316.73
     - -0.21 / -0.56
   * - plan, south band from the hub, free registers raised, 240 um
     - fitted
     - 0
     - -3.41 / -349.38
     - -0.42 / -18.15
   * - the same with repeaters every 400 um (committed)
     - fitted
     - 0
     - -3.14 / -362.86
     - -0.24 / -1.67

The tenth pass's own ``9_1_grt.odb`` reads -1.98 ns on 1,317 endpoints at
func_slow on the fitted estimates (-0.149 ns on 9 endpoints on the
platform's), where its routed database read -1.682 ns on 606. The fitted
estimate is therefore about 0.3 ns pessimistic on the worst path and close
on the whole, where the platform's was 1.5 ns optimistic. The trials'
figures before repair are not comparable across the two estimates.

With Metal4 free, the guides longer than twice their bounding box (nets of
20 um and more) fell from 243 to 139, 6 of them in the channels against 40,
and the net of the ninth pass's worst path (``_19596_``) from a 245 um
guide to 86 um for pins 70 um apart. Total wire fell by 2.5%.

Channel track use
-----------------

Read on the tenth pass's ``9_1_grt.odb`` (global-routing capacity and use
per gcell) and ``9_2_route.odb`` (routed wire by layer). Metal2 and Metal4
are the vertical layers. With the 0.65 reserve, Metal2 used 15 of 15 tracks
in every channel gcell read; along the direct path of ``_19596_`` Metal4
used 12 to 15 of 15, 3 of them the reserve, and the VSS via stacks of the
grid take about 8 of every 80 Metal4 tracks. All 140 nets on Metal4 there
are local to bank 0's channel, so neither SRAM pin access nor the crossbar
buses crowd it. Cells cover 63 to 68% of each channel. The SRAMs obstruct
Metal1 to Metal3 whole and leave no vertical Metal4 track across them, so
the upper and lower banks meet only through the column between the SRAM
rows, where Metal4 used 13 to 15 of 15 and Metal2 14 to 15 of 15. Of the
nets that cross a bank SRAM row, 94 of 290 detoured (118 mm in all); of
those that cross the point store's row, 80 of 152. Inside the channels only
37 of 18,129 routed nets of 20 um or more run over twice their bounding box,
against 192 of 16,737 elsewhere. Dropping the Metal4 reserve was taken over
also lowering Metal2's to 0.5 (-0.01 ns after repair), because that reserve
protects pin access in the detailed router and the trial moved port 0's
hold at fast to -1.10 ns.

Clock stage
-----------

The first plan fed the south band from the trunk where it passes, which
left the south taps 1.3 ns early and needed up to 13 balance stages on
them. On the worst path at global routing a crossbar register clocked at
3.99 ns launched into a south-west register clocked at 3.21 ns, and the
common part of the two clock paths ended at 0.73 ns, so 0.12 ns of
pessimism came back where the plan with the south branch from the hub
shares 1.17 ns. Below a tap the tree builder hangs the clock gates on a
shallow tree and the free registers on a deep one, and the gated registers
still arrived 0.25 ns later on the mean. The tree builder's level balance
changed neither, and raising the free registers to the gated mean took 18
stages.

Repeaters every 400 um instead of 240 um took 0.47 ns off every insertion
and cut the repair's leftovers at global routing from -0.42 to -0.24 ns.
The committed plan's clock stage (``core_clock_report``, placement
parasitics with the fitted RC):

.. code-block:: text

   tap                 pins slow min slow max     mean   spread fast min fast max
   crossbar            1090    3.315    3.872    3.566    0.557    1.238    1.448
   bank0               1243    3.045    3.754    3.536    0.709    1.147    1.428
   bank1               1218    3.115    4.212    3.594    1.097    1.174    1.610
   bank2               1292    3.115    3.786    3.530    0.671    1.175    1.426
   bank3               1247    3.163    4.112    3.557    0.949    1.191    1.586
   north_west           139    3.604    3.770    3.623    0.166    1.364    1.430
   north_east            78    3.595    3.738    3.614    0.143    1.363    1.419
   south_west           599    3.290    3.886    3.526    0.596    1.246    1.475
   south_east           983    3.033    3.752    3.522    0.719    1.152    1.422

   SRAM clock lead over the bank's registers (means)
   bank0        slow 0.283 ns  fast 0.104 ns
   bank1        slow 0.359 ns  fast 0.129 ns
   bank2        slow 0.276 ns  fast 0.102 ns
   bank3        slow 0.334 ns  fast 0.121 ns
   point_store  slow 0.295 ns  fast 0.107 ns

The tap means lie within 0.108 ns at slow. The spread within a tap is the
gated groups' depth: bank 1's accumulator pipeline gate drives its
registers 11 levels below the pad, where the bank's free registers sit 8
levels down. The own check ``clock_plan`` passed on this database with
placement parasitics, and failed with bank 0's SRAM feed derated fivefold
(lead -0.264 ns at slow, -0.113 ns at fast).

Not done
--------

* The gated groups below a tap are not balanced against each other, so the
  spread within a bank reaches 1.1 ns at slow.
* The point store's logic still straddles its SRAM row (99 cells north of
  it), and 80 of 152 nets that cross the row detour. At global routing
  after repair, two of the three worst setup endpoints are the point
  store's ``target_interval`` registers (-0.22 and -0.21 ns), behind bank
  1's ``sweep_quiet`` (-0.24 ns).
* Hold at fast at global routing reads -0.55 ns at bank 1's accumulator
  registers, which the accumulator's gate clocks late (the tenth pass read
  -0.66 ns at bank 3's, and its ECO stage closed them).
* The fitted RC is used from the clock stage on. Placement keeps the
  platform's values, so that its result stays that of the tenth pass.

Second attempt: gate clones, late capture, second repair at global routing
--------------------------------------------------------------------------

The eleventh full pass (run record *Eleventh full pass*) missed the setup
goal at +0.090 ns and left ``clock_plan`` open. Its final layout gave both
causes:

* The late tail below the bank 1 and bank 3 taps (up to 4.715 and
  4.857 ns at slow, routed) was 19 and 9 registers of the accumulator
  pipelines, all behind the pipeline's clock gate. On the placement, 28 and
  29 of that gate's 75 registers (the ``arrival_data``, ``delay_data`` and
  ``aligned_data`` stages, which take the crossbar's sample outputs) stood
  in the bank to the north, 853 and 800 um from the rest, so one gated tree
  spanned both, with nets of 0.32 pF on its buffers.
* The worst endpoints at sign-off were the free search's
  ``summary_upper_free`` in banks 0 and 2 (+0.090 and +0.11 ns); every path
  that the register starts had 5.0 ns or more to spare, and its hold paths
  1.40 ns or more at slow.

Each trial below ran from the eleventh pass's ``8_1_reset.odb`` (which is
the tenth pass's) in a scratch clone at four threads, or three where
marked; detailed routing was not run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - Clock stage, after repair (placement)
     - Global routing, after repair
     - Latest clock pin below bank 1 / bank 3, slow, placement
   * - eleventh pass (committed plan of 45fac73)
     - -0.14 / -0.23
     - -0.24 / -1.67, hold -0.74
     - 4.212 / 4.112 ns
   * - gate clones (``CORE_CLOCK_SPLIT_REACH`` 400 um, ``CORE_CLOCK_SPLIT_SINKS`` 16)
     - -0.14 / -0.16
     - not run
     - 3.900 / 3.749 ns
   * - gate clones and late capture (3 stages), commit 7ea6e8a
     - -0.01 / -0.02
     - -0.49 / -5.32, hold -0.26
     - 3.904 / 3.832 ns
   * - the same with a second repair at global routing (three threads), commit 267bc0b
     - as above
     - 0.00 / 0.00, hold -0.26
     - as above

Figures are worst setup slack / total negative slack (ns) over all scenes.
The clone rule picked only the two pipeline gates: of the other gates with
a group in another region, none had 16 registers there more than 400 um
away (the next were bank 0's close-queue gates, 17 to 18 registers at
334 to 340 um, and the point store's index gate, 73 at 326 um). With the
late capture, bank 2's ``summary_upper_free`` was no longer the clock
stage's last miss, and on placement parasitics the worst setup endpoint of
the global-routing database rose from -0.08 ns (the eleventh pass's) to
+0.05 ns. The first repair at global routing reached -0.005 ns on its own
estimate; the router's update of the repaired nets then read -0.49 ns,
worst at the point builder's ``entry_pixel[2]``, whose path has an
o21ai_1 driving a load 465 um away (0.16 pF, 1.34 ns at slow). A second
repair on the updated routes took 11 resized cells and 5 buffers and left
no setup miss after its own update. ``clock_plan`` passed on the clock
stage's database with placement parasitics (tap means within 0.111 ns at
slow, SRAM leads 0.265 to 0.331 ns at slow and 0.110 to 0.134 ns at fast).
The twelfth full pass's clock and hold stages wrote the files of the
trial of 7ea6e8a byte for byte, its global routing at 7ea6e8a (first
start) that trial's file, and its global routing at 267bc0b the file of
the second-repair trial (run at three threads, the pass at four).

Toward a third attempt: wire length bound at global routing
-----------------------------------------------------------

In the twelfth pass, most of the routed loss sat on weak gates driving long
nets whose paths met timing at global routing (run record *Twelfth full
pass*). One trial from the twelfth pass's ``8_3_hold.odb`` (four threads)
gave the global-routing stage's ``repair_design`` a maximum wire length of
400 um. It buffered 848 nets with 1,328 buffers (+1.2% area) and resized
49 cells, and the first setup repair then ended at -0.544 ns on the
global-routing estimate against -0.005 ns without the bound: the tool
warned that a bound under 1,307 um adds wire delay (RSZ-0065), and the
buffers cost more on the failing paths than the bound saved. The trial
was stopped before the router's update and was not routed. A bound on the
slew of such nets, or a length bound near the tool's 1,307 um, was not
tried.
