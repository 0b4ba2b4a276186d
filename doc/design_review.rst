===============================
Pixel aggregator design review
===============================

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's
hazards. Each finding came with a failing case, and the plan was fixed before
the RTL was written. The fixed plan was then reviewed a second time in the
same way, and its six findings were settled before the RTL as well.

Each row names the bench run or the flow run that covers the case. Bench runs
are named by their case of test inputs, and flow runs by their run record.
The sections named in the last column are those of *Pixel aggregator
specification*.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Ports 0 and 1 send 16-sample packets to bank 0 at once. With
       cut-through and the grant held per packet, bank 0 is busy for 20
       front-end cycles, and port 1's next header cannot find 20 free bytes in
       a 32-byte FIFO, so it drops. At 16 bytes no 16-sample packet fits.
     - serious
     - Store-and-forward FIFO. A port asks for its bank only with a whole
       packet waiting, so the bank is held for *n* + 1 core cycles. Depth of
       48 bytes.
     - basic (two and four ports on one bank), workload
   * - O2
     - The sweep finds the open bit of a slot just allocated, reads the
       previous owner's entry, because the new entry is written only at
       write-back, and sends its stale sums. The packet's write-back then lands
       in a closed slot.
     - serious
     - The sweep skips any slot held by the lookup pipeline, the resolved
       record, the write-back buffer or a pending open-bit change.
     - sweep (the sweep against each phase of a packet)
   * - O3
     - A lone packet on an idle chip never becomes a point, because quiet and
       release were measured against the newest header time, which stops with
       the traffic.
     - serious
     - Chip time from a tick counter (``TICK_CYCLES``) that headers move
       forward, and a flush bit.
     - sweep (lone packet, flush)
   * - O4
     - In ordinary back-to-back traffic a write-back arbitrated ahead of a
       lookup delays its read by a cycle, so the latency monitor reads 6 and
       the banks differ.
     - serious
     - Lookups have the table ports to themselves in their read cycles.
       Writes wait in one-entry buffers that the lookup compares cover, and
       the buffered value is forwarded.
     - latency, spacing, workload (``FIGURE lookup_cycles_bank0`` to
       ``_bank3``)
   * - O5
     - A track nearly parallel to the anode puts twelve points in one 8-point
       bucket. Four leave early with the late flag, ahead of older buckets.
     - serious
     - 16 buckets of 32 points, spill into the next interval's bucket with the
       late flag, and the densest track kept in order is stated (32 points in
       one interval).
     - order (40 points in one interval)
   * - L1
     - With valid high across back-to-back packets, a front-end reset released
       mid-packet makes the port read samples as a header. A cut packet whose
       header is already in a bank takes the next packet's bytes as samples.
     - serious
     - Valid low for at least one cycle between packets. A header is taken
       only after valid low following a reset or framing error. A packet is
       published only when complete and is rewound on error, and a FIFO closed
       by a reset finishes the packet that the core has begun.
     - errors, resets
   * - L2
     - After a silence longer than half the 16-bit range, the next headers
       read as the past, so slots close at once and all points are late until
       the timestamps wrap.
     - serious
     - As O3. The tick counter keeps chip time near the true time through the
       silence.
     - order (silence of 40,000 ticks)
   * - L3
     - A reset synchronizer on ``spi_sclk``, which runs only during transfers,
       eats the first two bits after a chip reset. ``spi_cs_n`` rising just
       after the last edge clears the word before the core takes it.
     - serious
     - The shift logic is reset asynchronously while ``rst_n`` is low or
       ``spi_cs_n`` is high, and each word is captured into holding registers
       that ``spi_cs_n`` does not reset.
     - resets (first frame after ``rst_n``, cut frames), and each bench frame
       raises ``spi_cs_n`` 2 ns after its last edge
   * - L4
     - Pedestals written during a core soft reset are lost, because the
       register file accepts them while the bank's table logic is held.
     - serious
     - An indirect access during a core reset is refused and flagged in
       STATUS[1]. Pedestals are loaded with the front-end reset held and the
       core running.
     - resets (write during a core reset reads back the flag and the old
       value)
   * - L5
     - The sweep clears slot 17's open bit at edge 5 of a lookup that passed
       its open test. The samples go into a closed slot whose point has
       already left.
     - serious
     - Closes by the sweep and by eviction are writes of the open bit that the
       lookup compares cover, and the sweep leaves held slots alone.
     - sweep, slots (eviction meeting a lookup of the same slot)
   * - B1
     - A bank channel of 140 um less two 20 um halos gives 78,400 um2 against
       about 100,000 um2 for a bank's flops, logic, hold buffers and tree.
     - serious
     - A channel sized from the bank's cell area at 55% before scan, never
       under 230 um (312 um in the current floorplan). The point-store SRAMs
       sit side by side in one row. Derived in Floorplan, Bank stack.
     - placement run, with the congestion map in its run record
   * - B2
     - Front-end hold needs 2.0 ns plus the 0.13 ns input pad to outlast the
       insertion with OCV. A stock tree from the west pad to the north-east
       port registers gives about 2.1 ns at slow and misses.
     - serious
     - Port registers beside their pads, a designed ``fe_clk`` trunk and
       delay cells on each input. The scan data that shares these pads
       arrives with no minimum delay in shift, so hold in shift sets the
       cells. The insertion bound of 3.3 ns at slow and 1.35 ns at fast keeps
       them to eight on an input, each costing 0.64 ns of setup at slow.
     - derived in Sizes and margins, Front-end hold. First full pass: 2.30
       to 2.81 ns at slow and 0.93 to 1.11 ns at fast, with front-end hold
       met by 0.24 ns or more in both modes (own check port_clocks).
   * - B3
     - A 3.0 ns typical delay line is 4.75 ns at slow, and the 16 mA pad rises
       in 4.27 ns into 10 pF. With OCV the data lands 0.12 to 0.27 ns past the
       4.0 ns budget.
     - serious
     - A line of seven cells, about 2.6 ns typical, inside the window computed
       for both edges at both corners. DDR flops, lines and pads together at
       the east edge.
     - derived in Sizes and margins, Output window. First full pass: the
       sign-off run missed the window by 1.94 ns at slow and 0.46 ns at
       fast, because one lane's delay-line cells were placed apart; the
       lanes are now packed at their pads (floorplan check). Eighth full
       pass, with ``out_clk`` written as ``-edges {1 2 3}`` (each edge timed
       from the fe_clk edge that makes it, asserted in the bench) and clock
       offsets on the link's flops: met at every corner in its whole
       sign-off run (output setup and output hold).
   * - B4
     - One-sample waveforms at line rate make twice the link's 16.7 M
       points/s, so a line-rate target could not hold for short waveforms.
     - serious
     - The link's point rate is stated as the bound. The line-rate workload
       uses two-packet waveforms, and an overload run checks that only whole,
       counted packets are lost.
     - workload (``FIGURE line_rate_pct``), overload
   * - B5
     - At a depth of 32 the next 20-byte header needs an occupancy of 12 bytes
       or less, so a busy bank can hold a port off for only about 9 byte
       times. Same cause as O1.
     - serious
     - As O1. The depth is 48 bytes, chosen at the trial synthesis and
       confirmed by the line-rate run. Derived in Sizes and margins, Ingress
       depth.
     - basic, workload

