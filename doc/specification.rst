==============================
Pixel aggregator specification
==============================

The pixel aggregator reads one 4,096-pixel tile of a liquid-argon TPC anode.
Four front-end ports deliver byte-wide packets of ADC samples. The chip merges
the samples of each pixel's waveform into one space point (pixel,
charge-weighted time centroid, charge) and sends the points out in time order
on a DDR byte link. Configuration, pedestals and counters are reached over SPI.

We build and sign off one flat level on IHP SG13G2. The chip top
``pixel_aggregator`` holds the 72-pad ring around the core ``aggregator_core``.
The core runs at 133 MHz on ``core_clk`` and contains ten single-port SRAMs.
The front end and the output link run at 50 MHz on ``fe_clk``.

What is seen at the pins and registers, and the outcome wherever two requests
meet, is given in *Pixel aggregator interface*.


Data flow
=========

A packet enters its port's ingress FIFO, which crosses it to ``core_clk`` and
hands it on only once the whole packet is in. The parser assembles the header
into the crossbar input register. The crossbar steers the packet by
``pixel[1:0]`` to one of four context banks, where a lookup finds the pixel's
open slot and the samples are added to its sums. Closed slots wait in a close
queue per bank for the point builder, which divides the sums into a centroid.
The point store sorts the points into time buckets and releases them in time
order to the output link.

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - Unit
     - Count
     - Clock
     - Job
   * - ``ingress_port``
     - 4
     - fe_clk, core_clk
     - port registers, framing, whole-packet admission, store-and-forward FIFO
       of ``INGRESS_DEPTH`` bytes, drop and framing-error events
   * - ``packet_parser``
     - 4
     - core_clk
     - header into the crossbar input register, then one sample a cycle
   * - ``crossbar``
     - 1
     - core_clk
     - 4x4 switch with a round-robin arbiter per bank, chip time
   * - ``context_bank``
     - 4
     - core_clk
     - pixel and slot tables, lookup pipeline, accumulator, write buffers,
       slot allocation, quiet sweep, close queue
   * - ``point_builder``
     - 1
     - core_clk
     - round robin over the close queues, centroid divider
   * - ``point_store``
     - 1
     - core_clk
     - reorder store of 16 time buckets on the two 256x48 SRAMs
   * - ``output_link``
     - 1
     - core_clk, fe_clk
     - point FIFO, DDR serializer, forwarded clock
   * - ``spi_target``, ``register_file``
     - 1
     - spi_sclk, core_clk
     - SPI frames, configuration, counters, latency monitors, pedestal access
   * - ``reset_control``, ``test_control``
     - 1
     - all
     - reset synchronizers, soft resets, test clock muxes

The kit cells that the RTL names sit in wrappers: ``sram_256x64``,
``sram_256x48``, ``clock_gate`` (sg13g2_slgcp_1), ``synchronizer`` (two flops),
``clock_mux`` (sg13g2_mux2_2) and ``delay_line`` (sg13g2_dlygate4sd3_1). The
SRAM wrappers tie A_DLY to 1 and the BIST port to 0, and hold the macro
disabled while ``test_mode`` is high.


Formats
=======

Packet
------

A packet is a four-byte header followed by *n* samples, one byte per
``fe_clk`` cycle. The header carries the pixel (12 bits), *n* - 1 (4 bits, for
1 to 16 samples) and a 16-bit timestamp, and the samples are unsigned 8-bit
ADC values at consecutive ticks from the timestamp on. The byte layout is in
*Pixel aggregator interface*, section Front-end ports.

``feN_valid`` is high on each byte of a packet and low for at least one cycle
between packets, which is how a port finds packet boundaries. A packet is a
framing error when valid falls before its last byte or is still high in the
cycle after it. The longest packet has 20 bytes, so the line rate is 20 bytes
in 21 cycles, 47.6 MB/s a port and 190 MB/s for the chip.

Point
-----

A point is 48 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [47:36]
     - pixel
   * - [35:20]
     - centroid tick
   * - [19:16]
     - centroid fraction in sixteenths of a tick
   * - [15:3]
     - charge
   * - [2]
     - evicted, the waveform was cut short by eviction
   * - [1]
     - late, the point left out of time order
   * - [0]
     - 0

The centroid is ``start * 16 + floor(16 * wsum / charge)`` modulo 2\ :sup:`20`,
so the tick wraps with the 16-bit timestamps.

Table entries
-------------

A bank holds pixel ``pixel[11:2]`` of its quarter of the tile. The pixel table
packs four 16-bit entries a word, word ``pixel[11:4]`` and field
``pixel[3:2]`` at bits [16 * field + 15 : 16 * field]. An entry is the
pedestal in its upper byte and the open-slot pointer in its lower byte. Writes
use the bit mask, so a pointer write and a pedestal write each touch one byte.

.. list-table:: Slot table entry
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Range
   * - [63:54]
     - pixel index, pixel[11:2]
     -
   * - [53:38]
     - start tick
     -
   * - [37:25]
     - charge
     - at most 255 x 32 = 8,160
   * - [24:8]
     - wsum
     - at most 255 x (0 + 1 + ... + 31) = 126,480
   * - [7:2]
     - sample count
     - 1 to 32
   * - [1:0]
     - 0
     -

