==========================
Pixel aggregator interface
==========================

The chip has four byte-wide front-end input ports on ``fe_clk``, a DDR byte
output link with a forwarded clock, an SPI target for configuration, a core
clock, a reset and two test pins. This document gives everything that can be
seen at those pins and in the registers, and the outcome wherever two requests
can meet on one address or resource. The architecture behind it is in *Pixel
aggregator specification*.


Pins
====

All budgets hold in ``func`` and count from the named clock's edge at its
pad. The board drives each input like sg13g2_buf_4 and loads each output
with 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 24 9 16 13 38

   * - Pin
     - Dir
     - Pad side
     - Clock
     - Budget
   * - ``fe0_data[7:0]``, ``fe0_valid``
     - in
     - west, north half
     - fe_clk
     - input delay 2.0 ns min, 13.0 ns max, rising edge
   * - ``fe_clk``
     - in
     - west, middle
     -
     - 20 ns period
   * - ``fe1_data[7:0]``, ``fe1_valid``
     - in
     - west, south half
     - fe_clk
     - as fe0
   * - ``fe2_data[7:0]``, ``fe2_valid``
     - in
     - north
     - fe_clk
     - as fe0
   * - ``fe3_data[7:0]``, ``fe3_valid``
     - in
     - north
     - fe_clk
     - as fe0
   * - ``out_data[7:0]``, ``out_frame``
     - out
     - east
     - out_clk
     - output delay -1.0 ns min, 4.0 ns max, both edges, 16 mA pads
   * - ``out_clk``
     - out
     - east
     -
     - forwarded fe_clk, 16 mA pad
   * - ``out_ready``
     - in
     - east
     - out_clk
     - input delay 0 ns min, 9.0 ns max, rising edge
   * - ``core_clk``
     - in
     - south
     -
     - 7.5 ns period in func, 40 ns in shift
   * - ``rst_n``
     - in
     - south
     - none
     - active low, asynchronous assertion
   * - ``spi_sclk``
     - in
     - south
     -
     - 100 ns period, low when idle
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - south
     - spi_sclk
     - input delay 0 ns min, 40 ns max, rising edge
   * - ``spi_miso``
     - out
     - south
     - spi_sclk
     - output delay 0 ns min, 45 ns max, rising edge, 16 mA pad
   * - ``scan_en``, ``test_mode``
     - in
     - south
     -
     - static, 0 in func
   * - VDD, VSS, IOVDD, IOVSS
     - supply
     - one of each on every side
     -
     -

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) all flops shift on
``core_clk`` at 25 MHz. Eight scan chains enter on front-end data pads and
leave on ``out_data[7:0]``, and the tester budget is 10 ns each way on the
scan pads. ``test_mode`` may change only while ``rst_n`` is low.


Front-end ports
===============

A port samples ``feN_data`` and ``feN_valid`` at each rising edge of
``fe_clk``. A packet is a four-byte header and *n* samples, one byte a cycle
with ``feN_valid`` high, followed by at least one cycle with ``feN_valid``
low.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Byte
     - Bits
     - Content
   * - 0
     - [7:0]
     - pixel[11:4]
   * - 1
     - [7:4]
     - pixel[3:0]
   * - 1
     - [3:0]
     - *n* - 1, for 1 to 16 samples
   * - 2
     - [7:0]
     - timestamp[15:8]
   * - 3
     - [7:0]
     - timestamp[7:0]
   * - 4 to 3 + *n*
     - [7:0]
     - unsigned ADC samples at ticks timestamp, timestamp + 1, and so on