The review found sound the 72 pads as 23, 22, 15 and 12, a west edge near
2.48 mm and a die near 2.5 mm, SRAM reads near 5.9 ns of 7.5 ns at slow, the
1 to 6 ns output window, the SPI margins, scan at 40 ns, the IR drop, and the
absence of a loop in the back-pressure from ``out_ready`` to the ingress drops.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After a core reset chip time restarts at 0 while the front end's
       timestamps run on. Headers half the range away never read as ahead, so
       chip time is not loaded, all slots close at once and all points
       leave late.
     - serious
     - After each reset of the core datapath the first granted header loads
       chip time unconditionally, and later headers only when ahead.
     - resets (core reset while the front ends run on to headers near
       0x9000)
   * - R2
     - Order within a bucket was left free, so points of one interval could
       leave in any order and a spilled point could follow newer ones. The
       output was ordered only to the bucket width and could not be checked
       point by point.
     - moderate
     - Points of a bucket leave in full-centroid order, compared as a signed
       20-bit wrap-around difference. Equal centroids leave in any order, and
       a spilled point sorts by its centroid.
     - order (three waveforms in one four-tick bucket, which leave in
       centroid order and not in the order in which they closed), and the
       expected points of all runs
   * - R3
     - With the write pointer published at the last byte, a packet whose valid
       stays high past its end is already visible to the core, and may be in
       a bank, when the framing error is seen.
     - serious
     - A packet is published one cycle after its last byte, and only if valid
       is low in that cycle. Otherwise it is rewound and counted.
     - errors (a one-sample packet with valid high one byte too long,
       followed by a good packet that makes its own point)
   * - R4
     - While ``out_ready`` is low the due buckets cannot leave. A new point of
       the interval 16 later maps to the same bucket, mixes with the old
       points and leaves with them, ahead of its time.
     - serious
     - Each bucket holds one interval. A point whose bucket still holds
       another interval stalls the builder, and a full bucket spills only
       into the next interval's bucket.
     - backpressure (``out_ready`` low while a point of the aliasing
       interval arrives)
   * - R5
     - Slots handed out as a ring in allocation order evict the head whenever
       the ring wraps onto it, even when the sweep has freed most slots out of
       order, so live waveforms are cut and flagged for no reason.
     - serious
     - A new slot is any closed slot, found by a next-fit search. A slot is
       evicted only when all 256 are open, and the victim is the open
       waveform with the earliest start (rows E1 to E4).
     - ring (with most slots freed by the sweep, a waveform stays open and
       is not evicted while allocation passes its slot, and in a full ring the
       one slot that the sweep freed is taken)
   * - R6
     - Publishing a packet moves the byte write pointer by 5 to 20 at once, so
       its Gray code changes in several bits and the core can read a value
       that never existed.
     - serious
     - The front end sends a Gray-coded count of published packets, one step
       a packet, and the core finds packet ends from the header's sample
       count. The read pointer still moves one byte at a time.
     - basic (a held-back packet read while its port publishes the next),
       and the assertions ``packet_count_one_bit``,
       ``read_position_one_bit``, ``write_pointer_one_bit`` and
       ``read_pointer_one_bit`` in every run