.. list-table:: Close-queue entry (63 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [62]
     - evicted
   * - [61:50]
     - pixel, with the bank number in [1:0]
   * - [49:34]
     - start tick
   * - [33:21]
     - charge
   * - [20:4]
     - wsum
   * - [3:0]
     - sample count[3:0], unused by the builder

Neither SRAM is initialised. A slot is live for a pixel only when its open bit
is set and its pixel index field matches, so a stale pointer is harmless.
Pedestals are undefined until they are written over SPI.


Ingress
=======

The port registers take ``feN_data`` and ``feN_valid`` at the pads and have no
reset, so they keep sampling through the resets of the front end. A framing
state machine behind them arms the port on a cycle with valid low and reads
the sample count from byte 1. At that byte the port admits the packet only if
the FIFO has room for all 4 + *n* bytes, and otherwise drops the whole packet
and counts it.

The FIFO is store-and-forward. A packet is published to the core one
``fe_clk`` cycle after its last byte, and only if valid is low in that cycle.
A packet that ends early or runs on is rewound, so the core never sees any of
it, and the port waits for valid low before it takes another header. The front
end publishes by sending the core a Gray-coded count of complete packets that
steps by one a packet, and the core finds the end of each packet from the
header's sample count. The core sends back its byte read position in Gray
code, which moves by one a byte, for the free-space test. The core reads the
FIFO's storage flops without a synchronizer, which is safe because each byte is
written no later than the count that publishes it. The count passes two
synchronizer stages and a register before the core reads a byte.

The parser pops the four header bytes into the crossbar input register, which
is also its request to the crossbar, and pops the first sample while it waits
for the grant. From the grant on, it streams the samples one per core cycle
without a stall. A port therefore asks for its bank only when a whole packet
waits, and a bank is held for *n* + 1 core cycles.


Chip time
=========

Slot closing and point release need a clock of ticks that keeps running when
traffic stops. The crossbar keeps chip time, a 16-bit tick counter that
advances once in ``TICK_CYCLES`` core cycles. A value of 0 acts as 1. A
smaller new value ends the current tick at once when the count left in it is
at least the new value, and a larger one takes effect at the next tick.

Headers also load chip time. The first header that the crossbar grants after
a reset of the core datapath loads it unconditionally, whatever its value.
Each later granted header loads it only when its timestamp is ahead, which is
when ``(timestamp - chip_time) mod 65536`` lies in 1 to 32767. All time
comparisons in the chip use this half-range rule. A granted header reaches
chip time at the fourth core edge after its grant. When several banks take a
header in one cycle, the most advanced timestamp wins, as if they had been
taken one by one. A load in the cycle of a tick replaces the tick.

The unconditional first load matters because chip time restarts at 0 after a
reset while the front end's timestamps run on. A header half the range away
would otherwise read as the past, so all slots would close at once and all
points would leave late.


Context banks
=============

Bank *b* serves the pixels with ``pixel[1:0] = b``, so neighbouring pixels of
a track spread over all four banks. Each bank holds a pixel table and a slot
table (both 256x64), 256 open bits in flops, the accumulator, one write buffer
for each table, the slot allocator, the quiet sweep and a close queue of four
entries. The four banks are the same RTL with the bank number as a parameter.

Lookup pipeline
---------------

The lookup latency counts from the crossbar input register to the slot entry
registered in the bank. It is five core cycles in each bank when the header
is granted in its first cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register loaded
     - Logic in the cycle before the edge
   * - 0
     - crossbar input register in the parser (pixel, count, timestamp, cycle
       stamp)
     - last header byte from the FIFO
   * - 1
     - bank request register, placed at the pixel table's address pins
     - round-robin arbiter and one-hot and-or mux of the crossbar
   * - 2
     - pixel table latches word pixel[11:4]
     - none, the lookup has the port
   * - 3
     - pixel table data captured in flops at its pins, with no logic ahead of
       them, and the pointer write buffer compare
     - compare of the request with the pointer write buffer
   * - 4
     - slot table latches the slot pointer
     - field select by pixel[3:2] and the forwarded pointer
   * - 5
     - slot table data captured at its pins (the slot entry), with the open
       bit and the compares against the resolved record and the write-back
       buffer
     - open test and compares
   * - 6
     - resolved record (slot, start, count, accumulator mode)
     - continue, close or allocate

A lookup has each table's port to itself in its read cycle, the cycle before
edge 2 for the pixel table and the cycle before edge 4 for the slot table.
Writes wait in their one-entry buffers and drain in the next cycle without a
lookup read, so no write-back can delay a lookup. Each lookup reports its
latency at edge 5 from a free-running cycle stamp that the parser records at
edge 0. The register file keeps the shortest and longest latency of lookups
granted in their first cycle.

Accumulation
------------

The samples stream into the bank one per core cycle right behind the grant,
without gaps or stalls. For sample *i* of a packet at timestamp *ts* the
accumulator adds

* ``q = max(sample - pedestal, 0)`` to the charge, and
* ``q * (ts + i - start)`` to the weighted sum.

The pedestal comes from the pixel table entry at edge 3. The accumulator
delays the samples by seven stages, so that the first sample reaches the adder
after the packet's record has been resolved at edge 6. A packet that continues
the waveform resolved just before it runs on from the accumulator's sums, and
any other continuing packet starts from the sums in the slot entry. After the
last sample the slot entry waits in the write-back buffer.

Hazards and forwarding
----------------------

A packet that continues a waveform is often the next packet on its port, so
its lookup overlaps the write-back of the one before. Each newer value is
compared with the lookup and replaces what the tables returned:

* A pointer still in the pixel table's write buffer is compared with the
  request before edge 3 and replaces the pointer from the table.
* The resolved record of the packet before is compared before edge 5. A
  lookup of the same pixel continues from the record, whatever the tables
  returned, and a lookup whose pointer names the record's slot for another
  pixel treats the table entry as not live.
* A slot entry still in the write-back buffer is compared before edge 5, and
  the buffer's entry is copied at edge 5 in place of the slot table data.
* The open bits are read before edge 5. The sweep does not clear the bit of a
  slot that the pipeline holds, and an eviction hands its slot straight to the
  new owner, whose resolved record the lookup compares. A close therefore
  either lands before the open test, and the packet then opens a new slot, or
  waits.

A packet that returns to a slot still being written back therefore sees its
own update, and no hazard adds a cycle to the lookup. The pedestal write over
SPI is not forwarded. It runs only in a pixel table cycle that no lookup and
no pointer write needs, so a packet uses either the old or the new pedestal.

Slots
-----

A packet continues its pixel's open slot when its timestamp equals start plus
count and the count stays within the longest waveform, 32 samples
(``count + n <= 32``). Otherwise the open slot closes, its point is made, and
a new slot opens for the packet. The 32-sample limit keeps the charge within
13 bits and the weighted sum within 17 bits.

A new slot is any closed slot. A next-fit search over the open bits keeps one
closed slot reserved ahead of need, and the bank uses it. The search starts
after the last allocated slot in ring order, and at slot 0 after a chip reset
or a core soft reset. When no slot is reserved, a packet that closes its
pixel's waveform reopens that slot for the new one, and any other packet takes
the most recently closed slot.

A slot is evicted only when all 256 slots of the bank are open. The victim
is the open waveform with the earliest start, and among equal starts the one
in the lowest slot. Two starts are compared by their difference modulo
65,536, so the order holds while the starts of all open waveforms lie
within 32,768 ticks of each other. The evicted waveform leaves through the
close queue with its evicted flag set.

Each bank keeps the slot and start of this waveform, the lead, in a
register. Every opening and every sweep read of an open slot that stays
open is offered to the lead, and takes its place when it started earlier.
A close of the lead's slot, by its pixel, the sweep or an eviction, leaves
the lead unknown. It is known again once the sweep has visited all 256
slots after the close. A visit of a slot that the pipeline holds starts
that count again, because the slot table may not yet hold the slot's
newest entry.

A full ring admits a header only while the lead is known and its slot is
neither being accumulated nor written back, so an eviction always takes the
oldest waveform. After an eviction a bank whose ring is still full takes no
header until the sweep has visited every slot, about 1,024 core cycles
(7.7 us) when nothing else uses the slot table. A full bank therefore
evicts about once per lap, and packets for it wait in the ingress FIFOs
meanwhile.

Quiet sweep
-----------

The sweep visits the slots in ring order and uses slot table cycles that no
lookup, write-back or eviction needs. For an open slot it reads the entry and
closes the slot when chip time is more than ``QUIET_TICKS`` past its last
sample, which is when ``(chip_time - (start + count - 1)) mod 65536`` lies in
``QUIET_TICKS + 1`` to 32767. It reads only while no lookup is in the
pipeline. It skips a slot held by the lookup pipeline, the resolved record,
the write-back buffer, a pending open-bit change or an eviction, and comes back
to it on the next lap. A closed slot takes one cycle and an open slot four, so
a lap of an idle bank takes 256 to 1,024 core cycles.

A close by the sweep is a write of the slot's open bit, and an eviction hands
the slot to its new owner. The lookup compares cover both.

Flush
-----

Writing 1 to the flush bit of CONTROL makes the sweep of each bank close all
open slots whatever their age, until no slot is open or a whole lap has passed
without a skip. The point store then releases all stored intervals in order
and keeps doing so until it has been idle for 1,024 core cycles. Chip time is
not touched. The intervals that the release pointer passes during the flush
stay released, also once the store has emptied, so a point that the flush
closes for one of them leaves at once with the late flag, as any point of a
released interval does, and time order holds across the flush. A flush is
meant for quiet input, because a waveform opened while it runs may be closed
by it.

During a flush the pointer passes empty intervals 16 at a time, one step every
four core cycles, so before the flush's first point it may walk for as long as
it lags chip time. With ``BUCKET_SHIFT`` 0 and ``RELEASE_DELAY`` 32767 that is
8,192 core cycles (61 us at 133 MHz), and 15,360 cycles (115 us) when
``out_ready`` has held the release back to the end of the due window. No
register shows that a flush runs. A host may take the flush as finished once
no point has left for 17,408 core cycles (131 us) after the write or after the
flush's last point, which covers the longest walk, a sweep lap and the store's
1,024 idle cycles.

Close queue and back-pressure
-----------------------------

Closes from the resolve, the eviction read and the sweep enter a four-entry
close queue. The bank raises ``ready`` only when the queue has room for each
close that the packets already in the pipeline could make, and when at least
three more slots are closed than headers are in flight. When the ring is full,
the bank therefore takes one packet at a time, and only while its lead is
known and idle (Slots). A bank that is not ready holds
the crossbar, the header waits in its parser, and the ingress FIFOs absorb the
hold-off and then drop whole packets.


Point builder
=============

The builder takes the close queues in round-robin order. The queues sit in
the banks across the core, so each queue's valid comes straight from a flop in
its bank, and a popped entry is registered in a stage register beside the
builder before the divider loads it. A queue is popped whenever the stage is
empty, so the handshake with the banks does not wait on the divider. The stage
adds one core cycle between a close and its point and leaves the rate
unchanged.

A radix-4 divider forms ``floor(16 * wsum / charge)`` in five steps. No sample lies more than
31 ticks after the start, so the quotient stays at or below 16 x 31 = 496. The
builder adds the start tick to the quotient's integer part and makes one point
every five core cycles (26.7 M points/s) while its output is taken at once.
The evicted flag passes through, and the late flag is left at 0. A waveform
with zero charge makes no point and is counted in ZERO_CHARGE.


Point store
===========

The two 256x48 SRAMs hold 16 buckets of 32 places, the even buckets in
``u_store_even`` and the odd ones in ``u_store_odd``, so a write and a release
rarely meet on one SRAM. A point belongs to interval
``centroid_tick >> BUCKET_SHIFT``, and its home bucket is ``interval mod 16``.
A bucket holds points of any of the intervals that map to it, and points
spilled from the interval before. Each stored point belongs to the release of
one interval, its own or, for a spilled point, the next one. A bucket keeps a
count of its points, which fill its places from 0 upward, and, as its tag, the
earliest release among them.

Ticks wrap at 65,536, and the store judges every tick against chip time. A
tick up to 4,096 ticks ahead of chip time is ahead of it (the lead window),
and every other tick is behind it. Two ticks are ordered by
``u(x) = (chip_time - x + 4096) mod 65536``, the larger *u* being the earlier.

Placement
---------

The input side takes one point at a time and decides in three cycles, or in
five when it tries the next bucket:

1. A point of an interval that the release pointer has passed goes straight
   to the output with its late flag set. Interval *k* has been passed when
   ``u(k << BUCKET_SHIFT) > u(pointer << BUCKET_SHIFT)``.
2. A point goes to its home bucket when the bucket has fewer than 32 points,
   whatever intervals it holds. It is written at the place that the count
   names.
3. A point whose home bucket is full spills into the next bucket with its late
   flag set, when that bucket has fewer than 32 points. It then belongs to the
   release of the next interval.
4. Otherwise the store stalls the builder until a release changes the
   buckets, then decides again.

A point never waits because its bucket holds another interval, so the store
fills up to its 512 places before anything waits. A bucket takes no point
while it is read into the sort index or compacted (see *Release*). A point
whose home bucket is in either phase waits until the phase ends, at most 128
core cycles, and is then placed as above, because it is not late. Each late
point is counted once in LATE_POINTS.

Release
-------

Interval *k* ends at ``end(k) = ((k + 1) << BUCKET_SHIFT) mod 65536``. It is
due when ``(chip_time - end(k)) mod 65536`` lies in ``RELEASE_DELAY`` to 61439,
that is from ``RELEASE_DELAY`` ticks after its end until its end would fall
into the lead window. An overdue interval therefore stays due however long
``out_ready`` has held the release back, up to 61,439 ticks. All intervals are
due during a flush. Beyond that bound the pointer's interval reads as ahead of
chip time, so new points leave late for up to 4,096 ticks, and nothing is
released for up to 4,096 + ``RELEASE_DELAY`` ticks. This needs an ``out_ready`` stall of
over 61,439 - ``RELEASE_DELAY`` ticks, or a header step of that size with the
store empty, which only a ``RELEASE_DELAY`` of 28,673 or more allows within
the 32,767 ticks by which a header may move chip time.

A release pointer walks the intervals in order, and an interval counts as
released once the pointer has passed it. The pointer passes an interval only
when the interval is due or a flush runs. When its interval is due and its
bucket holds a point of that release, the release starts and the pointer moves
on in the same cycle, so a point of that interval that arrives during the
release is late. When the bucket holds none, the pointer moves on, and it jumps 16
intervals at a time while none of the next 16 is held and they are all due.

The pointer never moves back. While the store is empty, it moves forward to
``(chip_time - RELEASE_DELAY) >> BUCKET_SHIFT`` once its own interval is due,
so a larger ``RELEASE_DELAY`` makes it wait. Only from a reset of the core
datapath until the store takes its first point does it follow that value in
either direction, so that the first load of chip time brings it along. A new
``BUCKET_SHIFT`` renumbers the intervals, and the pointer then moves to the
first interval of the new size that starts at or after its old start.

The release of interval *k* runs in three phases:

* Read. Places 0 to count - 1 of the bucket are read into a 32-entry sort
  index, one place every other cycle, and only the points of release *k*
  enter it. The read takes at most 68 core cycles, and its end waits for a
  placement decision in progress.
* Emit. The places in the index are read again in sorted order, and their
  points leave one every three cycles while the output register is free, so a
  full release takes at least 96 cycles. The phase lasts as long as
  ``out_ready`` holds the output back.
* Compaction. When points of other releases stay in the bucket, its places
  are read once more and each of those points is written to the next place
  from 0. The count becomes the number kept, and the tag the earliest release
  among them. A place takes three cycles, four when its point is kept, so the
  compaction takes at most 128 core cycles, and its start and end wait for a
  placement decision in progress. When no point stays, the count is cleared
  at once.

During the emit the bucket takes new points at its count, above every place
that the sort index names, and the compaction keeps them. The compaction
writes a point only at or below the place it was read from, after the last
point of release *k* has left, so it overwrites no place that the index still
names.

The points of a release leave in order of their full centroid (16.4 fixed
point), compared as a signed 20-bit wrap-around difference. Equal centroids
leave in any order. A spilled point sorts by its centroid like any other. The
sort key is the centroid less the start of interval *k* - 1 in 12 bits, which
covers the interval's points and those spilled into it for any
``BUCKET_SHIFT`` up to 7.

It follows that the points without the late flag leave in non-decreasing
centroid order. The densest track kept in order has 32 points in one interval
of ``2^BUCKET_SHIFT`` ticks, which is 32 points in 4 ticks at the reset value.
``RELEASE_DELAY`` must stay below 32768, and ``BUCKET_SHIFT`` must not change
while points are stored.


Output link
===========

Points cross to ``fe_clk`` in a four-entry FIFO with Gray-coded 3-bit
pointers. The serializer sends a point as six bytes in three ``fe_clk``
cycles, two bytes a cycle, which bounds the chip at 16.7 M points/s. The first
byte of each pair is launched at the rising edge of ``fe_clk`` and leaves while
``out_clk`` is high, the second at the falling edge while ``out_clk`` is low.
``out_frame`` is high on all six bytes of a point, and points follow each other
without a gap while the FIFO holds them. ``out_clk`` runs whenever the
front-end domain is out of reset, and the data lanes carry 0 between points.

``out_ready`` is sampled at each rising ``fe_clk`` edge. A point begins only
when the previous sample was high, so after ``out_ready`` falls the point on
the link completes and at most one more point begins. To decide from that one
sample, the serializer takes the next point from the FIFO into its shift
register ahead of time, and at the following edge the sample selects between
the point's first pair and idle lanes. A point taken this way but not begun
still belongs to the FIFO, so the link holds four points plus one in the
serializer, and a core soft reset discards it with the others.

Each lane, ``out_clk`` included, is a rising-edge flop and a falling-edge flop
whose exclusive OR drives the pad. Only one input of the gate moves at each
edge, so the output cannot glitch. ``out_clk`` runs through an identical lane
with its inputs tied high and low, which gives it the data lanes' delay ahead
of the delay lines. A delay line of seven sg13g2_dlygate4sd3_1 cells sits in
each data and frame lane, and none in the clock lane. It puts each data change
about 2.6 ns (typical) after the ``out_clk`` edge at the pads, inside the 1 to
6 ns window derived below. The DDR flops, the delay lines and the pads are
placed together at the east edge.


SPI and registers
=================

The SPI target works in mode 0 at 10 MHz with 32-bit frames. Its shift logic
runs on ``spi_sclk`` and is reset asynchronously while ``rst_n`` is low or
``spi_cs_n`` is high, with no synchronizer, because ``spi_sclk`` runs only
during transfers. A read request is captured at the 8th rising edge and a
write at the 32nd, each into holding registers that ``spi_cs_n`` does not
reset, so a word survives chip select rising straight after the last edge. A
toggle carries each request to the register file in the core domain, which
copies the holding registers under a clock gate opened by the synchronized
toggle. The register file loads the response register a few core cycles later,
long before the SPI side loads it into the MISO shift register at the 16th
rising edge. MISO is launched on the rising edge, because a falling-edge launch
would leave too little time for the pad into 10 pF.

The register file holds the configuration, the soft-reset bits, the event
counters, a latency monitor per bank and the indirect pixel-table access. It
runs on the chip reset alone, so it keeps its values through both soft resets.
An indirect access waits in the register file until its bank finds a pixel
table cycle that no lookup and no pointer write needs. It is refused, and
flagged in STATUS, while the core datapath is in reset. The frame and the
register map are in *Pixel aggregator interface*, sections SPI and Register
map.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Source
     - Period in func
     - Period in shift
   * - ``core_clk``
     - south pad
     - 7.5 ns
     - 40 ns
   * - ``fe_clk``
     - west pad
     - 20 ns
     - core_clk through the test mux
   * - ``out_clk``
     - generated on the east pad from fe_clk
     - 20 ns
     -
   * - ``spi_sclk``
     - south pad
     - 100 ns
     - core_clk through the test mux

The three pad clocks are mutually asynchronous. Setup uncertainty is 0.2 ns on
``core_clk`` and 0.5 ns on the others, and hold uncertainty is 0.05 ns on all.
Each crossing ends on a two-flop synchronizer or on data held stable while a
synchronized pointer, count or toggle moves, and such paths are bounded to one
core period.

There are two modes:

* ``func`` has ``test_mode`` = 0 and ``scan_en`` = 0.
* ``shift`` has ``test_mode`` = 1 and ``scan_en`` = 1. All flops run on
  ``core_clk`` through the test clock muxes at 25 MHz, all domain resets
  come straight from ``rst_n``, the clock gates are open through their test
  enable and the SRAMs are disabled.

The clock muxes are static, so ``test_mode`` may change only while ``rst_n``
is low. We use full scan with eight chains that enter on front-end data pads
and leave on ``out_data[7:0]``, stitched by location after placement, and no
chain ends on the first stage of a synchronizer. Clock gates are explicit
``clock_gate`` instances on register groups that hold still most of the time:
the ingress FIFO rows, the bank pipeline stages and accumulator, the close
queues, the divider, the point store's buckets, sort index and captures, the
link FIFO entries and the register file.

In ``shift``, ``out_ready`` carries no scan data. Its sample register in the
output link is a scan flop that takes its scan input while ``scan_en`` is high,
so the value of ``out_ready`` is never captured while shifting, and the tester
may change it at any time, also on the rising ``core_clk`` edge. The shift
constraints therefore treat ``out_ready`` as an asynchronous input, with its
wire delay bounded to 10 ns and no hold relation. Hold delay there would only cost the register's setup
against ``out_clk`` in ``func``, and in the first full pass it left that path
1.99 ns short at slow. The scan shift check drives every input that is not a
scan input at random while it shifts, a quarter of the changes on the rising
``core_clk`` edge and another quarter within 5 ns after it, and finds every
chain intact.


Resets
======

``rst_n`` asserts asynchronously in all domains and is released through a
two-flop chain in each. Two soft-reset bits in CONTROL reset the core datapath
alone or the front-end domain alone. Each soft reset enters its domain's chain
at the D input, so it asserts and releases on clock edges. In ``shift`` all
domain resets come straight from ``rst_n``.

Each async FIFO holds both of its sides closed until both are out of reset.
The core side opens only after it has seen the front-end side closed, which
is when the front end's pointers are back at zero. A reset clears a side's
Gray pointer or count together with its open flag, so each side takes the
other's pointer or count through one register more than the flag. The flag
then closes no later than the cleared pointer arrives, even when the two
synchronizers take the change one edge apart, and no side reads a reset
pointer as data waiting or as room. No port accepts a transfer
while the logic behind it is in reset, and a port drops what arrives
meanwhile. The SRAM contents and the ingress FIFO storage have no reset.

Chip reset
----------

* Resets all registers of all domains, the SPI holding registers included.
  The register file returns to its reset values, so the counters are 0, the
  latency monitors read 0x00FF and both soft-reset bits are clear.
* Keeps the pixel table contents, pedestals included, and the FIFO storage,
  which is unreadable until new packets are published.
* Meanwhile the front-end ports take nothing and count nothing, ``out_clk``,
  ``out_frame`` and ``out_data`` are low and ``spi_miso`` is low.
* After release each domain leaves reset two edges of its clock later.
  A front-end port takes a header only after a cycle with valid low, and a low
  valid in the last reset cycle counts. A header that arrives after the
  release but before the FIFO has opened, a few cycles later, is dropped and
  counted. The first granted header loads chip time unconditionally. The
  first SPI frame after ``rst_n`` rises works from its first edge.

Core soft reset
---------------

* Resets the ingress core sides, the parsers, the crossbar with chip time, the
  banks with their open bits, the close queues, the point builder, the point
  store and the core side of the output link. All open waveforms and
  stored points are lost without a point or a count.
* Keeps the register file with the configuration, the counters and the latency
  monitors, the SPI logic, the whole front-end domain and the pixel table
  contents.
* Meanwhile the ingress FIFOs are closed. Arriving packets are dropped and
  counted in DROPS, because the event path from the ports to the counters runs
  on the chip reset alone. A point already on the output link completes,
  points in the link FIFO are lost and ``out_clk`` keeps running. SPI works, and an indirect pixel-table
  access is refused and flags STATUS[1], as is one that was waiting when the
  reset came.
* After release chip time is loaded unconditionally by the first granted
  header. The FIFOs reopen a few cycles after the release, and a header that
  arrives before that is dropped and counted. An indirect access is accepted from the
  first frame after the release.

Front-end soft reset
--------------------

* Resets the front-end side of each ingress port (framing state, write
  pointers, packet count) and the read side of the output link with its
  serializer.
* Keeps the whole core domain, so open waveforms and stored points stay, and a
  waveform opened before the reset continues after it. The port registers keep
  sampling the pins. A packet whose samples the core has begun to stream is
  finished, because all its bytes are already in the FIFO, and the core side
  then closes the FIFO. Published packets that the core has not begun are
  lost.
* Meanwhile the front-end ports take nothing and count nothing. ``out_clk``,
  ``out_frame`` and ``out_data`` are held low, the point on the link is cut,
  and the points in the link FIFO are lost, although POINTS_OUT has already
  counted them. The point store holds its points until the link reopens.
  STATUS[3] reads 1.
* After release a port takes a header only after a cycle with valid low, and
  a header in the first cycles, before the FIFO reopens, is dropped and
  counted. ``out_clk`` restarts at the first ``fe_clk`` edge, and points flow
  once the link FIFO has reopened.

SPI chip select
---------------

* ``spi_cs_n`` high resets the SPI bit counter and the MOSI and MISO shift
  registers, asynchronously and for as long as it stays high. It has no effect
  in ``shift``.
* Keeps the holding registers and the request toggle, and everything in the
  core.
* Meanwhile ``spi_miso`` is low and ``spi_sclk`` and ``spi_mosi`` are ignored.
  A frame cut before its 32nd edge writes nothing. A read frame cut after its
  8th edge has issued its read, which has no side effect.
* The next frame starts at bit 31 with the first rising edge after
  ``spi_cs_n`` falls, with no synchronizer delay.


Floorplan
=========

The die is square and its side is the larger of two figures, the core with its
pad ring and the 23-pad west edge.

::

                           north pads: fe2, fe3
   +---------------------------------------------------------------+
   | ingress 0            ingress 2    :    ingress 3              |
   |-------------------------------+---+---------------------------|
   | [ B0 pixel table, pins down ] |   | [ B2 pixel table, down ]  |
   |    B0 bank logic channel      | X |    B2 bank logic channel  |
   | [ B0 slot table, pins up    ] | B | [ B2 slot table, up    ]  |
   |                               | A |                           |
   | [ B1 pixel table, pins down ] | R | [ B3 pixel table, down ]  |
   |    B1 bank logic channel      |   |    B3 bank logic channel  |
   | [ B1 slot table, pins up    ] |   | [ B3 slot table, up    ]  |
   |-------------------------------+---+---------------------------|
   |                   [ P even, pins down ]  [ P odd, pins down ] |
   | ingress 1   SPI, resets   point builder, point store   output |
   +---------------------------------------------------------------+
   west pads: fe0 (upper), fe_clk, fe1 (lower)   east pads: output
                 south pads: core_clk, rst_n, SPI, test

* Each bank is a sandwich of its pixel table above and its slot table below,
  with the bank logic in a channel between them. The pixel tables are placed
  R0 with their pins down and the slot tables MX with their pins up, so both
  face the channel.
* The channel opens on the crossbar column at the core's centre, so each SRAM
  faces the buses that the crossbar sends to its bank. The east banks are
  mirror images of the west ones (MY for the pixel tables, R180 for the slot
  tables), at equal distance from the column.
* The two point-store SRAMs sit side by side in one row in the south-east,
  R0 with their pins down towards the south band, near the output pads.
* Every macro has a 20 um halo, which is a placement blockage with the rows
  cut under it. The backs of neighbouring macros are at least 40 um apart, and
  macros sit on the placement sites and the manufacturing grid.
* The pads of each port, of SPI and of the output are grouped on their side,
  with supply pairs between groups.

Each bond pad stands 4 um out from its pad, and the gap is bridged at the
bond pad's full width on Metal2 to TopMetal2. The kit's pads carry
full-width metal for only 3 um from their outer edge, and the kit's DRC deck
recommends a 7 um exit from the pad opening (Pad.fR), which every pad of the
first full pass broke. The bond pads therefore sit 66 um from the die edge,
with their passivation opening 31.7 um from the seal ring, and the ports are
stretched over the bridge to their pads.

The flow places the macros by query. It finds each SRAM by its instance name,
tries the orientations and reads back the side on which the placed signal
pins lie, so a table faces its channel whatever its LEF's native pin side.

.. list-table:: Pads
   :header-rows: 1
   :widths: 15 55 30

   * - Side
     - Signal pads
     - Supply pads
   * - West (23)
     - ``fe0_data[7:0]``, ``fe0_valid``, ``fe_clk``, ``fe1_data[7:0]``,
       ``fe1_valid``
     - VDD, VSS, IOVDD, IOVSS
   * - North (22)
     - ``fe2_data[7:0]``, ``fe2_valid``, ``fe3_data[7:0]``, ``fe3_valid``
     - VDD, VSS, IOVDD, IOVSS
   * - East (15)
     - ``out_data[7:0]``, ``out_frame``, ``out_clk``, ``out_ready``
     - VDD, VSS, IOVDD, IOVSS
   * - South (12)
     - ``core_clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``scan_en``, ``test_mode``
     - VDD, VSS, IOVDD, IOVSS

Die and core arithmetic
-----------------------

The ten SRAMs take 8 x 784.48 x 118.78 + 2 x 596.48 x 118.78 = 887,144 um2.
The core is sized for 52% utilization, standard cells and SRAMs over the core
area, and is at least 1,800 um wide:

* core area = (standard-cell area + 887,144 um2) / 0.52,
* core width = the square root of that area, at least 1,800 um, rounded up to
  the 0.48 um site,
* core height = core area / width, rounded to the 3.78 um row.

The pad ring needs 70 + 70 + 180 + 34 = 354 um on each side of the core (seal
ring offset, bond pad, pad and a 34 um clearance). The core ring ends 22 um
outside the core (4 um offset and two 6.5 um rings 5 um apart), and the pads
stand 12 um beyond it. With 20 um in the first full pass, the ring reached
into the pads, and its rails' via stacks shorted to pad pins. The west edge holds 23 pads of
80 um between two 180 um corners, and the pad stage puts a 1 um I/O filler on
both sides of every pad, because some supply pads break the kit's rules where
they abut another pad. With the bond pad and seal ring offset at each end:

* west edge = 23 x 80 + 24 x 1 + 2 x 180 + 2 x (70 + 70) = 2,504 um.

A die of 2,504 um holds a core of 1,824 um, which leaves room for
1,824 x 1,824 x 0.52 - 887,144 = 843,000 um2 of standard cells. The synthesized
netlist has more, so the core sets the die. The netlist of the frozen RTL,
in the floorplan log of the second full pass, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - standard cells
     - 931,952 um2
   * - core area
     - (931,952 + 887,144) / 0.52 = 3,498,262 um2
   * - core
     - 1,870.56 x 1,871.10 um, 51.97% used
   * - die from the core
     - 1,871.10 + 2 x 354 = 2,579.1 um, rounded up to 2,580 um
   * - die from the west edge
     - 2,504 um
   * - die
     - 2,580 x 2,580 um (6,656,400 um2, within the 6,680,000 um2 outline),
       core origin (354.72, 355.32)

Synthesis leaves one tie cell of each kind, so the ties do not enter the core
area, and placement later gives each load its own tie. The floorplan stage
sizes the core from the frozen netlist's 931,952 um2 (``CORE_CELL_AREA``), so a
mend of the RTL keeps the die, the pads and the pinout, and the utilization
follows the netlist that the stage reads. It prints each step of the sum and
the netlist's own area. The mended RTL's netlist gives the utilization in the
run record of its full pass.

Bank stack
----------

The channel holds a bank's logic. We size it from the largest bank's cell area
before scan, placed at 55% inside the two halos, which leaves room for the
scan flops and the repair buffers, and never make it narrower than the 230 um
of the first estimate:

* channel = max(230, bank cell area / (784.48 x 0.55) + 2 x 20) um.

In the scratch netlist the largest bank had 116,376 um2 of cells, so the
channel is 116,376 / 431.5 + 40 = 310 um, and 312 um once the tables sit on
rows. The stack of two sandwiches is then

* 4 x 118.78 + 2 x 310 + 40 = 1,135 um high,

and the point-store row with its 40 um spacing takes another 159 um. The rest
of the core height is split equally between a north band above the stack and
a south band below the point-store row, about 304 um each. The ingress FIFOs
of ports 0, 2 and 3 sit in the north band and that of port 1 in the south
band.

The east macros stand 40 um back from the core edge. The output pads line
the east edge from the bottom for about 1.2 mm, and this strip holds each link
lane (its two DDR flops, the exclusive OR and the delay line) in front of its
pad. Across the core the two tables of a bank row then take 2 x 784.48 um, so
the crossbar column between them is 1,870.56 - 2 x 784.48 - 2 x 20 - 40 =
221 um wide, 181 um of it outside the halos.

Placement guides
----------------

The macro stage groups cells by their fan-in and fan-out. A gate joins a
bank's group or a port's group only when every register and macro that it
reaches in either direction belongs to that unit.

* Each bank's group has a guide that fills its channel inside the halos.
* Each port's input registers have a strip 20 um deep along the core edge
  that faces the port's pads. On the west edge the strip is cut by the tables'
  keep-outs. After global placement each port register is moved to the point
  of its strip nearest its pad, because fences on the strips make the placer
  diverge.
* The rest of each port, mostly its FIFO, has a guide right behind the strip
  in the band nearest its pads, sized for 60% density.
* The south band holds the remaining units. The point store's logic sits
  under its two tables, whose pins face down, and the output link's FIFO and
  serializer east of it, in front of the lowest output pads. West of the
  tables, above the FIFO of port 1, the point builder sits nearest the banks'
  close queues, and below it SPI, the register file and the reset and test
  logic, towards the SPI and clock pads.
* Each link lane is packed into the east strip in front of its pad after
  global placement, from the pad's pin inwards, so that the lanes' wires are
  short and alike and no delay cell drives a long net.

The guides are soft. The placement stage starts every member that the initial
placement left outside its guide at a random point inside it, and the placer
may then pull it out, because it mishandles fences beside fixed macros. The
target density of 70% sits above the 60% that the channels reach once scan
is in, so the placer does not push bank logic out of its channel. The CI
floorplan check requires at least 75% of each bank's cells inside its
channel, equal channels in all banks, the east tables mirrored at equal
distance from the column, every halo clear, each port register within
150 um of its pad and every cell of a link lane within 100 um of its pad,
both counted along the axes from the pad's core pin.

Core clock tree
===============

``core_clk`` enters at the south pad and reaches about 9,900 clock pins:
some 3,000 registers directly, 109 clock gates with the registers behind
them, and the ten SRAMs. Its structure follows the data flow. Most paths
run between the crossbar column and the bank channels, and from the banks
into the point builder and point store in the south band, so the clock
reaches every region from one hub in the crossbar column, halfway between
the two bank rows, and every region shares the trunk up to that hub.

* A trunk of sg13g2_buf_8 repeaters runs from the pad's core pin through
  the 40 um gap between the point store's two SRAMs, along the channel
  above that SRAM row and up the column to the hub, an sg13g2_buf_16. No
  routing layer crosses an SRAM, so a leg drawn across one would be routed
  round it, far longer than its estimate.
* Seven branches leave the hub: one into each bank channel through its
  mouth on the column, one along the column for the crossbar, one north to
  the north band and one back down the column to the south band. The north
  branch splits at the column's centre into a west and an east half, and
  the south branch in the channel above the point store's SRAM row, each
  half passing the row through the gap or past its nearer end. Repeaters
  stand every 400 um on every leg, and one that would land on a macro or
  its halo moves along its leg to the nearest clear place.
* Each branch ends in a tap buffer at the middle of the box round its
  region's clock pins, where the tree builder puts the tap. The region's
  local tree, below the tap and behind each clock gate, is built by the
  tree builder with clusters of eight.
* The two SRAMs of a bank hang on a feed buffer of their own, which leaves
  the bank's branch at the channel's mouth. The point store's SRAMs are fed
  from the end of the south-east branch.

The regions are the four bank channels (between each bank's slot table and
pixel table), the crossbar column (between the west and east banks, from the
lower slot tables to the upper pixel tables) and the north and south bands
above and below the bank rows, each split at the column's centre. A pin
outside every box belongs to the nearest one. The flow finds all of them
from the SRAMs' places and names.

A clock gate whose registers stand in two regions far apart would drive one
local tree across both. The plan gives such a gate a clone in the far
region, with the same enable and test enable, at the median of the far
group and on that region's tap: a group of at least 16 of the gate's
registers (two clusters) in another region, whose median lies more than
400 um (one repeater step) from the median of the gate's largest group. On
the placement of the eleventh pass this holds only for the accumulator
pipeline gates of banks 1 and 3: the pipeline's first stages stand by the
crossbar's sample outputs in the bank to the north, 800 to 850 um from the
rest, and their single trees put those registers up to 1.3 ns after the
earliest below their taps once routed. The clones pass the clock while the
same latched enable is high, so the function does not change.

One register in each bank is clocked later on purpose. The free search's
summary register (``summary_upper_free``) ends the longest logic of the
core, while every path that it starts has over 5 ns to spare at slow and
its hold paths over 1.4 ns. Three sg13g2_buf_2 stages in front of its clock
pin, about 0.3 ns at slow and 0.12 ns at fast, lend its capture that time
from the next stage.

Once the local trees stand, the clock stage evens out the arrivals with
sg13g2_buf_2 stages in front of tap and feed buffers, measured at the slow
corner on placement parasitics. First the registers that no gate drives are
raised to the mean of the gated ones below the same tap, then every tap is
raised to the latest tap's mean, and each SRAM feed to its own tap's mean
less the SRAM lead. The first round adds at most one stage to each buffer,
so that the delay of a stage (0.105 to 0.126 ns at slow) is measured before
the later rounds aim at the target. The clock stage's report and the own check ``clock_plan`` give,
for every tap, the insertion, its spread and the SRAM lead of each bank at
both corners.

Routing moves the taps apart again: on the fifteenth pass's routed
database the north branch and the bank branches read 0.04 to 0.11 ns
faster than their placement estimate and the south-west leg 0.04 ns
slower, and the tap means spread from 0.086 ns at the clock stage to
0.231 ns at sign-off. The ECO stage therefore reads every tap's mean at
slow on the routed extraction, in a session that loads only the slow
corner, and before its first round's repairs puts sg13g2_buf_2 stages in
front of every tap whose mean lies more than three quarters of a stage
(0.11 ns) below the latest tap's: one for each whole stage of the gap and
one more from three quarters. The tap's SRAM feed gets as many, so that
each SRAM keeps the lead that the clock stage set. The round's repairs
then time the paths between taps on the new arrivals.

Power grid
==========

Two supply nets feed the core, VDD (also each SRAM's VDDARRAY) and VSS,
through one VDD and one VSS pad on each side. IOVDD and IOVSS feed the pad
ring. The grid gets no pins, so the supply enters only through the pads and
the drop is judged from them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Use
   * - TopMetal1, TopMetal2
     - core ring, 6.5 um wide, VDD outside and VSS inside, 5 um apart
       (TopMetal2 needs 5 um beside a line wider than 5 um over a run of
       more than 50 um, the kit's recommended rule TM2.bR)
   * - TopMetal1, TopMetal2
     - one strap 30 um wide from each supply pad to its ring
   * - TopMetal1
     - stripes 3.2 um wide at a 76.8 um pitch
   * - TopMetal2
     - stripes 3.2 um wide at a 75.6 um pitch
   * - Metal5
     - straps 2 um wide at a 16 um pitch over each SRAM, crossing its Metal4
       supply pins
   * - Metal1
     - standard-cell rails, reached from TopMetal1 through via stacks

Signals route on Metal1 to Metal5. Static IR drop must stay within 3% on each
rail, 36 mV at the nominal 1.2 V, at the sustained workload's power. We sign
off one flat level, so the whole 3% belongs to it. Each supply pad's current
must stay within the DC electromigration limit of its connections. We estimate
about 70 mA of core current, about 17 mA a VDD pad, and a drop of a few
millivolts. These are estimates from typical-corner power until the workload's
activity has been run through the power analysis.


Sizes and margins
=================

Ingress depth
-------------

The FIFO is store-and-forward. A packet is admitted at its second byte only if
the FIFO has room for all 4 + *n* bytes, and a port asks for its bank only when
a whole packet waits, so a bank is held for *n* + 1 core cycles rather than
*n* front-end cycles. The free-space test sees the core's read pointer through
a synchronizer and one more register, about four ``fe_clk`` cycles late, which
costs about 5 bytes. For a port to keep taking line-rate packets while its
first packet waits, the FIFO must hold two longest packets plus that lag:

* 2 x 20 + 5 = 45 bytes.

The FIFO's Gray-coded positions allow any even depth, and we considered 48 and
64 bytes.

The depth sets how long a busy bank can hold a port off at line rate before a
packet drops. A 16-sample packet holds a bank for 17 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Depth
     - Packets admitted behind a waiting one
     - Hold-off at line rate
   * - 32
     - none
     - close to 0, so a two-port collision drops
   * - 48
     - one
     - about 200 ns (26 core cycles), one other port's packet
   * - 64
     - two
     - about 620 ns (82 core cycles), enough for a four-port collision

The depth is ``INGRESS_DEPTH`` in ``aggregator_core``, 48 bytes. We chose it
at the trial synthesis of the whole chip, which was run at both depths with
every other unit unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Depth
     - Logic cells after synthesis
   * - 48
     - 60,609
   * - 64
     - 62,081

Both counts are far above the 33,000 cells of the first estimate, so we took
48, the depth that comes nearer to it. The workload run confirms it, with all
four ports at line rate and ``FIGURE line_rate_pct 100``. The line-rate
target holds with the banks evenly loaded, so a sustained four-port collision
on one bank, which only 64 bytes would hold off, is outside it.

Point rate
----------

The output link sets the sustained point rate. A point is 6 bytes at 2 bytes
per 20 ns, so one point every 60 ns, 16.7 M points/s. The builder makes 26.7 M
points/s and the store emits a released bucket at 44 M points/s. A released
bucket is read into the sort index before it is emitted and compacted after,
so the link may idle between full buckets. In the worst case, full buckets
that each keep points of a later release, a bucket of 32 points takes 68 core
cycles of read, 256 of emit at the link's rate and 128 of compaction, so the
store sends 9.4 M points/s, still twice the sustained workload. One-sample packets with their
one-cycle gap would make 4 x 50 MHz / 6 = 33 M points/s, twice the link rate,
and the back-pressure then reaches the ingress FIFOs, which drop whole packets
and count them. The sustained workload uses waveforms of two 16-sample packets,
4.8 M points/s, well under the link rate.

Release delay
-------------

A point is on time when it reaches its bucket before its interval is due. In the
worst case the centroid lies at the start of its interval and at the first of
*L* samples, and the sweep closes the slot up to one lap after it turned quiet.
With the lap *S* in ticks the point is on time when

* ``RELEASE_DELAY + 2^BUCKET_SHIFT > L + QUIET_TICKS + S``.

An idle bank with all slots open laps in 1,024 core cycles, about 10 ticks at
``TICK_CYCLES`` = 100, and traffic makes the lap longer. With the reset values
(32, 2 and 8) waveforms of up to 16 samples are on time, and the longest
waveforms need a ``RELEASE_DELAY`` of 48 or more.

A longer delay costs only places. With *D* = ``RELEASE_DELAY >> BUCKET_SHIFT``
and *n* points an interval, about *D* + 2 intervals are stored at a time, and
each bucket holds about (*D* + 2) / 16 of them. The builder waits only when a
point's bucket and the next are both full, so

* ``n * (D + 2) / 16 <= 32``

keeps the store from holding the builder back. At six points an interval this
allows *D* up to about 80 intervals (320 ticks at the reset value of
``BUCKET_SHIFT``).

SRAM read
---------

The bank's reads fill most of the core period. At the slow corner the 256x64
SRAM's clock to output is 5.22 ns, 5.48 ns with the 5% derate, in a 7.5 ns
period. With 0.2 ns of setup uncertainty and 0.2 ns of flop setup, 1.6 ns is
left for the wire from the SRAM pins to the capture flops and the clock skew
between them. Nothing may sit between an SRAM's outputs and its capture flops,
and those flops are placed at the pins. The 256x48 SRAMs of the point store
behave alike (5.26 to 5.40 ns). The farthest bank sets the wire in cycle 0
(crossbar to bank request register) and in cycle 3 (pixel table capture to
slot table address), and the floorplan keeps both within the period. The
placed timing is set by the flow runs.

Core clock insertion and SRAM lead
----------------------------------

The insertion of ``core_clk`` follows from the trunk's length. A repeater
stage (sg13g2_buf_8 driving 400 um of wire and the next repeater) takes
about 0.19 ns at slow and 0.075 ns at fast, 0.48 and 0.19 ns per mm. The
terms below are late arrivals at slow and early ones at fast, on the
placement parasitics with the fitted wire RC, read at the clock stage of
the committed plan on the tenth pass's placement (run record *Clock plan
trials*).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - Slow
     - Fast
   * - pad to its core pin
     - 0.44 ns
     - 0.14 ns
   * - trunk, 1.1 mm to the hub, and the hub
     - 0.73 ns
     - 0.24 ns
   * - hub to the tap, up to 1.2 mm with the balance stages
     - 0.95 ns
     - 0.43 ns
   * - local tree, 7 to 9 levels of sg13g2_buf_8, gate and gated tree
     - 1.3 to 2.0 ns
     - 0.4 to 0.8 ns
   * - insertion at the registers
     - 3.4 to 4.2 ns
     - 1.2 to 1.6 ns

The check bounds the insertion at 4.6 ns at slow and 1.9 ns at fast, which
leaves about 0.4 ns and 0.3 ns for routing. The local trees set the spread
within a tap: a gate's registers sit two to four levels below the gate, so
gated groups of different size arrive up to 1.1 ns apart at slow and 0.45 ns
at fast. A gated tree that spanned two regions would add its wire to that,
which the gate clones (*Core clock tree*) prevent; the late capture of the
summary registers adds 0.3 ns to four pins. The check holds that spread to
1.2 ns and 0.5 ns, and the tap means
to within 0.15 ns of each other at slow, the balance step's tolerance and
half a stage, with room for routing.

The SRAM lead *a* is how much earlier an SRAM's clock arrives than the mean
of its bank's registers. It adds to the read path and takes from every path
into the SRAM. The read budget (*SRAM read*) leaves 1.62 ns for wire and
skew at *a* = 0, and becomes 1.62 + *a*. Into the SRAM, the enables bind:
``A_MEN`` and ``A_WEN`` need 0.32 to 0.45 ns of setup at slow, and the
address and data inputs none. On the tenth pass's worst path
(``sweep_slot[1]`` into ``A_MEN``) the launching register's clock arrived
1.7 ns after the SRAM's, and setup closed at +0.036 ns only after four ECO
rounds. At fast the SRAM inputs need 0.16 to 0.39 ns of hold (``A_DIN``
most), which a register's clock-to-output of about 0.2 ns does not cover,
so each ns of lead at fast saves as much hold delay on every SRAM input.
We set *a* to 0.35 ns at slow, which the stages make about 0.12 ns at fast:

* the read budget grows to 1.97 ns, which covers the wire and the 1.1 ns
  spread of the bank's registers;
* the enable paths lose 0.35 ns against a lead of 0 instead of 1.7 ns, plus
  at most the spread of their launching registers above the mean;
* hold into the SRAM at fast needs 0.12 ns less delay than with equal
  clocks.

The check bounds the lead per bank at 0.15 to 0.55 ns at slow and 0.05 to
0.30 ns at fast.

Front-end hold
--------------

Input data arrives at least 2.0 ns after the ``fe_clk`` edge at its pad. In
``shift`` the same pads carry scan data with a minimum delay of 0 against
``core_clk``, which reaches the port registers through the test clock mux
later than ``fe_clk`` does. Every input drives one port register and has a
chain of sg13g2_dlygate4sd3_1 cells of its own, so hold asks for a delay on
each input that grows with the insertion *L* at its register (the late
arrival of the clock counted from the ``fe_clk`` pad, at the corner in
question). We place the port registers next to their pads and run ``fe_clk``
on a designed trunk to the four port groups and the output registers. The
terms below are read from the routed paths of the first full pass (run record
*First full pass*) with the 5% derates and the clock uncertainties, and *m* is
the hold margin.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Term
     - Slow
     - Fast
   * - board driver and input pad, early (rise)
     - 0.32 ns
     - 0.13 ns
   * - hold time of sg13g2_sdfrbpq_1 at D
     - -0.25 ns
     - -0.10 ns
   * - ``core_clk`` pad to the port registers in ``shift``, less ``fe_clk``
       pad to them in ``func``
     - 1.37 ns
     - 0.49 ns
   * - delay needed for hold in ``func``
     - *L* - 2.52 + *m*
     - *L* - 2.18 + *m*
   * - delay needed for hold in ``shift``
     - *L* + 0.85 + *m*
     - *L* + 0.31 + *m*
   * - one delay cell, early (hold) and late (setup)
     - 0.545 and 0.641 ns
     - 0.235 and 0.267 ns
   * - data at the pad output, late (13.0 ns, driver, pad fall)
     - 14.03 ns
     - 13.42 ns
   * - setup time of sg13g2_sdfrbpq_1 at D
     - 0.35 ns
     - 0.13 ns
   * - setup slack with *N* cells (early clock arrival 0.88 *L*)
     - 5.12 + 0.88 *L* - 0.641 *N*
     - 5.94 + 0.88 *L* - 0.267 *N*
   * - largest *L* with *N* = 8 and *m* = 0.2 ns
     - 3.30 ns
     - 1.37 ns
   * - setup slack at that *L* with 8 cells
     - 2.9 ns
     - 5.0 ns

Hold in ``shift`` sets the cells at both corners, and hold in ``func`` alone
would close without any cell up to 2.3 ns at slow. We allow at most eight
cells on an input, the most that the first pass placed (272 cells on the 36
inputs), because each cell gives 0.545 ns of hold at slow and takes 0.641 ns
of setup. A margin of 0.2 ns covers insertion that grows between the
placement parasitics that hold is repaired on and the routed ones (by up to
0.10 ns in the first pass). The insertion at every front-end port register
must therefore stay under 3.3 ns at slow and 1.35 ns at fast, which allows a
ratio of fast to slow of about 0.41. The spread within a port group enters
neither window, since each chain is sized for its own register, and is held
to 0.3 ns for the port skew limit of 0.6 ns from the mean.

The first full pass measured 2.30 to 2.81 ns at slow and 0.93 to 1.11 ns at
fast, a ratio of 0.40, with 7 or 8 cells on each input. Its worst front-end
slacks were 0.25 ns (slow) and 0.24 ns (fast) for hold in ``shift``, 3.61 ns
for hold in ``func`` and 2.02 ns for setup, both at slow.

Output window
-------------

The link budget is 4.0 ns maximum and -1.0 ns minimum output delay on both
edges of ``out_clk`` at its pad. Data launched at one edge is captured at the
next, 10 ns later, so each data change must arrive between 1.0 ns (hold) and
10 - 4.0 = 6.0 ns (setup) after the ``out_clk`` edge at the pads. The setup
uncertainty of 0.5 ns lowers the upper limit to 5.5 ns and the hold
uncertainty raises the lower limit to 1.05 ns.

The data and clock lanes share the clock tree up to their flops and have
identical flops and gates after them, so only the delay line, the difference
between the pads' rise and fall into 10 pF and the 5% derate on each path
remain. The lane itself (about 0.5 ns at slow and 0.25 ns at fast, an
estimate) appears on both sides and counts only through the derate. The
figures come from the kit's Liberty views at 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 34

   * - Check
     - Delay line
     - Data pad
     - Clock pad
     - Data change after the clock edge
   * - setup, slow
     - 4.4 ns (longest)
     - 4.36 ns (rise)
     - 4.05 ns (fall)
     - 1.05 x (0.5 + 4.4 + 4.36) - 0.95 x (0.5 + 4.05) = 5.40 ns, within
       5.5 ns by 0.10 ns
   * - hold, fast
     - 1.8 ns (shortest)
     - 1.50 ns (fall)
     - 1.86 ns (rise)
     - 0.95 x (0.25 + 1.8 + 1.50) - 1.05 x (0.25 + 1.86) = 1.16 ns, above
       1.05 ns by 0.11 ns
   * - setup, fast
     - 1.9 ns
     - 1.86 ns
     - 1.50 ns
     - 2.55 ns, far inside
   * - hold, slow
     - 4.2 ns
     - 4.06 ns
     - 4.28 ns
     - 3.3 ns, far inside

The seven-cell line measures about 2.6 ns typical, 4.2 to 4.4 ns at slow and
1.8 to 1.9 ns at fast. Solving the two binding checks for the line gives a
window of about 2.45 to 2.65 ns typical, and the seven cells sit inside it.
Both margins are about 0.1 ns, so the placed lanes must stay matched.

The checks on extracted parasitics of the second full pass, with every lane
packed at its pad, miss by 0.93 ns at slow and 0.15 ns at fast and pass at
typical. Three terms that the estimate above left out account for it:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - Slow
     - Fast
   * - fe_clk input pad, fall less rise (a half period that starts at a
       falling edge is shorter by this)
     - 0.69 ns
     - 0.29 ns
   * - output pad into 10 pF, rising out_clk less falling data
     - about 0
     - 0.54 ns
   * - lane flop driving the serializer and scan loads as well (189 fF on
       the worst lane, 1.18 ns against 0.42 ns for the out_clk lane)
     - 0.76 ns
     - not measured

The third term binds setup at slow and the second hold at fast. The
forwarded clock's latency is also traced through both flops of its lane,
since the exclusive OR is not unate, so an out_clk edge is timed from
either fe_clk edge. A buffer beside each lane flop for its other loads
removes most of the third term. The first two are properties of the kit's
pads, and with them the seven-cell line, which spreads 2.4 ns from fast to
slow, leaves almost no margin, so the link does not yet meet its window.

Each lane has four checks, two per ``out_clk`` edge. Data launched by a
lane's rising-edge flop is held against the rising edge of ``out_clk`` (hold
R, at fast) and set up against the next falling edge (setup F, at slow);
data from its falling-edge flop is held against the falling edge (hold F)
and set up against the next rising edge (setup R). On the final databases
of the fifth and sixth full passes with their sign-off runs' parasitics,
timed one corner per session (OpenSTA, the committed SDC):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Lane
     - hold R, fast
     - setup F, slow
     - hold F, fast
     - setup R, slow
   * - fifth pass, ``out_data[0]``
     - -0.192 ns
     - -0.073 ns
     - +0.148 ns
     - +0.400 ns
   * - fifth pass, ``out_data[4]``
     - -0.128 ns
     - -0.311 ns
     - +0.190 ns
     - +0.248 ns
   * - sixth pass, ``out_data[0]``
     - -0.108 ns
     - +0.064 ns
     - +0.370 ns
     - +0.412 ns
   * - sixth pass, ``out_data[4]``
     - -0.058 ns
     - -0.119 ns
     - +0.396 ns
     - +0.290 ns

The rising edge of ``out_clk`` leaves its pad about 0.37 ns later than the
falling edge at fast (the pad's own tables into 10 pF, before the derates),
which costs hold R and setup F and gives to the other two. In the sixth
pass the link's falling-edge flops were clocked as late as its rising-edge
flops (2.942 and 2.952 ns at slow at the clock stage, against 2.943 and
3.161 ns in the fifth), and setup F rose by about 0.2 ns while setup R
changed little.

Slack moves between the checks at a poor rate: a clock-tree delay of *d*
at fast is about 2.55 *d* at slow (0.236 and 0.60 ns for one delay cell of
the line). Clocking the clock lane's falling-edge flop later by *b* gives
setup F 2.55 *b* and takes *b* from hold F; hold R gains only from the
clock lane's rising-edge flop clocked earlier (each ns at fast costs
2.55 ns of setup R) or a lane's rising-edge flop clocked later (costing
setup F as much). Solving the four checks for the best common margin with
each lane's offsets free gave about +0.03 ns on the fifth pass (not
enough), and gives about +0.16 ns for ``out_data[0]`` and +0.14 ns for
``out_data[4]`` on the sixth. For example, 0.12 ns at fast on the clock
lane's falling-edge flop, 0.06 ns earlier on its rising-edge flop and 0.05
to 0.1 ns later on the data lanes' rising-edge flops leave every check of
these two lanes above +0.05 ns. The path report shows no clock
reconvergence credit on these paths, since the capture clock is the
generated ``out_clk`` traced through the lane flop; credited, it would give
hold R about 0.1 ns at fast.