A port is armed by a cycle with valid low, and an armed port takes the first
byte with valid high as byte 0 of a header. Chip reset, the front-end soft
reset and a framing error disarm it. The outcome of each packet is one of the
following, and each packet is counted at most once.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Packet
     - Outcome
   * - well formed, room for 4 + *n* bytes at byte 1
     - admitted, and published to the core one cycle after its last byte
   * - valid falls before the last byte
     - discarded, FRAME_ERRORS + 1, the port is armed by that low cycle
   * - valid still high in the cycle after the last byte
     - discarded, FRAME_ERRORS + 1, the port waits for valid low, so a packet
       sent with no gap after it is lost too
   * - no room for 4 + *n* bytes at byte 1
     - dropped whole, DROPS + 1, whatever its framing
   * - header arrives while the FIFO is closed by a reset
     - dropped whole, DROPS + 1
   * - admitted, then its FIFO closes before the last byte
     - dropped, DROPS + 1, whatever its framing
   * - bytes with valid high while the port is not armed
     - ignored, not counted

The free-space test counts the bytes that the core has not yet read, seen
about four ``fe_clk`` cycles late. The core sees a packet only once all of it
is in the FIFO, and a dropped or discarded packet leaves no trace but its
count. The FIFO holds 48 bytes, so a port can take a longest packet while an
earlier one waits for its bank.


Output link
===========

A point is 48 bits and leaves as six bytes in three ``fe_clk`` cycles,
``out_frame`` high on all six.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Byte
     - ``out_clk`` during the byte
     - Point bits
     - Field
   * - 0
     - high
     - [47:40]
     - pixel[11:4]
   * - 1
     - low
     - [39:32]
     - pixel[3:0], centroid tick[15:12]
   * - 2
     - high
     - [31:24]
     - centroid tick[11:4]
   * - 3
     - low
     - [23:16]
     - centroid tick[3:0], fraction[3:0]
   * - 4
     - high
     - [15:8]
     - charge[12:5]
   * - 5
     - low
     - [7:0]
     - charge[4:0], evicted, late, 0

The pixel is that of the waveform. For sample *i* of a waveform, at tick
start + *i*, the charge is ``q_i = max(sample_i - pedestal, 0)``. The point
carries

* the charge ``sum(q_i)``, 1 to 8,160,
* the centroid ``start * 16 + floor(16 * sum(q_i * i) / sum(q_i))`` modulo
  2\ :sup:`20`, a tick with four fractional bits,
* the evicted flag, set when the waveform was cut short because all 256 slots
  of its bank were open and it had the earliest start among them, and
* the late flag, set when the point left out of time order because its bucket
  was full or its interval had already been released.

A waveform is the run of samples of one pixel from consecutive packets in
which each packet starts at the tick after the previous one's last sample, up
to 32 samples. A packet that does not continue the open waveform of its pixel
starts a new one. A waveform closes when a packet starts a new one, when chip
time passes its last sample by more than ``QUIET_TICKS``, on a flush or on
eviction. A waveform with zero charge makes no point.

``out_clk`` runs at the ``fe_clk`` rate whenever the front-end domain is out of
reset. Between points ``out_frame`` is low and ``out_data`` is 0. Each byte
changes 1.0 to 6.0 ns after the ``out_clk`` edge that launches it, about
2.6 ns at typical, and the receiver captures it at the next edge.

``out_ready`` is sampled at each rising edge. A point begins only at a rising
edge of ``out_clk`` at which the previous sample of ``out_ready`` was high.
After ``out_ready`` falls, the point on the link completes and at most one more
point begins, at the next rising edge. Points resume, without loss, once
``out_ready`` is high again.

Time order
----------

Points leave by time bucket. A point's interval is its centroid tick shifted
right by ``BUCKET_SHIFT``. Interval *k* is due while
``(chip_time - ((k + 1) << BUCKET_SHIFT)) mod 65536`` lies in
``RELEASE_DELAY`` to 61439. The remaining 4,096 ticks are the lead window, in
which a tick counts as ahead of chip time. An overdue interval therefore stays
due through a stall of ``out_ready`` of up to 61,439 ticks. During a flush all
intervals are due at once. Intervals leave in increasing order, and the points
of an interval leave in increasing order of their full 20-bit centroid,
compared as a signed 20-bit wrap-around difference. Points with equal
centroids leave in any order.

