RTL mends at the pins: tests before and after, area and outline
===============================================================

Six defects of the release 1.0 RTL were found at the chip's pins (the last
at the ports of the output link and an ingress port): the release pointer
went back over released intervals, a point began two edges after a high
``out_ready`` sample, an interval reached after its due window waited until
chip time wrapped, a ``RELEASE_DELAY`` beyond about 16 intervals stalled the
store in light traffic, eviction took the slot after the last allocation
rather than the oldest waveform, and a soft reset could replay a point or a
packet across a clock crossing. Each got a test that fails on the unmended
RTL, and the RTL was mended at the cause. The specification, the interface
and the review table (rows S1 to S4, M1 to M3, R5) state the mended
behaviour.

Tests on the unmended RTL
-------------------------

The new tests sit inside the existing twelve bench runs, and the reference
model follows the mended rules. ``signoff run --only design,bench`` on the
RTL of commit 6324d5b with the new tests, and the unit benches (``make
unit-tests``), gave these first mismatches. Where an earlier mismatch in the
same run hid a test, the test was run alone as a case of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Defect and input
     - Run
     - First mismatch on the unmended RTL
   * - release pointer, flush on quiet input
     - sweep
     - ``point 17 is pixel 0x612 centroid 36492+0/16 ... late 0, expected ... late 1`` (alone)
   * - release pointer, ``RELEASE_DELAY`` raised with the store empty
     - order
     - ``point 52 is pixel 0x5d6 centroid 5337+0/16 ... late 0, expected ... late 1``
   * - ``out_ready`` begin rule
     - backpressure
     - ``point begins at the out_clk edge at 369332.9 ns with out_ready samples 0 at 369312.9 ns (edge before), 1 before that``
   * - due window, ``out_ready`` stall of about 36,000 ticks
     - backpressure
     - ``SPI read of register 0x1e gave 0x0006, expected 0x000c`` (alone)
   * - due window, ``RELEASE_DELAY`` 32767
     - latency
     - ``SPI read of register 0x1e gave 0x0010, expected 0x0013``
   * - due window, 500-tick header steps with ``out_ready`` low
     - backpressure
     - ``SPI read of register 0x1e gave 0x0006, expected 0x000c`` (alone)
   * - store reach, ``RELEASE_DELAY`` 128 in light traffic
     - workload
     - ``point 959 is pixel 0x8d5 centroid 16491+6/16 charge 379, expected ... 16492+11/16 charge 879`` (a packet dropped and the waveform split)
   * - eviction, p67 reopens its own slot
     - slots
     - ``point 18 is pixel 0x110 ... evicted 1, expected pixel 0x000 ... evicted 1`` (p68 evicted for p0)
   * - eviction, the sweep closes p15
     - ring
     - ``point 19 is pixel 0x040 ... evicted 1, expected pixel 0x000 ... evicted 1`` (p16 evicted for p0)
   * - crossing, core soft reset, write pointer synchronizer first
     - output_link unit bench
     - ``point 0x5a2122220678 left again with no point waiting, first sent as point 3``
   * - crossing, front-end soft reset, read pointer synchronizer first
     - output_link unit bench
     - ``point 0x5aa1aaaa1f78 accepted into a full FIFO while the front end is in reset``
   * - crossing, front-end soft reset, packet count synchronizer first
     - ingress_port unit bench
     - ``packet delivered again with none published: pixel 0x122, 8 samples, time 1020, first delivered as packet 3``

The unit benches hold one synchronizer's first flop at its old value over one
more edge, which a zero-delay simulation of the chip never shows. The other
five unit runs (the other order of each pair, and the ingress read position
on a core reset) pass on the unmended RTL and stay as guards. Without the
forced skew all eight pass on the unmended RTL. Two existing expectations
changed with the mended rules: in sweep, a probe sent after a flush for an
interval that the flush passed now leaves late, and in backpressure a point
of interval *k* + 16 is now stored beside the release of interval *k* and
leaves without the late flag. The output link unit bench's front-end reset
cases fill the link with five points, since the mended serializer holds one
point beside the four in its FIFO.

Tests on the mended RTL
-----------------------

On commit d090dd1 (all mends merged):

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 236 s
           note: survivor 2 (all): rtl/context_bank.sv:653: u_core.g_bank[1].u_bank.evict_issued is never reset
           note: survivor 3 (all): rtl/register_file.sv:66: u_core.u_registers.request_seen is never reset
           note: survivor 92 (control): rtl/ingress_port.sv:385: u_core.g_port[2].u_ingress.packet_available is never reset

``make unit-tests`` passes all eight unit runs, and the model's 41 unit
tests pass. The three surviving mutants are those of release 1.0.

Scratch simulations of the units alone, outside the repository, also
exercised each input of the defects at full size: 40,000 ticks of ``out_ready`` low at
``TICK_CYCLES`` 1 (all 24 stored points out within 50 us of the rise, 24 new
points on time), ``RELEASE_DELAY`` 128 with about six points an interval
(1,800 of 1,800 points out, none late), 2,030 points with ``out_ready``
moving 2 to 9 ns after the edge (no begin after a low sample), eleven reset
phases for each crossing, and random traffic against a model of the eviction
hand (797 and 325 evictions, no mismatch).

The eviction rule
-----------------

A first mend gave each slot an opened-lap bit and searched 256 bits from the
hand, so that a slot reopened in the hand's current lap waited for the next.
It added about 1,500 cells a bank and took the chip's netlist to 68,155
cells, over the 66,000 ceiling, and was dropped. The hand alone costs 27
cells for the chip. Its limit stands in the specification (*Slots*): a slot
reopened out of ring order ahead of the hand is evicted when the hand
reaches it, before older slots further round the ring. No bench run
distinguishes the two rules; the model's unit test covers the limit.

Area and outline
----------------

Synthesis of the chip (``make synth``) and of the point store alone (the
flow's synthesis script with the kit's Liberty):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - chip cell area (um2)
     - chip cells
     - point store (um2)
   * - release 1.0 (6324d5b)
     - 931,859
     - 60,225
     - 153,216
   * - link, crossing and eviction mends, store unmended
     - 943,362
     - 61,308
     - 153,216
   * - store mend with a 32-bit occupancy mask per bucket
     - 1,001,269 (floorplan)
     - 65,031
     - 215,442
   * - store mend with counts and a compaction pass (d090dd1)
     - see the thirteenth pass
     - see the thirteenth pass
     - 152,021

The floorplan sized the core at 52% of the netlist's own area, so the link
and crossing mends alone put the die at 2,585 um (6,682,225 um2, over the
6,680,000 um2 outline), and the occupancy masks at 2,615 um. The floorplan now
sizes the core from the frozen netlist's 931,952 um2 (``CORE_CELL_AREA``), so
the die stays 2,580 um with the pads and pinout of release 1.0, and the
utilization follows the netlist (52.30% with the store unmended).

What was not run
----------------

Gate-level simulation, equivalence, crossings and timing of the mended RTL
come with its full pass. The measurement of the first header after each
reset (interface, *Resets at the pins*) is an RTL simulation over 420 phase
points of the three clocks per reset, on port 0, with the pads and SRAMs
replaced by simple models; it was not repeated on a netlist.
