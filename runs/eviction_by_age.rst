Eviction by age: tests before and after, cells and a pilot layout
=================================================================

The eviction hand took victims in ring order, and ring order is the order of
age only while every slot opens in ring order. A slot reopened by its own
pixel, a slot freed by the sweep and reused, and the slot that the hand
skipped because it was still being written back each left a young waveform
ahead of older ones. The mend keeps the bank's oldest waveform in a lead
register (specification, *Slots*; review rows E1 to E5).

Tests on the hand RTL
---------------------

The three failing inputs were added to existing cases, one per run, each on
its own bank, with every waveform that an eviction could take carrying
charge. ``signoff run --only bench`` on the RTL of commit 7d10a21: nine runs
pass, three fail.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Run
     - Input
     - First failing point
   * - slots
     - p5 reopens its slot (bank 0)
     - point 8 is pixel 0x014 (p5's new waveform, start T+15), expected
       0x018 (p6, start T+12)
   * - ring
     - a slot freed by the sweep and reused (bank 1, starts across the
       16-bit wrap)
     - point 24 is pixel 0x461 (the new pixel in slot 4), expected 0x015
       (p5)
   * - spacing
     - the oldest waveform written back when a new pixel arrives (bank 3)
     - point 76 is pixel 0x807 (the slot after it), expected 0x803 (the
       oldest, with all 17 samples)

Tests on the mended RTL
-----------------------

On the RTL of commit a8aa65b with the new cases:

.. code-block:: text

   python3 -m pytest -q tests       47 passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     lines 99.449 % (1444 of 1452), branches 97.746 % (607 of 621)
   PASS  mutants      28 of 30 caught, 19 of 20 in control logic

The surviving mutants are the release's three, each a lost reset
(``evict_issued``, ``request_seen``, ``packet_available``). A first mutant
run with the eviction cases on bank 2 alone left two survivors in bank 3's
lead logic (the sign of the start difference stuck, and the lap count's
condition inverted); with the cases spread over all four banks both are
caught by the spacing run.

The assertion ``evict_oldest_check`` was seen to fail: on a copy of the RTL
whose ready ignores the lead, the slots and ring runs stop on it
(``Assertion failed in ...g_bank[2].u_bank.evict_oldest_check``).

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Synthesis
     - Standard cells
     - Area (um2)
   * - hand RTL (fourteenth pass)
     - 61,078
     - 940,966
   * - first form: a lead and a separate lap search, both compared by age
       against chip time
     - 67,590
     - not kept
   * - one lead register, starts compared by their difference
     - 62,683
     - 959,131
   * - the same, sweep offers registered in the check cycle
     - 62,934
     - 962,460

The first form was over the 66,000-cell ceiling. Folding the search into the
lead and comparing two starts by their 16-bit difference removed four
subtractors and two comparators a bank.

Pilot layout
------------

A clone of commit 9c02873 (lead without the registered sweep offer, clock
plan and global routing of the fourteenth pass) was taken to global routing.
Before repair the clock stage's worst endpoint was bank 2's
``oldest_start[10]`` at -1.656 ns, behind the sweep's age test, hold test
and offer select in one cycle. The offer is now registered (commit
a8aa65b). At global routing the worst path was the point store's late
decision, -1.618 ns after the routing's repairs: the launch register's
clock came 0.62 ns after the capture's (south taps late), and an
sg13g2_o21ai_1 drove 87 fF at 1.31 ns of slew.

The same clone with the slow-driver buffering of commit 1bcecd8 (outputs
over 1.0 ns of slew at slow on a trial global route get an sg13g2_buf_4):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup at slow, global routing
     - Without
     - With (575 buffered)
   * - before repair
     - -4.89 ns
     - -1.29 ns
   * - after the first repair
     - -2.46 ns
     - -0.30 ns
   * - after the second repair
     - -1.62 ns
     - -0.05 ns

The first attempt put the buffers in inside the global-routing stage, and
``repair_design`` then stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` (also after a second full global route), so the
buffering runs in a script of its own.

What was not run
----------------

* No case fills the ingress FIFOs while evictions wait for a lap.
* No case has open waveforms whose starts lie 32,768 ticks or more apart,
  where the difference comparison no longer orders them.
* The pilot was not routed.