First full pass
===============

Reading the layout and the reports of the first full pass gave three more
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - In the first full pass the setup from ``out_ready`` into its sample
       register missed by 1.99 ns at slow in ``func``. Shift hold repair had
       put three delay cells (about 3.2 ns at slow) on that input, to meet the
       tester's 0 ns minimum against a register 3.8 ns behind the
       ``core_clk`` pad, and the two bounds left less than 0.1 ns.
     - serious
     - The shift constraints treat ``out_ready`` as an asynchronous input
       (10 ns wire bound, no hold relation), because in ``shift`` its
       register takes its scan input. Hold repair then adds no cell on it.
     - own check ``scan_shift``, with the 33 inputs that are not scan inputs
       changing at random while the chains shift; a planted fault that lets
       ``out_ready`` into the chain fails it
   * - P2
     - The east tables ran flush with the core edge. The output pads line
       that edge for 1.2 mm, so the link's delay cells were spread by the
       placer, one stage drove 289 fF, and the output window missed by
       1.94 ns at slow and 0.46 ns at fast. On the west edge the port strips
       are cut by the tables' keep-outs.
     - serious
     - The east macros stand 40 um back from the core edge, and each lane's
       flops, gate and delay line are packed in that strip in front of its
       pad. Each west port register goes to the nearest point of its strip.
     - CI floorplan check (each port register within 150 um and every lane
       cell within 100 um of its pad), sign-off output window
   * - P3
     - The corners of the core were empty while the bank channels reached
       63% after layout, because SPI, the resets, the point builder, the
       point store's logic and the link had no planned place.
     - moderate
     - Guides in the south band: the point store's logic under its tables,
       the link east of it, and the point builder, then SPI, the register
       file and the reset and test logic west of the tables.
     - placement picture of the second full pass