That estimate took each edge of ``out_clk`` from the flop that drives it in
the circuit: the rising edge from the clock lane's rising-edge flop, the
falling edge from its falling-edge flop. The timer did not while the clock
was written with ``-divide_by 1``: the clock lane's exclusive OR is not
unate, so it derived each edge of ``out_clk`` from either flop, and took the
later for hold and the earlier for setup. The seventh full pass built offsets
(a delay on the clock lane's falling-edge flop of about 0.30 ns at fast, and
on every data lane's flops) and read, on its sign-off run, hold R -0.236 ns
at fast and setup F -0.523 ns at slow: its path report of the worst hold
check takes the rising edge of ``out_clk`` from the falling edge of
``fe_clk`` through the delayed flop. A clock sense on the exclusive OR's
output changed nothing, since the generated clock's latency is traced
through the flops and not propagated.

The func constraints now write ``out_clk`` with ``-edges {1 2 3}``: the same
waveform (rising at ``fe_clk``'s first edge, falling at its second, rising
at its third), with which the timer takes the latency of each ``out_clk``
edge only from the ``fe_clk`` edge of the same sense. That is the circuit's
behaviour. Lane 9's rising-edge flop loads the inverse of its falling-edge
flop at each rising edge of ``fe_clk``, so the exclusive OR goes high, and
the falling-edge flop loads the rising-edge flop's value at each falling
edge, so it goes low; neither flop moves at the other edge. The testbench
asserts it at every edge of ``out_clk`` outside a reset: the edge comes while
``fe_clk`` has the same level, less than half a period after the ``fe_clk``
edge. The assertion fails on a copy of the RTL with lane 9's two constant
inputs swapped (``out_clk`` inverted). This is a clock definition, not a
timing exception; it removes the pessimism of the other tracing and adds no
optimism, since every path that it leaves out belongs to an edge that the
circuit cannot make.

On the seventh pass's final database, with its ECO stage's extraction and
one corner per OpenSTA session, the same SDC with ``-edges`` gives setup F
+0.113 ns at slow (``out_frame``) and hold +0.139 ns at fast
(``out_data[4]``), against -0.523 and -0.236 ns with ``-divide_by 1``. The
clock stage's link lane offsets are therefore back in the flow. The eighth
full pass, built with both, met the window in its whole sign-off run
(output setup +0.111 ns at slow, output hold +0.138 ns at fast), and so did
the ninth (+0.110 ns, +0.144 ns) and the tenth: output setup +0.089 ns at
slow (``out_data[7]``) and output hold +0.145 ns at fast (``out_data[4]``);
per edge, hold at the rising edge +0.197 ns (fast), setup at the falling
edge +0.089 ns (slow), hold at the falling edge +0.145 ns (fast) and setup
at the rising edge +0.417 ns (slow), from ``make board-timing`` on the
tenth pass's parasitics.

The lane offsets are chosen at the clock stage on placement parasitics, and
routing moves the link's clock: in the fifteenth pass the rise trunk reached
``rise_stage[5]`` 0.09 ns later than before and the fall trunk the clock
lane 0.09 ns earlier, and ``out_data[5]`` kept +0.004 ns of setup at slow.
The ECO stage therefore reads each link register's worse output check in a
session per corner that loads only that corner and the func constraints
(setup at slow, hold at fast). At the start of each round a register whose
worse check is less than 0.05 ns above its goal (+0.10 ns setup, +0.03 ns
hold) gets the offset chain that lifts that check most by the cells'
measured delays, if it gains 0.02 ns or more; a chain is resized or
lengthened, never shortened. The window's worst setup and hold slacks count
with the stage's figures against the same goals as the core's paths.

``out_ready`` has 9.0 ns of input delay against ``out_clk`` at its pad, whose
edge lags the internal ``fe_clk`` edge by the lane and the pad, about 4.8 ns at
slow. Sampled at the next rising ``fe_clk`` edge it leaves about
20 - 0.5 - 9.0 - 0.13 - 1.05 x 4.8 = 5.3 ns.

SPI margins
-----------

``spi_mosi`` and ``spi_cs_n`` arrive at most 40 ns after the rising edge of
``spi_sclk`` and are sampled at the next rising edge, which leaves
100 - 40 - 0.5 = 59.5 ns less the pad and the flop setup. MISO is launched on
a rising edge and must be at the pad 45 ns before the next one, so the clock
insertion, the flop and the 16 mA pad into 10 pF (about 4.4 ns at slow) must fit
in 100 - 45 - 0.5 = 54.5 ns, which leaves about 48 ns. A falling-edge launch
would leave 50 - 45 - 0.5 = 4.5 ns, less than the pad alone. The minimum input
delay of 0 against an insertion of about 1 ns needs hold cells on the SPI
inputs, which the 100 ns period affords. A read's response register is loaded
a few core cycles after the 8th rising edge and shifted out from the 16th,
800 ns later.


RTL freeze
==========

The RTL is frozen at commit 5acbab4, the last commit that changed ``rtl/``.
The first full pass from synthesis to GDS called for no RTL change: its
fixes are in the flow and the constraints. A later change of
the RTL needs a reason from a report, a review finding or a failing test, and
is recorded with that reason.

Verification
============

The verification rests on a reference model, cases generated from it, a
self-checking testbench and the sign-off checks.

* The reference model is a Python model of the chip written from this
  specification and *Pixel aggregator interface* before the RTL. It runs a
  case's command list against the ports, SPI and link, and its own unit tests
  run in CI.
* The case generator builds each case as a stimulus file of commands and an
  expected file of points in the order in which they must leave. Points of
  equal centroid form a group that may leave in any order. The generator runs
  each case in the model with nominal timing and with eight timing profiles
  that vary the latencies that the specification leaves open, and keeps the
  case only when all of them give the same points and register reads. The
  expected output therefore follows from the specification alone. Unless a
  case says otherwise, chip time moves only with headers and the release
  delay is 1,024 ticks against 128-tick buckets, so a point reaches the store
  long before its interval is due.
* The testbench is written from the two documents, independently of the RTL.
  Four port drivers send the packets with their data 4 ns after the
  ``fe_clk`` edge, an SPI master raises ``spi_cs_n`` 2 ns after the last edge
  of each frame, and a DDR receiver checks every point against the expected
  order. A watchdog fails a run that makes no progress for 50,000 ``fe_clk``
  cycles. Each run is one case, selected by its name.
* The RTL carries assertions that every Gray-coded crossing moves by one bit
  a cycle (``packet_count_one_bit`` and ``read_position_one_bit`` in the
  ingress ports, ``write_pointer_one_bit`` and ``read_pointer_one_bit`` in the
  output link), that the sweep's registered open bit matches the open bits
  in its close cycle, and that an eviction finds the bank's lead known and
  idle (``evict_oldest_check``). A failed assertion fails the run.
* The sign-off command runs the bench on the RTL and on the netlists, and
  measures line and branch coverage and the mutants that the bench catches.
  CI runs the model's tests and the lock, design and bench checks on every
  landing.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - basic
     - single packets, pedestals, continuation up to 32 samples, wrong
       timestamps, zero charge, two and four ports on one bank, and a
       held-back packet read while its port publishes the next
   * - spacing
     - two and three packets of one pixel at every spacing from back to back
       to beyond the pipeline depth, four ports on one bank in one cycle,
       an eviction while the oldest waveform is written back, and three new
       pixels back to back into a full ring
   * - slots
     - a full ring, eviction of the oldest waveform after slots reopened by
       their own pixels, equal starts, eviction meeting a lookup of the
       evicted pixel and of the slot just continued, stale pointers
   * - ring
     - the four rings walked with a close and an open in one cycle, the one
       slot that the sweep freed in a full ring, eviction order after a slot
       freed by the sweep is reused, starts across the 16-bit wrap, a search
       past full groups, and a waveform that stays open while the ring
       passes its slot
   * - sweep
     - a lone packet closed by the sweep, flushes with waveforms open and
       with slots still taking samples, the sweep against each phase of a
       packet, and a slot held on every lap while an older waveform of the
       same bank turns quiet
   * - order
     - 40 points in one interval with spill, a point of a released interval,
       the timestamp wrap, silence longer than half the range, and a
       four-tick bucket that leaves in another order than its points closed
   * - backpressure
     - ``out_ready`` low while a point of the aliasing interval arrives,
       ``out_ready`` toggling
   * - errors
     - truncated and extended packets, among them a one-sample packet one
       byte too long, three times over on each port with no reset between,
       so that the FIFO must take back every malformed packet's bytes, and
       packets dropped and counted during a core reset
   * - overload
     - more points than the link takes, where every packet becomes one point
       or one counted drop
   * - resets
     - each reset alone in mid-traffic and an access right after it, chip
       time after a core reset with headers near 0x9000, a pedestal write
       refused during a core reset
   * - latency
     - ``FIGURE lookup_cycles_bank0`` to ``_bank3`` (longest) and ``FIGURE
       lookup_shortest_bank0`` to ``_bank3`` from the monitors, with each
       port on its own bank
   * - workload
     - all ports at line rate with two-packet waveforms, ``FIGURE
       line_rate_pct`` and the activity for power

The targets are a worst lookup latency of 5 cycles with no spread between
banks, and 100% of offered bytes accepted in the workload.

Measured lookup latency per bank, in core cycles, from the ``latency`` case
(``FIGURE lookup_shortest_bank0`` to ``_bank3`` and ``FIGURE
lookup_cycles_bank0`` to ``_bank3``), from the whole sign-off run of the
tenth full pass (``make signoff``, flow of commit ddbf50b). RTL: its bench.
Final netlist: its gate-level runs of the final netlist (cells with no
delay), each of the 8 that print the monitors, from random starts and from
all ones, giving the same figures. The first such table came from
``signoff run --only bench,gatesim`` at commit 6a19929 and the fourth full
pass's final netlist, with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Bank
     - RTL shortest
     - RTL longest
     - Netlist shortest
     - Netlist longest
   * - 0
     - 5
     - 5
     - 5
     - 5
   * - 1
     - 5
     - 5
     - 5
     - 5
   * - 2
     - 5
     - 5
     - 5
     - 5
   * - 3
     - 5
     - 5
     - 5
     - 5

Coverage and mutants
--------------------

The figures below are from the sign-off coverage and mutant checks of the
fifteenth full pass (commit 1bcecd8).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Result
     - Required
   * - mutants over all modules
     - 28 of 30 caught, 1 more proved equivalent
     - 85%
   * - mutants in control logic
     - 19 of 20 caught
     - 70%
   * - line coverage
     - 99.4% (1,444 of 1,452)
     - 90%
   * - branch coverage
     - 97.7% (607 of 621)
     - 90%

The surviving mutants each remove the reset of one register:

* ``evict_issued`` in the context bank, which marks the cycle after an
  eviction read is issued,
* ``request_seen`` in the register file, the previous value of the
  synchronized SPI request toggle,
* ``packet_available`` in the ingress port, the core side's test for a
  whole packet.

Each of these registers loads, at every clock edge, a value that is held at
its reset value while its domain is in reset. In ``func`` every domain reset
lasts at least two edges of its clock, because the release passes through the
two-flop chain, so the register reaches its reset value during the reset even
without a reset of its own. Only a reset shorter than one clock period could
leave it wrong for a cycle, and that is possible only in ``shift``, where the
resets come from ``rst_n`` directly. No functional test can therefore tell
these mutants from the design.

A further mutant, which holds the sweep's skip of a held slot at 0 in one
bank (``sweep_open_held``), survived the earlier cases. The sweep then waits at
a held slot instead of moving on, which only delays a close while the hold is
brief. The sweep case now keeps one slot of a bank held on every lap by a
stream of zero-charge packets while an older waveform of that bank turns
quiet. The design closes the quiet waveform within a lap, so its continuation
2,200 core cycles later starts a point of its own, while the mutant follows
the held slot round the ring, never reaches the quiet one, and merges the
continuation into one point.