The store walks the intervals in order and passes an interval only when it is
due or a flush runs, whether it holds points or not. An interval counts as
released once the store has passed it, and it stays released, also after a
flush, once the store has emptied and after a larger ``RELEASE_DELAY`` is
written. A later point of a released interval leaves at once with the late
flag. The points without the late flag therefore leave in non-decreasing
centroid order, and at most 32 points of one interval keep that order.

Chip time is a 16-bit tick count that advances every ``TICK_CYCLES`` core
cycles. After each reset of the core datapath the first accepted header
loads it with its timestamp, and each later one loads it when its timestamp is
ahead by 1 to 32767. A header counts as accepted when the crossbar grants it,
and it reaches chip time four core cycles later.


SPI
===

The target works in mode 0 (``spi_sclk`` low when idle, data sampled on the
rising edge) with 32-bit frames, most significant bit first, while
``spi_cs_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Frame bits
     - MOSI
     - MISO
   * - [31]
     - 1 for a write, 0 for a read
     - 0
   * - [30:24]
     - register address
     - 0
   * - [23:16]
     - ignored
     - 0
   * - [15:0]
     - write data, ignored in a read
     - the register read (read frame), or the last register read (write
       frame)

MISO changes just after each rising edge and holds for the whole following
period, so bit 15 of a read is driven after the 16th rising edge and taken by
the host at the 17th. A read takes the register's value a few core cycles
after the 8th rising edge. A write takes effect a few core cycles after the 32nd rising edge, so a read in
the next frame sees it. Frames may follow each other with ``spi_cs_n`` held
low. A frame cut by ``spi_cs_n`` high before its 32nd rising edge writes
nothing, and ``spi_cs_n`` may rise at any time after the 32nd rising edge
without losing the write. ``spi_miso`` is 0 while ``spi_cs_n`` is high. Reads
have no side effects.


Register map
============

Registers are 16 bits wide. Unused addresses and bits read 0, and writes to
them and to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5041
     -
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] flush, write 1 to start, reads 0. [1] core soft reset. [2]
       front-end soft reset. A write sets all three at once.
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x0000
     - [0] indirect access busy. [1] indirect access refused, sticky, write 1
       to clear. [2] core datapath in reset. [3] front-end domain in reset.
       Bits 2 and 3 are 1 while their domain is held in reset.
   * - 0x03
     - TICK_CYCLES
     - RW
     - 100
     - core cycles per chip-time tick, 0 acts as 1
   * - 0x04
     - QUIET_TICKS
     - RW
     - 8
     - ticks after a waveform's last sample before it closes
   * - 0x05
     - BUCKET_SHIFT
     - RW
     - 2
     - [2:0] interval is the centroid tick shifted right by this
   * - 0x06
     - RELEASE_DELAY
     - RW
     - 32
     - ticks after an interval's end before it leaves, below 32768. A larger
       value holds back the intervals not yet released.
   * - 0x08
     - PED_CTRL
     - RW
     - 0x0000
     - [15:14] operation (01 read, 10 write), [11:0] pixel. A write with a
       read or write operation starts an indirect access. The register reads
       back the last value written while STATUS[0] was 0, a write refused
       during a core reset included. [13:12] are kept and read back.
   * - 0x09
     - PED_WDATA
     - RW
     - 0x0000
     - [7:0] pedestal for the next indirect write
   * - 0x0A
     - PED_RDATA
     - RO
     - 0x0000
     - [7:0] pedestal from the last indirect read
   * - 0x10 to 0x13
     - DROPS
     - RO, clear
     - 0
     - packets dropped, one counter per port
   * - 0x14 to 0x17
     - FRAME_ERRORS
     - RO, clear
     - 0
     - framing errors, one counter per port
   * - 0x18 to 0x1B
     - EVICTIONS
     - RO, clear
     - 0
     - slots evicted, one counter per bank
   * - 0x1C
     - ZERO_CHARGE
     - RO, clear
     - 0
     - waveforms closed with zero charge
   * - 0x1D
     - LATE_POINTS
     - RO, clear
     - 0
     - points given the late flag
   * - 0x1E
     - POINTS_OUT
     - RO, clear
     - 0
     - points taken by the output link's FIFO
   * - 0x20 to 0x23
     - LATENCY
     - RO, clear
     - 0x00FF
     - one monitor per bank, [15:8] longest and [7:0] shortest lookup latency
       in core cycles