Later full passes
=================

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - In the seventh full pass the link's output checks missed by
       0.523 ns (setup, slow) and 0.236 ns (hold, fast) after clock offsets
       on the link's flops that were predicted to pass. With ``out_clk``
       written as ``-divide_by 1``, the timer traced its rising edge from the
       falling edge of ``fe_clk`` through the clock lane's falling-edge flop
       as well, since the lane's exclusive OR is not unate.
     - serious
     - ``out_clk`` is written as ``-edges {1 2 3}`` (the same waveform), so
       each edge's latency comes only from the ``fe_clk`` edge of the same
       sense, which is how the lane works (specification, Output window).
     - bench assertion at every ``out_clk`` edge (fails on a copy of the
       RTL with the clock lane's constants swapped); sign-off output window
       of the eighth full pass
   * - L2
     - In the ninth full pass setup at slow missed by 0.388 ns on 2
       endpoints. On the worst path an ``sg13g2_nor4_1`` drives a net that
       reads 46 fF routed and 12 fF in the placement estimate that the ECO
       stage's repair uses for every net it changes; the repair reached
       +0.094 ns on its estimates, and the routed result read -0.388 ns.
     - serious
     - Closed in the tenth full pass. The ECO stage keeps its best round,
       and before each round's repairs, while the extraction still
       describes the routed nets, it buffers every gate on a failing setup
       path whose extracted output slew is over 0.8 ns and resizes or
       buffers the drivers of every pin over a limit. Scaling every estimate
       to the extraction's average (one experimental round) had not helped,
       since the worst net was 3.9 times its estimate: a 249 um detour for a
       driver and load 68 um apart. From the second round on it also puts a
       delay cell in front of any register input whose extracted hold slack
       is under 0.02 ns, since the hold repair judged the port register's
       changed net from its estimate and left ``held_data[1]/SCD`` at
       -0.001 ns (run record *Tenth full pass*). The tenth pass's ECO stage
       met setup, hold, slew and capacitance from round 2 on; its whole
       sign-off run gave setup +0.036 ns at slow and hold +0.046 ns at fast.
     - sign-off slack items ``setup/*`` and ``hold/*`` of the tenth full
       pass, which pass
   * - L3
     - In the ninth full pass the core-side output of the scan-enable
       input pad (``u_pad_scan_en/p2c``) was 1.22 ns against its 1.20 ns
       slew limit at slow; the ECO stage's sizing and buffering leave pads
       alone.
     - minor
     - Closed in the tenth full pass. The ECO stage now puts an
       ``sg13g2_buf_16`` at the core edge behind any pad whose core-side
       output is over its limit (one experimental round on the ninth pass's
       database: ``eco: u_pad_scan_en/p2c drives 6 loads through
       pad_drive_buffer_0``, slew 0 pins over). In the tenth pass the pin
       was within its limit in every ECO round, so the step did not act,
       and no pin is over.
     - sign-off electrical items ``slew/*`` of the tenth full pass, which
       pass
   * - L6
     - In the thirteenth full pass (mended RTL) the ECO stage's first round
       left setup at -0.010 ns at slow and hold at +0.010 ns at fast, short
       of the +0.10 and +0.03 ns goals, and one link clock leaf over the
       antenna rule after its two diode passes. Its second round read
       +0.100 ns on placement estimates and -0.383 ns routed, because
       ``repair_design``, acting on its 20% margins and on estimates while
       the extraction found no pin over a limit, put an ``sg13g2_buf_2`` in
       series with the point store's ``sg13g2_buf_2`` on 0.20 pF.
     - serious
     - From the second round on, ``repair_design`` runs only while the
       extraction finds a pin over its slew or capacitance limit, slow
       drivers are buffered on every path under the setup goal, and a
       register input under 0.04 ns of hold gets a delay cell. Diode passes
       go on while the router's check finds a violation (up to four), and
       what is left counts as a miss. The rounds go on, and are ranked, by
       their shortfall from the setup and hold goals.
     - sign-off slack, antenna and goals items of the fourteenth pass, which
       pass
   * - L7
     - After routing, both south taps of the core clock plan come about
       0.4 ns later than the clock stage's estimate, and the tap means lie
       0.33 ns apart at slow (bound 0.15). The south branch's second
       repeater drives a net that detours round the point store's even
       SRAM, which no routing layer crosses: 1,371 um routed against
       406 um in the estimate, 293 fF against 84 fF, and 0.30 ns more from
       the hub to each south tap. The trunk's first net also detours under
       that SRAM (768 against 427 um), which adds 0.10 ns at every tap.
     - moderate
     - The trunk passes the point store's SRAM row through the gap between
       its SRAMs, the south branch splits above the row and each half
       passes it through the gap or past its nearer end, and a repeater
       that would land on a macro moves along its leg. On the fourteenth
       pass's placement the south branch's second net is then 371 um
       estimated against 367 um in the global-routing guide, the trunk's
       first 392 against 396 um, and the tap means lie 0.148 ns apart at
       slow on global-routing parasitics. The SRAM feeds aim at their own
       tap's mean, since the taps' and feeds' rounding both ended in the
       lead (bank 2 at 0.546 ns).
     - own check ``clock_plan`` on the next full pass
   * - L8
     - The output link's window is set by the clock stage's lane offsets on
       placement parasitics, and routing moves the link's clock trunks. In
       the fifteenth pass ``out_data[5]`` had +0.004 ns of setup at slow
       against the falling ``out_clk``, under the +0.10 ns goal, and the ECO
       stage could not see it: its repair SDC makes the link outputs false
       paths, since with both corners loaded the forwarded clock mixes them.
     - high
     - The ECO stage reads the window in one session per corner
       (``flow/eco_corner.tcl``), counts it with its goals and misses, and
       re-chains the clock offset of any register less than 0.05 ns above
       its goals (specification, *Output window*).
     - sign-off goal ``setup_margin_ns``, sixteenth full pass: output
       setup +0.242 ns at slow, hold +0.119 ns at fast
   * - L9
     - The clock stage balances the core clock's taps on placement
       parasitics. Routed, the north and bank branches read 0.04 to 0.11 ns
       faster and the south-west leg 0.04 ns slower, and the tap means
       spread from 0.086 ns to 0.231 ns at slow (fifteenth pass; bound
       0.15 ns).
     - moderate
     - The ECO stage's first round reads the tap means on the routed
       extraction and puts stages in front of the early taps and their SRAM
       feeds (specification, *Core clock insertion and SRAM lead*).
     - own check ``clock_plan``, sixteenth full pass: tap means 0.131 ns
       apart
   * - L10
     - The ECO stage's first round ran repair_design whenever the
       extraction found a pin over its limit, also after its own step had
       buffered every such driver; on placement estimates it put in 51
       buffers, and one sg13g2_buf_1 with 8 loads read 1.65 ns of slew once
       routed, on the -0.299 ns path that made the stage take a third round
       (fifteenth pass).
     - moderate
     - repair_design runs only for a pin over its limit whose driver the
       targeted resize or buffer step left.
     - own check ``flow_targets``, sixteenth full pass: round 2 kept, no
       miss

Core clock plan
===============

The core clock plan (specification, *Core clock tree* and *Core clock
insertion and SRAM lead*) was reviewed against the requirements, which ask
for a clock structure designed from the data flow and built by scripts
that find their objects by query, in the same way: each case was worked
through the clock stage of the committed plan on the tenth pass's
placement (run record *Clock plan trials*).

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - Below each tap the local trees are the tree builder's. It hangs the
       clock gates on a shallow tree and the free registers on a deep one,
       and a gate's registers sit two to four levels below it, so within
       bank 1 the clock pins spread over 1.1 ns at slow. A path from a late
       gated register to an early one loses that much.
     - moderate
     - The free registers are raised to the gated mean below each tap, and
       the taps are balanced on their means. The gated groups are not
       balanced against each other; the spread is bounded at 1.2 ns at slow
       and 0.5 ns at fast, and the repairs cover the paths that it costs.
     - own check ``clock_plan`` (spread per tap); sign-off setup and hold
   * - K2
     - The SRAM lead is set against the mean of the bank's registers. A
       register in the late tail of its tap launches into an SRAM enable
       with the lead plus its distance from the mean.
     - moderate
     - The lead is 0.35 ns at slow where the tenth pass had 1.7 ns on its
       worst path; the rest is the spread of K1.
     - own check ``clock_plan`` (lead per bank at both corners); sign-off
       setup of the paths into ``A_MEN``
   * - K3
     - With the south band fed from the trunk where it passes (the first
       plan), the south taps came 1.3 ns early and took up to 13 delay
       stages each, and paths between the banks and the south band shared
       only 0.73 ns of clock path, so 5% derates on the rest cost about
       0.3 ns.
     - moderate
     - The south branch leaves the hub and runs back down the column, so
       every region shares the trunk up to the hub (1.17 ns at slow), at the
       cost of about 1.2 mm more clock wire.
     - *Clock plan trials*, global routing of both plans
   * - K4
     - At fast the SRAM data and address inputs need 0.28 to 0.39 ns of
       hold, which a register's clock-to-output of about 0.2 ns and a lead
       of 0.12 ns do not cover, so the hold repair must put delay cells on
       them along the SRAM pin edges, inside the channels.
     - minor
     - A larger lead would cost the enable paths at slow as much. The cells
       stand where the data is already routed to the pins.
     - sign-off hold at fast
   * - K5
     - In ``shift`` the front-end registers take ``core_clk`` through the
       test mux over a buffer chain of their own from the pad, outside the
       plan, so shift hold between them and the core's registers depends on
       two separately built paths.
     - minor
     - Shift runs at 40 ns and its hold is repaired in both modes; the
       front-end port tree keeps its own balance and bounds.
     - sign-off hold in ``shift``; own check ``port_clocks``
   * - K6
     - A clock gate's registers can stand in two regions: on the eleventh
       pass's placement 28 and 29 registers of the accumulator pipelines of
       banks 1 and 3 stood 800 to 850 um from the rest, by the crossbar's
       sample outputs in the bank to the north. One gated tree across both
       put them up to 4.86 ns at slow once routed, past the plan's 4.6 ns,
       with a spread of 1.69 ns below the tap.
     - moderate
     - A gate with a group of 16 or more registers in another region, more
       than 400 um from its largest group, gets a clone there on that
       region's tap (specification, *Core clock tree*).
     - own check ``clock_plan`` on the final layout; sign-off ``equiv`` and
       ``rtl`` (clock gates proved as enables)
   * - K7
     - The free search's summary register in each bank ends the longest
       logic of the core and was the worst endpoint at sign-off in banks 0
       and 2 of the eleventh pass (+0.090 and +0.11 ns at slow), a logic
       limit that the ECO's repairs did not move past +0.09 ns.
     - moderate
     - Its capture is made about 0.3 ns later at slow by three buffer
       stages in front of its clock pin; the paths that it starts had over
       5 ns to spare and its hold paths over 1.4 ns at slow.
     - sign-off setup and hold; own check ``clock_plan`` (spread per tap)

Point store placement
=====================

The placement of the point store was changed so that a bucket holds points of
several intervals (specification, *Point store*). These are the cases of that
change, each worked through the store cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - With ``RELEASE_DELAY`` at 128 (32 intervals at ``BUCKET_SHIFT`` 2)
       and about six points an interval, every new interval finds its home
       bucket still holding the interval 16 older, which is not yet due.
       Under one interval to a bucket the builder stalls, the stall reaches
       the ingress FIFOs, and about a third of the packets drop, at a load
       far under the link rate. The register allows any delay below 32768.
     - serious
     - A bucket holds points of any of its intervals, and each point belongs
       to the release of its own interval, or of the next one when it has
       spilled. A bucket keeps a count of its points and, as its tag, the
       earliest release among them. A release takes only the points of its
       interval into the sort index, and a compaction then moves the others
       down to the places from 0. The store now fills to its 512 places
       before the builder waits (specification, *Release delay*).
     - backpressure (a point of the aliasing interval joins the bucket whose
       release ``out_ready`` holds back, and leaves at its own release)
   * - S2
     - A point written while its bucket's release is being emitted could
       take a place that the sort index still names, or a kept point could
       be moved into one. The index would then send the new point in place
       of a released one.
     - serious
     - A new point is written at the bucket's count, and the index names
       only places below the count at the start of the release. Kept points
       are moved only by the compaction, which starts after the last point
       of the release has left and writes each point at or below the place
       it was read from. The bucket takes no point while it is compacted.
     - backpressure (the point of the aliasing interval is written while the
       older interval's 24 points are emitted)
   * - S3
     - After a release the bucket's tag must name its next release. With the
       released interval left as the tag, the pointer would pass the kept
       points' interval, since its own bucket shows no point of it, and those
       points would never leave in time.
     - serious
     - The tag is recomputed during the compaction as the earliest release
       among the points kept, those written during the emission included,
       compared by their distance from the released interval. The bucket
       takes no new point while it is read or compacted, so both passes see
       every point. A point whose home bucket is in either phase waits (at
       most 128 core cycles) rather than spill, because it is not late.
     - overload (releases that keep points of a later interval through the
       read), backpressure (a point written during the emission)
   * - S4
     - The placement decision orders the point's release against the
       pointer and the bucket's tag, and the compaction writes back a point
       that it has just matched. Circular compares built from subtractions
       behind the 16-way mux of the counts and tags, or a match of the
       captured point driving the SRAM write enable, would each take most
       of the 7.5 ns period.
     - moderate
     - The home and the next bucket are read in turn through one 16-way mux,
       which the release also uses for its count while the input side is
       idle. Its select comes from a register and its output is registered.
       Each circular order is three plain compares, registered in the select
       stage. The match of a captured point is registered, and the
       compaction writes the point in the next cycle from the capture. The
       SRAM captures keep no logic ahead of them, and the store's copy of
       ``BUCKET_SHIFT`` is a register.
     - sign-off setup of the next layout

Mends of the output link, the crossings and the outline
=======================================================

The mends of the output link's begin rule and of the FIFO crossings' resets
changed the RTL after its freeze. These are their cases
beyond the tests that show each defect.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - To begin a point at the edge after a high ``out_ready`` sample, the
       serializer must have the point's first pair ready. Loading the shift
       register from the FIFO in the same edge as the sample would put the
       FIFO read and the Gray pointer behind the ``out_ready`` input, whose
       budget leaves 9 ns at its pad.
     - moderate
     - The serializer takes the next point into its shift register ahead of
       the decision, and the sample only selects between its first pair and
       idle lanes. The link then holds four points in the FIFO and one in the
       serializer, and a core soft reset discards that one with the others.
     - backpressure (begin rule at the pins, ``out_ready`` moved 2 to 9 ns
       after the edge); output_link unit bench (five points held with
       ``out_ready`` low); sign-off ``out_ready`` budget of the next layout
   * - M2
     - One more register behind each pointer or count synchronizer makes the
       ingress free-space test see the core's reads one ``fe_clk`` cycle
       later.
     - minor
     - The lag is about four cycles and 5 bytes, so two longest packets and
       the lag fit in 45 of the 48 bytes, and the hold-off at line rate falls
       by one cycle to about 200 ns (specification, *Ingress depth*).
     - basic (two and four ports on one bank), workload
   * - M3
     - The mended output link and ingress ports add 11,500 um2 of standard
       cells. At 52% of the mended netlist's area the core grows to 1,876 um
       and the die to 2,585 um, over the 6,680,000 um2 outline.
     - serious
     - The floorplan sizes the core from the frozen netlist's standard-cell
       area, so the die stays 2,580 um, the pads and pinout stay those of
       release 1.0, and the utilization rises to about 52.3%, inside the
       floorplan check's 51 to 53%. The point store's mend keeps its area
       (152,021 against 153,216 um2 for the store alone).
     - own check ``utilization``; sign-off outline goal of the next layout

Eviction by age
===============

The victim of an eviction is the bank's open waveform with the earliest
start, kept in a lead register that every opening and every sweep read
offers to (specification, *Slots*). These are the cases that the change
was reviewed against.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Ring order is the order of age only while every slot opens in ring
       order. A slot reopened by its own pixel, the most recently closed
       slot, a next-fit search that jumps over open slots and a slot skipped
       because it was busy each leave a young waveform ahead of older ones.
     - serious
     - The victim is chosen by start, not by ring position. An exact order
       of all 256 slots (about 1.7 kbit a bank) would need more cells than
       the 66,000-cell ceiling leaves, so the bank keeps only the oldest
       waveform and lets the sweep, which reads every slot's start anyway,
       rebuild it after it is lost.
     - slots (own pixel's reopen, bank 0), ring (a slot freed by the sweep
       and reused, bank 1, starts across the 16-bit wrap), spacing (a busy
       oldest waveform, bank 3)
   * - E2
     - After the lead's slot closes, the next oldest waveform is unknown
       until the sweep has read every slot. A header that reaches its
       resolve needing a victim meanwhile has none.
     - serious
     - A full ring admits a header only while the lead is known and its slot
       is idle. The assertion ``evict_oldest_check`` in the bank fails on an
       eviction without a known, idle lead.
     - the assertion, in every bench run on the RTL (it fails in the slots
       and ring runs on a copy of the RTL whose ready ignores the lead);
       spacing (three new pixels back to back into a full ring)
   * - E3
     - The sweep can read a slot whose newest entry is still in the resolved
       record, the accumulator or the write-back buffer, and would offer an
       old start.
     - serious
     - A visit of a slot that the pipeline holds offers nothing and starts
       the count of 256 visits again, so a lap counts only slots whose table
       entry was current. Openings are offered from the resolved record.
     - spacing (busy oldest waveform), slots (eviction meeting a lookup of
       the evicted pixel)
   * - E4
     - A full bank evicts about once per sweep lap, about 1,024 core cycles
       (7.7 us) when idle, where the eviction hand evicted once per packet.
       Meanwhile the bank takes no header, continuations included. New
       pixels into a full bank at a higher rate, even one a microsecond,
       wait in the ingress FIFOs, and once a FIFO is full its port drops
       whole packets, those for other banks included.
     - serious
     - Open: not mended within the specification's memories and area.
       Knowing the next oldest waveform at every header needs an order of
       the open waveforms kept at every opening, close and eviction. The
       smallest exact one we know, a winner tree over the 256 slots, keeps
       255 bits a bank and reads the slot table about eight times an
       update, because the starts are held only there. At 12.5 M new pixels
       a second into a full bank (10.7 core cycles a packet, three of them
       taken by the lookup, write-back and eviction read) the single port
       has fewer free cycles than that. The tree's flip-flops alone, about
       1,000 of 49 um2 for the four banks, exceed the 5,314 um2 that the
       release 1.0 core has left below the floorplan check's 53% in the
       sixteenth full pass, and the die is at the outline limit. The slot
       word has two spare bits, too few for a slot pointer. The interface
       states the rate.
     - spacing (three new pixels back to back, each evicting after a lap).
       No case fills the ingress FIFOs while evictions wait.
   * - E5
     - The lead, its lap count and the comparator add logic to each bank.
     - minor
     - 62,990 logic cells after synthesis (61,134 before the change), and
       52.85% of the release 1.0 core at the floorplan in the fifteenth
       full pass, inside the floorplan check's 51 to 53%.
     - sign-off size; own check ``utilization``


Release 2.0 findings
====================

A run of the kit's deck with its recommended rules on the release 2.0
layout, and a mutant of the ingress port that every test passed, gave two
more findings.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - The core ring's north and south segments on TopMetal2, two lines
       8 um wide, lay 2 um apart over their whole length, where the kit's
       recommended rule TM2.bR asks for 5 um beside a line wider than
       5 um over a run of more than 50 um. The sign-off run's DRC leaves
       the recommended rules out, and the kit's deck, which measures with
       shielding, does not report a wide line beside another wide line.
     - moderate
     - The rings are 6.5 um wide and 5 um apart, and their outer edge stays
       22 um outside the core, so the pads, the die and the straps keep
       their places (specification, *Power grid*).
     - own check ``recommended_rules``: the kit's tables with recommended
       rules, and TM2.bR without shielding (fails on a planted layout of
       the old ring's spacing); no marker in the seventeenth full pass
   * - V2
     - A malformed packet's rewind did not bring back the write position
       that counts the FIFO's fill, in a copy of the ingress port, and the
       bench passed: the errors case's seven malformed packets a port
       leave about 30 bytes written before the rewind, less than the
       64-byte FIFO's slack.
     - moderate
     - The errors case runs its list of malformed packets three times on
       each port with no reset between, each followed by a good packet, so
       a port that kept those bytes would lose 90 of its 64 and drop good
       packets.
     - errors (fails on that copy of the RTL: point 49 of 88 differs;
       passes on the RTL, also in the seventeenth full pass's bench)