"Clear" means that a write of any value sets the register to its reset value.
The configuration takes effect within a few core cycles of the write.
``BUCKET_SHIFT`` must not change while points are stored. A smaller
``TICK_CYCLES`` ends the current tick at once when the count left in it is at
least the new value, and a larger one takes effect at the next tick.

Counters
--------

Each counter is 16 bits and stops at 0xFFFF. The counters keep their values
through both soft resets and clear only on a chip reset or a write.

* DROPS counts refused, closed-FIFO and cut packets as listed under Front-end
  ports. Packets whose header arrives while the core datapath is in reset are
  counted, because the FIFO is closed. Packets that arrive while the
  front-end domain is in reset are not counted.
* FRAME_ERRORS counts packets whose valid falls early or stays high after the
  last byte. A packet whose header finds the FIFO closed counts as a drop,
  whatever its framing, and nothing is counted while the front-end domain is
  in reset.
* EVICTIONS counts each slot evicted, also one whose waveform has zero charge
  and makes no point.
* ZERO_CHARGE counts waveforms that closed with zero charge.
* LATE_POINTS counts each point given the late flag, once.
* POINTS_OUT counts points as the output link's FIFO takes them. A point lost
  in that FIFO to a front-end reset has been counted.

A LATENCY monitor records the cycles from the crossbar input register to the
slot entry in the bank, for lookups granted in their first cycle. The longest
is 0 and the shortest 0xFF until the first such lookup. Without contention
both read 5.

Pedestal access
---------------

Pedestals are undefined after power-up and are kept through all resets. They
are written and read one at a time:

1. For a write, write the pedestal to PED_WDATA, then 0x8000 + pixel to
   PED_CTRL. For a read, write 0x4000 + pixel to PED_CTRL.
2. Wait until STATUS[0] reads 0.
3. For a read, read PED_RDATA.

An access waits for a pixel table cycle that its bank's lookups and pointer
writes leave free. On an idle bank it finishes within a few core cycles, well
before the next frame, but sustained traffic into that bank can delay it.
Pedestals are best loaded with the front-end soft reset set and the core
running.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - two or more ports with a header for one bank
     - round robin, starting after the port granted last. The grant holds from
       the header to the packet's last sample, and the bank takes its next
       header in the cycle after that sample at the earliest.
   * - lookup of a pixel whose pointer write or slot write-back is still
       buffered
     - the newer value wins and the lookup takes no extra cycle, so a packet
       continues the waveform of the packet just before it at any spacing
   * - quiet sweep against a lookup, accumulation or write-back of the same
       slot
     - the sweep skips the held slot and returns to it on its next lap. A close
       that lands before the lookup's open test makes the packet start a new
       waveform.
   * - eviction against a lookup of the evicted pixel
     - the evicted waveform leaves with the evicted flag and the packet starts
       a new waveform
   * - eviction while the oldest waveform's last packet is still being
       accumulated or written back
     - the bank holds the next header until the write-back is done, and the
       eviction then takes the oldest waveform (*Pixel aggregator
       specification*, Slots)
   * - new pixels into a full bank faster than one per sweep lap
     - each eviction after the first waits for a lap, about 1,024 core cycles,
       while the packets wait in the ingress FIFOs, which drop whole packets
       once full
   * - flush while packets arrive
     - a waveform opened during the flush may be closed by it. A point that
       the flush closes after its interval has been released leaves at once
       with the late flag.
   * - indirect pedestal access against traffic
     - the access takes only pixel table cycles that lookups and pointer writes
       leave free. A packet of that pixel uses the old or the new pedestal, and
       the order is free.
   * - indirect access while the core datapath is in reset
     - refused, nothing done, STATUS[1] set. An access waiting when the core
       reset comes is dropped and also sets STATUS[1].
   * - write of PED_CTRL with a read or write operation while STATUS[0] is 1
     - ignored, STATUS[1] set
   * - write of PED_WDATA while STATUS[0] is 1
     - ignored
   * - two points in one time bucket
     - they leave in full-centroid order, and equal centroids leave in any
       order
   * - a point for a bucket that holds points of other intervals
     - the point joins them, and each interval's points leave at its own
       release
   * - a point for a bucket that is being read into the sort index or
       compacted
     - the point waits for that phase to end, at most 128 core cycles, and is
       then placed without the late flag
   * - a point for a full bucket
     - it goes to the next interval's bucket with the late flag and leaves
       with that interval, or waits, holding back the banks behind it, until a
       release frees a place when that bucket is full too
   * - a point whose interval has already been released
     - it goes out at once with the late flag
   * - headers of several banks loading chip time in one cycle
     - the most advanced timestamp wins
   * - a chip-time tick and a header load in one cycle
     - the load wins
   * - a counter cleared in the cycle of an event
     - the counter reads 1
   * - a LATENCY monitor cleared in the cycle of a lookup report
     - the monitor restarts with that lookup
   * - ``out_ready`` falling during a point
     - the point completes and at most one more begins
   * - more points than the link can take
     - the banks stall, the ingress FIFOs fill, and whole packets drop and are
       counted in DROPS. Nothing else is lost, but points may be late.


Resets at the pins
==================

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Pins meanwhile
     - First access after it
   * - ``rst_n`` low
     - front-end input ignored and not counted. ``out_clk``, ``out_frame``,
       ``out_data`` and ``spi_miso`` low. Registers at reset values, pedestals
       kept.
     - a port needs one cycle with valid low, and a header before its FIFO
       opens is dropped and counted. A header is taken from the 4th rising
       ``fe_clk`` edge after ``rst_n`` rises. The first granted header loads
       chip time. SPI works from the first frame.
   * - CONTROL[1], core soft reset
     - packets dropped and counted in DROPS. Open waveforms and stored
       points lost. The point on the link completes, points in the link FIFO are
       lost, ``out_clk`` runs. SPI works, indirect access refused.
     - a header before the FIFOs reopen is dropped and counted. A header is
       taken from the 6th rising ``fe_clk`` edge after the 32nd rising
       ``spi_sclk`` edge of the write that clears the bit (the 5th at some
       clock phases). The first granted header loads chip time. Indirect
       access is accepted.
   * - CONTROL[2], front-end soft reset
     - front-end input ignored and not counted. A packet the core has begun
       finishes, others in the FIFO are lost. ``out_clk``, ``out_frame`` and
       ``out_data`` low, the point on the link is cut and the link FIFO is
       lost. Open waveforms and stored points kept. STATUS[3] is 1.
     - a port needs one cycle with valid low (the last reset cycle counts),
       and a header before its FIFO reopens is dropped and counted. A header
       is taken from the 8th rising ``fe_clk`` edge after the 32nd rising
       ``spi_sclk`` edge of the clearing write (the 7th at some clock
       phases). Waveforms continue. The link resumes with the stored points.
   * - ``spi_cs_n`` high
     - ``spi_miso`` low, a frame in progress is abandoned and writes nothing
     - the next frame works from its first rising edge

A soft-reset bit stays set until it is written 0, and the domain leaves reset
a few of its clock cycles after that write. A write to CONTROL sets both
soft-reset bits and the flush bit together. The edges above were found in
RTL simulation over the phases of the three clocks. After a soft reset the
board should keep two ``fe_clk`` cycles of margin and send its first header
from the 8th (core) or the 10th (front end) edge after the clearing write,
and after ``rst_n`` it should wait 11 ``fe_clk`` cycles, as the testbench
does.
