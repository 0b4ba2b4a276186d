# Pixel aggregator

`pixel_aggregator` is a pixel-tile hit aggregator and space-point builder on
IHP SG13G2. It reads one 4,096-pixel tile of a liquid-argon TPC anode through
four byte-wide front-end ports, merges the ADC samples of each pixel's
waveform into one space point (pixel, charge-weighted time centroid, charge)
in one of four context banks, and sends the points out in time order on a DDR
byte link with a forwarded clock. The core runs at 133 MHz with ten SRAMs
inside a 72-pad ring. Configuration, pedestals and counters are reached over
SPI.

![Routed chip, seventeenth full pass (mended RTL, core ring spaced for TM2.bR, signed off)](runs/final.png)

**Status: the mended RTL is signed off.** The seventeenth full pass is one
`make signoff` from a clean checkout of commit 5b7b23d, fast-forwarded
during its clock stage to 673ed7c, which changes no flow input (run record
*Seventeenth full pass*): synthesis to GDS with seal ring and fill, the
whole sign-off run with `--record`, the hand-off views, the own checks and
the stage hashes, with `signoff/pending` empty. Its verdict is **SIGNOFF
PASS** (28 groups passed; not applicable: lock in the clone, frozen,
rebuilt, levels, faults, record), and all nine own checks pass: setup
+0.149 ns at slow (the output link's window; the core +0.165 ns), hold
+0.051 ns at fast, tap means 0.071 ns apart, ECO round 2 kept with no
miss, DRC and LVS clean, and no marker from the kit's recommended rules
(own check `recommended_rules`). `runs/signoff.csv`, the layout picture
and `doc/board_timing_slacks.rst` are from this pass; `doc/pinout.rst`
is the sixteenth pass's and equal to this pass's, byte for byte. The views
(`make views`) were written and read back in it.

In the seventeenth pass the core ring is 6.5 um wide with 5 um between
VDD and VSS, as the kit's recommended rule TM2.bR asks of TopMetal2 lines
wider than 5 um (review row V1). The sign-off run's DRC leaves the
recommended rules out; the own check `recommended_rules` runs them. The
errors case runs its malformed packets three times on each port with no
reset between, so that a port which kept a malformed packet's bytes would
drop good packets; it fails on a copy of the ingress port whose rewind
keeps the write position (review row V2).

Release 2.0 is commit 09b7182, the sixteenth pass's layout (one `make
signoff` of e1a491d; the release run's `signoff run --release` at 09b7182
gave **SIGNOFF PASS**, 30 passed, `lock` and `record` among them;
*Release run* below). Its core ring is two 8 um lines 2 um apart, so it breaks
`pixel_aggregator:drc:rule/TM2.bR` at the north and south ring pairs (at
(1290.00, 342.32) and (1290.00, 2239.42)). Release 1.0 was drawn with
the same ring settings; its GDS was not checked here. No release run was
made on the seventeenth pass. Release 1.0 (commit b34902a) was the RTL before the
mends.

The chip has been taken through every stage to a GDS with seal ring and fill
seventeen times. Release 1.0 is commit b34902a: the tenth full pass, the
second `make signoff` from a clean checkout (flow of ddbf50b), gave
**SIGNOFF PASS** with every own check passing, and the release run's
`signoff run --release` at b34902a gave **SIGNOFF PASS** (30 passed,
`lock` and `record` among them; *Release run* below). Its hand-off
documents stand at b34902a. The eleventh and twelfth full passes are the
two attempts at release 1.1 (*Release 1.1 attempts*); the twelfth's
`runs/signoff.csv` is at 0be75e1.

After release 1.0 the RTL was mended: six defects found at the pins, and
eviction, which now takes the oldest open waveform (*RTL mends after
release 1.0*). The fifteenth full pass (one `make signoff` of 1bcecd8)
laid the mended RTL out and gave SIGNOFF FAIL on the goal
`setup_margin_ns`: the output link's window had +0.0037 ns at slow, which
the ECO stage did not time, and two own checks failed (`clock_plan`, tap
means 0.231 ns apart; `flow_targets`, ECO round 3 kept). For the sixteenth
pass the ECO stage reads the window and the core clock's tap means one
corner at a time after routing, trims the link's clock offsets and puts
delay stages in front of the early taps, and runs `repair_design` only for
a violator that its own step left (review rows L8 to L10). The stages up
to detailed routing are the fifteenth pass's, output for output.

## RTL mends after release 1.0

Six defects of the release 1.0 RTL were found at the chip's pins, and
eviction did not take the oldest waveform. Each has a test that fails on the
unmended RTL and passes on the mended one (run records *RTL mends at the
pins* and *Eviction by age*), and the specification, the interface and the
review table (rows S1 to S4, M1 to M3, R5, E1 to E5) state the mended
behaviour.

| Defect | Mend | Test |
|---|---|---|
| The release pointer went back over released intervals when the store emptied (during a flush, or after a `RELEASE_DELAY` raise), and their points left without the late flag | The pointer never moves back, except from a core datapath reset until the store takes its first point; intervals passed by a flush stay released | sweep (flush on quiet input), order (`RELEASE_DELAY` raise) |
| A point began two edges after a high `out_ready` sample, also when the sample at the edge before was low | The serializer takes the next point ahead of the decision, and the sample at the edge before selects between its first pair and idle lanes | backpressure (begin rule checked at the pins, `out_ready` moved 2 to 9 ns after the edge) |
| An interval reached after its due window waited until chip time wrapped, and new points after a long stall left late | An interval is due from `RELEASE_DELAY` to 61,439 ticks past its end, and a point is late only when its interval lies behind the pointer, both judged in a chip-time frame with a 4,096-tick lead window | backpressure (36,000-tick stall; 500-tick header steps), latency (`RELEASE_DELAY` 32767) |
| A `RELEASE_DELAY` beyond about 16 intervals stalled the store in light traffic, and packets dropped | A bucket holds points of every interval that maps to it; a release takes only its own points and a compaction pass closes up the rest | workload (`RELEASE_DELAY` 128, about six points an interval, DROPS read 0) |
| Eviction took the slot after the last allocation, and then slots in ring order, not the oldest waveform | The victim is the open waveform with the earliest start, kept in a lead register that every opening and sweep read offers to and that the sweep rebuilds after it is lost; a full ring admits a header only while the lead is known and idle (review rows E1 to E5) | slots (own pixel's reopen), ring (a slot freed by the sweep and reused), spacing (a busy oldest waveform, three new pixels back to back) |
| A soft reset could replay a point or a packet across a clock crossing when two synchronizers took it one edge apart | Each receiving side takes the other side's pointer or count one register after the open flag | unit benches of the output link and an ingress port (`make unit-tests`), with one synchronizer forced one edge late |

On the mended RTL (commit d090dd1) `signoff run --only design,bench,coverage,mutants`
passes (bench 17 of 17, mutants with the release's three survivors), all
eight unit runs pass, and the model's 41 unit tests pass. The floorplan now
sizes the core from the release 1.0 netlist's standard-cell area, so the
die (2,580 um), the pads and the pinout stay those of release 1.0 and the
utilization follows the netlist (52.23% for the mended RTL); the point store
keeps its area (152,021 against 153,216 um2). The clock stage takes out the
setup repair's chains of rebuffers, which on the mended RTL had put 46
buffers in series on one path (commit 2a1dc57).

With the eviction mend the synthesized netlist has 62,990 logic cells
(61,134 before) and the floorplan utilization is 52.85%.

The mended RTL's layouts, against the specification's goals. The
seventeenth, sixteenth and fifteenth passes have the eviction mend and are
each one `make signoff` from a clean checkout; the seventeenth has the core
ring spaced for TM2.bR (the fourteenth pass, an ECO rerun on the
thirteenth's routed database, is in its run record).

| Figure | Goal | Seventeenth pass (5b7b23d, 673ed7c) | Sixteenth pass (e1a491d) | Fifteenth pass (1bcecd8) |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS from one `make signoff` of a clean checkout | SIGNOFF PASS, all nine own checks passing: signed off | SIGNOFF PASS, every own check passing: signed off; released as 2.0 | SIGNOFF FAIL (goal `setup_margin_ns`, the output window): not signed off |
| Setup at slow, core_clk | at least +0.10 ns | +0.165 ns (bank 1's `pick_group[0]` to `reserve_slot[0]`) | +0.145 ns (crossbar's `chip_time[7]` to `chip_time[15]`) | +0.153 ns (bank 0's `sweep_slot[2]` to `flush_clean`) |
| Hold at fast | at least +0.03 ns | +0.051 ns (func and shift) | +0.046 ns (func), +0.049 ns (shift) | +0.049 ns (func and shift) |
| Output setup at slow, output hold at fast | at least +0.10 ns, met | +0.149 ns (`out_data[5]`), +0.119 ns | +0.242 ns (`out_data[5]`), +0.119 ns | +0.0037 ns (`out_data[5]`), +0.125 ns |
| Antenna, DRC, LVS | clean | clean, clean, clean | clean, clean, clean | clean, clean, clean |
| The kit's recommended rules (own check `recommended_rules`) | no marker | none | not run here; TM2.bR broken at the north and south ring pairs | not run; the same ring |
| Routed setup before the ECO stage against global routing (own check `flow_targets`) | within 0.3 ns | 0.231 ns | 0.192 ns | 0.192 ns |
| ECO stage (own check `flow_targets`) | kept round at most the second, no miss | round 2 kept, no miss | round 2 kept, no miss | round 3 kept, no miss |
| Tap means at slow, SRAM leads (own check `clock_plan`) | within 0.15 ns; 0.15 to 0.55 ns slow, 0.05 to 0.30 ns fast | 0.071 ns; 0.280 to 0.367 and 0.108 to 0.142 ns | 0.131 ns; 0.278 to 0.372 and 0.107 to 0.155 ns | 0.231 ns; 0.280 to 0.381 and 0.108 to 0.147 ns |
| IR drop, power at typical | at most 3%, reported | 0.43% VDD, 0.45% VSS; 50.7 mW | 0.39% VDD, 0.40% VSS; 50.7 mW | 0.39% VDD, 0.40% VSS; 50.7 mW |
| Cell area at sign-off, utilization | reported | 1,378,850 um2; 52.85% at the floorplan, 64.74% final | 1,378,850 um2; 52.85% at the floorplan, 64.74% final | 1,379,270 um2; 52.85% at the floorplan, 64.75% final |
| Timing models against the flat chip | reported | within 0.149, 0.153 and 0.143 ns at fast, typical and slow | within 0.143, 0.153 and 0.149 ns at fast, typical and slow | within 0.166, 0.152 and 0.149 ns at fast, typical and slow |

No ECO script or metal patch outside the flow was made for any pass, so
none is kept beside the layout.

## Release 1.1 attempts

Release 1.1 keeps the RTL and the limits and rebuilds the back end so
that the routed chip meets timing with margin instead of after four ECO
rounds. Its changes (commit 45fac73):

- A designed core clock tree (`flow/core_clock.tcl`): a trunk of repeaters
  from the `core_clk` pad up the crossbar column to a hub, a branch from the
  hub to a tap in each bank channel, the crossbar column and the two halves
  of the north and south bands, and an SRAM feed per bank whose lead over
  the bank's registers (0.35 ns at slow) is set by delay stages. The tree
  builder builds only the local trees below the taps. The specification
  derives the insertion and the lead (*Core clock tree*, *Core clock
  insertion and SRAM lead*), and the review table has the plan's findings
  (K1 to K5).
- Placement and global-routing estimates on wire RC fitted to the sign-off
  extraction (`flow/wire_rc.tcl`, generated by `flow/wire_rc_fit.py`; fit
  and spread in `runs/wire_rc_fit.txt`), from the clock stage on.
- No global-routing reserve on Metal4, the only free vertical layer in the
  bank channels and between the SRAM rows, where the guides of the tenth
  pass's worst nets detoured.
- The ECO stage runs rounds while sign-off would find a miss or setup at
  slow is under +0.10 ns.

The second attempt (commits 7ea6e8a and 267bc0b) adds:

- Clock gate clones: a gate with 16 or more of its registers in another
  region, more than 400 um from its largest group, gets a clone there on
  that region's tap (bank 1's and bank 3's accumulator pipeline gates,
  whose single trees made the late tail of the eleventh pass). Review K6.
- Late capture of each bank's free-search summary register, the end of
  the core's longest logic: three buffer stages in front of its clock pin
  (about 0.3 ns at slow), taken from paths with over 5 ns to spare. Review
  K7.
- A second setup repair at global routing on the routes that the router
  updated after the first (`GRT_REPAIR_ROUNDS`).

Its targets, beside everything that 1.0 meets:

| Target | Required | Release 1.0 (tenth pass) | Where it is judged |
|---|---|---|---|
| Routed setup at slow before the ECO stage, against global routing after repair | within 0.3 ns | -1.682 against -0.15 ns (1.53 ns apart) | own check `flow_targets` |
| ECO rounds | the kept round at most the second, with no miss | round 3 of 4 | own check `flow_targets` |
| Setup slack at slow, sign-off | at least +0.10 ns | +0.036 ns | sign-off goal `setup_margin_ns` |
| Hold slack at fast, sign-off | at least +0.03 ns | +0.046 ns | sign-off goal `hold_margin_ns` |

The eleventh full pass (`make signoff` from a clean checkout of 45fac73,
run record *Eleventh full pass*) was the first attempt, and the twelfth
(`make signoff` from a clean checkout of 7ea6e8a, fast-forwarded to 267bc0b
before global routing, run record *Twelfth full pass*) the second. The
twelfth gave **SIGNOFF FAIL** on one item only: the pending row for the
setup goal, written after the eleventh pass, had nothing left under it
("remove the row"). Every group and every goal passed (27 groups; setup
+0.123 ns, hold +0.047 ns), and the row is removed. Two of the project's
own checks stay open, so 1.1 is not released and release 1.0 stands. The
attempts stopped there, and their back end stays in the flow. Against the targets:

| Target | Required | Twelfth pass (second attempt) | Eleventh pass (first attempt) | Release 1.0 |
|---|---|---|---|---|
| Routed setup before the ECO stage, against global routing after repair | within 0.3 ns | -0.332 against 0.00 ns: 0.332 ns, missed, pending | -0.439 against -0.24 ns: 0.199 ns, met | 1.532 ns |
| ECO rounds | kept round at most the second, no miss | round 2 kept, no miss: met | round 4 kept (round 2 had no miss): missed | round 3 |
| Setup slack at slow, sign-off | at least +0.10 ns | +0.123 ns (bank 2's `reserve_valid` to `summary_upper_free`): met | +0.090 ns: missed | +0.036 ns |
| Hold slack at fast, sign-off | at least +0.03 ns | +0.047 ns (shift: port 3's `framing_toggle` into its event synchronizer; func: +0.047 ns, port 1's `event_previous[1]` to `framing_evt`): met | +0.032 ns: met | +0.046 ns |
| Everything that 1.0 meets | SIGNOFF PASS, own checks, 5 cycles per bank | every other group passed; lookup 5 cycles in every bank on RTL and netlist; own checks: `clock_plan` and `flow_targets` open, the other six pass; views within 0.148, 0.124 and 0.123 ns | every other group passed; `clock_plan` open (late tail in banks 1 and 3) | met |

Other figures of the twelfth pass: output setup +0.243 ns at slow, output
hold +0.131 ns at fast, fe_clk port skew 0.247 ns at slow and 0.137 ns at
fast (eleventh 0.364 and 0.199), clock-pin slew 96.5 ps at typical, no
slew or capacitance pin over, IR drop 0.35% and 0.38%, 48.3 mW, 60,160
logic cells, DRC and LVS clean, and `equiv` and `rtl` proved every
register's clock with the two cloned gates. Detailed routing took 48.1
minutes and the ECO stage 49.2 (two rounds, against 77.8 for four in the
eleventh pass).

What limited the two open items in the twelfth pass (second attempts, in
`signoff/pending`): the routed database loses most where a weak gate
drives a long net (an sg13g2_a22oi_1 on 0.15 pF at global routing and
0.19 pF routed, 1.49 and 1.96 ns of delay), which nothing before the ECO
stage bounds while its path meets timing; and after routing the
south-west tap's registers arrive 0.24 ns later on the mean than the clock
stage's estimate, 0.20 ns after the earliest tap's mean. The next attempt
would bound the slew of such nets before detailed routing (the ECO
stage's 0.8 ns rule for slow drivers on failing paths, applied to every
path) and balance the taps on global-routing parasitics.

## Targets and results

The tenth-pass figures come from `make signoff` in a clone of the project
on an empty build folder (commit 63ddb94, with 811c1ba pulled in before the
ECO stage and ddbf50b before the sign-off run, so the flow is that of
ddbf50b; the run record says how the ECO stage was started twice), which ran
every stage from synthesis, then `signoff run signoff/pixel_aggregator.toml
--record -j 10` in both modes at the slow, typical and fast corners on
parasitics that sign-off extracted, then `make views` and `make checks`;
`make board-timing` and `make pinout` followed on the same database. The
ninth pass (flow of commit d82169c, verdict SIGNOFF OPEN) is given for
comparison.

| Target | Required | Tenth pass | Ninth pass | Run |
|---|---|---|---|---|
| Lookup latency per bank, RTL | at most 5 core cycles, equal in all banks | 5 in every bank (shortest and longest) | 5 in every bank | sign-off bench |
| Lookup latency per bank, final netlist | same | 5 in every bank (shortest and longest), in each of the 8 gate-level runs that print the monitors | 5 in every bank | sign-off gatesim |
| Accepted bytes at line rate | 100% | 100% | 100% | sign-off bench |
| Gate-level simulation | every case passes | 24 of 24 items pass | 24 of 24 | sign-off gatesim |
| core_clk setup, func, slow | met | met: +0.036 ns (bank 3's `sweep_slot[1]` into its slot table's `A_MEN`) | -0.388 ns, 2 endpoints | sign-off slack |
| Hold, both modes, all corners | met | met: +0.116 ns slow, +0.098 ns typical, +0.046 ns fast (func and shift) | +0.061 ns slow, +0.001 ns fast | sign-off slack |
| Reset recovery and removal, both modes | met | met (recovery +2.811 ns at slow, removal +0.059 ns at fast) | met | sign-off slack |
| Output link window, 1 to 6 ns | met at every corner | met: output setup +0.089 ns at slow (`out_data[7]`), output hold +0.145 ns at fast (`out_data[4]`) | +0.110 ns, +0.144 ns | sign-off slack |
| Port-register skew, fe_clk | within 0.6 ns of the mean | 0.102 ns slow, 0.130 ns fast (the link's registers listed as clocked apart) | 0.133 ns slow, 0.127 ns fast | sign-off clocks |
| fe_clk insertion at the port registers | at most 3.3 ns slow, 1.35 ns fast | 2.963 ns slow, 1.183 ns fast (largest spread 0.208 ns) | 2.906 ns slow, 1.166 ns fast | own check `port_clocks` |
| Clock-pin slew at typical | at most 150 ps | 129.4 ps, 0 of 9,943 pins over | 118.1 ps | sign-off clocks |
| Slew, capacitance at slow | Liberty and SDC limits | no pin over | slew: 1 pin over; capacitance: none | sign-off electrical |
| Supply pins on their nets | every supply pin on a supply net | met | met | sign-off grid |
| Standard cells | 33,000 planned, 66,000 ceiling | 60,160 logic cells | 60,160 logic cells | sign-off size |
| Core utilization | 52% at the floorplan | 51.97%, 63.65% final | 51.97%, 63.61% final | own check |
| Die | at most 6,680,000 um2 | 2,580 x 2,580 um (6,656,400 um2) | same | sign-off goals |
| Detailed routing | no violation | 0 violations, 0 opens or shorts, 0 antenna | same | sign-off routing, antenna |
| Power at typical, workload | reported | 45.7 mW | 45.7 mW | sign-off power |
| Static IR drop | at most 3% per rail | 0.37% VDD, 0.39% VSS | 0.38%, 0.38% | sign-off ir |
| Supply pad current | within each strap's EM limit | 9.9 mA worst against 299.7 mA | same | own check `pad_current` |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 95% | same | sign-off mutants |
| RTL coverage | 90% of lines and branches | 99.3% and 97.1% | same | sign-off coverage |
| Final netlist against synthesis and RTL | proved | equiv and rtl pass | pass | sign-off equiv, rtl |
| LVS | clean | 24 of 24 items pass | 24 of 24 | sign-off lvs |
| DRC | clean | clean: 3 of 3 items pass | clean | sign-off drc |
| Hand-off views | build and read back | every view reads back; models within 0.150, 0.155 and 0.167 ns | models within 0.148, 0.155 and 0.165 ns | `make views` |
| `make signoff` from a clean checkout | within one session (about 5 h) | 3 h 47 min without the ECO stage's lost first start | 3 h 40 min | *Tenth full pass* |

The sign-off run of the tenth pass found `lock` not applicable, since the
clone had no copy of the locked limits beside it; the release run, in the
project's folder on the same build, compares it.

The lookup-latency monitors read over SPI give the shortest and longest
lookup of each bank (*Lookup latency per bank* below).

"CI" is `.ci/run` on a clean checkout with an empty HOME.

## Lookup latency per bank

The latency monitors of all four banks, read over SPI by the bench's
`latency` case (each port on its own bank), in core cycles from the crossbar
input register to the slot entry registered in the bank. The figures are
from the tenth pass's whole sign-off run (`make signoff`, flow of commit
ddbf50b): the RTL figures from its bench, the netlist figures from its
gate-level simulation of the final netlist (Liberty cells with no delay),
where each of the 8 runs that print the monitors (random starts and all
ones) gave the same figures; the 8 runs of the synthesised netlist did too.

| Bank | RTL shortest | RTL longest | Final netlist shortest | Final netlist longest |
|---|---|---|---|---|
| 0 | 5 | 5 | 5 | 5 |
| 1 | 5 | 5 | 5 | 5 |
| 2 | 5 | 5 | 5 | 5 |
| 3 | 5 | 5 | 5 | 5 |

Every bank takes 5 cycles, the bound, with no spread between banks. Every
earlier whole sign-off run, from the fourth pass on, gave the same figures
(the eighth's gate-level runs only in their rerun, after the bench's
assertion fault was fixed); the first table of this kind came from
`signoff run --only bench,gatesim` at commit 6a19929.

## RTL freeze

The RTL was frozen at commit 5acbab4 and released as 1.0 at b34902a. No full
pass called for an RTL change. After the release, six defects found at the
pins were mended, each with a failing test (*RTL mends after release 1.0*).
A later change needs a reason from a report, a review finding or a failing
test.

## What is closed and what is open

Closed:
- Specification, interface description and the design review table, with
  every finding of both reviews and of the full passes covered by a bench
  run or a flow run, and settled (L2 and L3 of the ninth pass closed by the
  tenth).
- Python reference model, generated test cases, full RTL and a
  self-checking testbench, with mutants and coverage above their bars. The
  RTL is frozen.
- Every flow stage from synthesis to a routed, filled GDS with seal ring, on
  the locked outline, and the whole sign-off, views and own checks in one
  `make signoff` from a clean checkout (3 h 47 min in the tenth pass). The
  ECO stage runs up to four rounds on an extraction scaled to each corner
  as sign-off scales it (the stage's figures equal sign-off's on the same
  database), while sign-off would find a miss or setup at slow or hold at
  fast is short of the goals (+0.10 and +0.03 ns). Before each round's
  repairs, while the extraction still describes the routed nets, it buffers
  every gate whose extracted output slew is over 0.8 ns on a failing setup
  path (from the second round, on every path under the setup goal),
  resizes or buffers the drivers of pins over a limit (a pad's core-side
  output gets a `sg13g2_buf_16` at the core edge), and from the second
  round puts a delay cell in front of any register input whose extracted
  hold slack is under 0.04 ns. `repair_design` runs only while the
  extraction finds a pin over its slew or capacitance limit whose driver
  that step left. In a session per corner (`flow/eco_corner.tcl`) it reads
  the output link's window and the core clock's tap means; the window
  counts with its misses and goals, each round re-chains the clock offset
  of a link register less than 0.05 ns above its goals, and the first
  round puts delay stages in front of taps that routing left early (and
  their SRAM feeds). After each
  round's routing, diode passes go on while the router finds an antenna
  violation (up to four), and what is left counts as a miss. It leaves the
  database of its best round: the fewest misses, then the least short of
  the goals.
- The mended RTL with the core ring spaced for TM2.bR, in one `make
  signoff` from a clean checkout (seventeenth pass, commit 5b7b23d
  fast-forwarded to 673ed7c): **SIGNOFF PASS**, all nine own checks
  passing, `recommended_rules` among them, with `signoff/pending` empty;
  `runs/signoff.csv`, the picture and the board-timing slacks in the tree
  are from it, and the pinout equals its own byte for byte.
- The errors case runs its malformed packets three times on each port; it
  fails on a copy of the ingress port whose rewind keeps the write
  position (review row V2).
- The sixteenth pass (commit e1a491d): **SIGNOFF PASS**, every own check
  of that time passing.
- Release 2.0 (commit 09b7182): the release run's `signoff run --release`
  on the sixteenth pass's build gave SIGNOFF PASS (`lock` and `record`
  passed).
- The whole sign-off of the tenth pass (release 1.0): **SIGNOFF PASS**,
  every group passing or not applicable, with `signoff/pending` empty (its
  `runs/signoff.csv` is at b34902a).
- Hand-off views (`make views`): GDS, LEF abstract, netlists with and
  without supplies, SPEF and a Liberty model at each corner, and each
  mode's SDC, each read back by the tool that uses it (tenth pass: every
  view reads back, models within 0.150, 0.155 and 0.167 ns at slow,
  typical and fast).
- Pinout (`doc/pinout.rst`, generated from the final database), board-timing
  sheet (`doc/board_timing.rst`, its slacks generated by `make
  board-timing`) and integration notes (`doc/integration.rst`), from the
  tenth pass.
- Lookup latency per bank on the RTL and the final netlist (above).


Open:
- Release 2.0 (the sixteenth pass's layout, which a clean build of commit
  a4855e5 gives) breaks `pixel_aggregator:drc:rule/TM2.bR` at two places,
  (1290.00, 342.32) and (1290.00, 2239.42): its core ring's north and
  south pairs, two 8 um TopMetal2 lines 2 um apart. Release 1.0 has the
  same ring (its GDS was not checked here). The seventeenth pass mends it
  and is signed off, but no release run was made on it.
- The integration notes' figures are release 1.0's (tenth pass), except
  where they name the sixteenth pass; the board-timing sheet is the
  seventeenth pass's, and the pinout the sixteenth's, which the
  seventeenth gives byte for byte. Against release 1.0's pinout, one scan input
  moved (pin 58 instead of 60) and the source of the scan output at pin 44
  changed; the functional pins are unchanged.
- The core clock's south branch still detours round the Metal4 column
  below the hub (629 um routed against 413 um pin to pin in the fifteenth
  pass's detailed routing, which the sixteenth shares; review L7; not
  measured in the seventeenth); the ECO stage's tap trim makes up for it
  after routing.
- A full bank evicts about once per sweep lap, about 1,024 core cycles,
  and new pixels into it faster than one a lap (one a microsecond is
  faster) fill the ingress FIFOs and drop packets. An order of the open
  waveforms that would give the next victim at every header needs more
  area than the core has left and more slot-table reads than the port has
  free at 12.5 M new pixels a second (review row E4).
- Repeatability: a `make signoff` of commit 377dc21 in a fresh clone on an
  empty build folder rewrote `runs/signoff.csv` byte for byte, and its stage
  outputs from `1_synth.v` to `9_final.odb` have the tenth pass's sha256
  (the GDS carries the time it was written). The ninth pass's inputs equal
  the tenth's up to detailed routing (the same stage stamps, and the same
  `8_1_reset.odb`), yet its clock stage wrote a different `8_2_cts.odb`:
  the DEF of both is the same and the logs of the clock, hold and
  global-routing stages are the same, so only the database's internal
  object order differs, and detailed routing then took another course
  (-1.863 against -1.682 ns). Two reruns of the clock stage from the tenth
  pass's `8_1_reset.odb` gave the tenth pass's file byte for byte. The
  ninth pass ran in an earlier session, and why its clock stage differed
  was not found. The eighth pass started in the seventh pass's build, which
  is gone, so its inputs cannot be compared. Every full pass's record now
  lists the sha256 of every stage output (`make hashes`, which `make
  signoff` runs last).
- Release 1.1 (second attempt, twelfth pass): the routed database reads
  0.332 ns below global routing (target 0.3; the eleventh pass met it at
  0.199), and the own check `clock_plan` finds the tap means 0.202 ns
  apart at slow after routing (bound 0.15; the south-west tap late). Both
  targets are met by the sixteenth pass (0.192 ns, round 2 kept; tap
  means 0.131 ns apart). The twelfth pass's sign-off goals (setup
  +0.123 ns, hold +0.047 ns) and the ECO stage's two rounds are met.
  Within a tap the gated groups are not balanced against each other
  (review K1). The point store's logic straddles its SRAM row; moving the
  289 store cells north of the row back into their guide after global
  placement (one trial) left global routing overflowing after 100 extra
  iterations, and was stopped. Placement keeps the platform's wire RC.
- The cell count is nearly twice the plan's 33,000, inside the ceiling.
- The port budgets are written against the clock at its pad, as the locked
  limits ask, so `at_mean_arrival` is not used.

## Release run

Release 2.0 is commit 09b7182: the sixteenth pass's flow (e1a491d) with
the `runs/signoff.csv` that its `--record` run wrote. After `make signoff`
from a clean checkout (the sixteenth pass), `signoff run
signoff/pixel_aggregator.toml --release -j 12` ran in the project's folder
at that commit, on the sixteenth pass's build, from 03:50 to 04:14 (23
minutes):

    SIGNOFF PASS pixel_aggregator: 30 passed; not applicable: frozen, rebuilt, levels, faults

`lock` passed (the project's limits equal the locked ones), `record` passed
(28 of 28 items, against `runs/signoff.csv`), DRC and LVS passed again,
and every other group passed as in the `--record` run. As the tool says of
a release of over 10,000 cells, the kit's extra DRC rules were not run in
it; they were run, and passed, in the `--record` run on the same GDS. No
`[[fault]]` is listed, so `faults` had nothing to judge. The release run
empties the sign-off folder and writes it again, so the build's sign-off
reports are the release run's.

Release 1.0 is commit b34902a: the tenth pass's flow (ddbf50b) with the
`runs/signoff.csv` that its `--record` run wrote. After `make signoff` from
a clean checkout (the tenth pass), `signoff run
signoff/pixel_aggregator.toml --release -j 12` ran in the project's folder
at that commit, on the tenth pass's build, from 08:46 to 09:16 (31
minutes):

    SIGNOFF PASS pixel_aggregator: 30 passed; not applicable: frozen, rebuilt, levels, faults

`lock` passed (the project's limits equal the locked ones), `record` passed
(26 figures within their tolerance of `runs/signoff.csv`), and every other
group passed as in the tenth pass's `--record` run. As the tool says of a
release of over 10,000 cells, the kit's extra DRC rules were not run in it;
they were run, and passed, in the `--record` run on the same GDS. No
`[[fault]]` is listed, so `faults` had nothing to judge.

## Own checks

`make checks` runs the project's own checks of the final layout and netlist,
after the sign-off run whose parasitics and supply currents they read. A miss
stands in `signoff/pending` under a key without a colon.

| Check | Bound | Seen to fail on |
|---|---|---|
| `floorplan` (flow/check_floorplan.py) | halos, guides, macros on grid, signal layers, supply pins, scan flops, 8 chains, each port register within 150 um and each link lane cell within 100 um of its pad | the placed database of 298fd51 (31,200 supply pins off a net); `--chains 9` |
| `utilization` | floorplan utilization 51 to 53% (plan 52%), final figure reported | `--plant-fault` (every tenth cell removed: 49.32%) |
| `port_clocks` | fe_clk insertion at the front-end port registers at most 3.3 ns at slow and 1.35 ns at fast (derived in the specification), spread in a port group at most 0.3 ns | `--plant-fault` (one leaf buffer five times slower) |
| `clock_plan` | core_clk below each tap of the clock plan: insertion at most 4.6 ns at slow and 1.9 ns at fast, spread within a tap at most 1.2 and 0.5 ns, tap means within 0.15 ns at slow, SRAM lead per bank 0.15 to 0.55 ns at slow and 0.05 to 0.30 ns at fast (derived in the specification) | `--plant-fault` (bank 0's SRAM feed five times slower: lead -0.264 ns) |
| `flow_targets` | routed setup before the ECO stage within 0.3 ns of global routing's after repair, ECO round kept at most the second with no miss | the tenth pass's reports (1.532 ns apart, round 3 kept); `--plant-fault` (routed slack read 0.5 ns lower) |
| `pad_current` | each supply pad's DC current within the EM limit of its strap to the core ring | `--plant-fault` (1.5 times the limit at one pad) |
| `scan_shift` | all 8 chains shift a pattern through in exactly their listed length, with every non-scan input changing at random | `--plant-fault chain` (a chain cut), `--plant-fault length`, `--plant-fault ready` (out_ready into a chain) |
| `reset_unknowns` | no output unknown in a four-state Icarus run after reset | `--plant-fault` (spi_miso's register without reset) |
| `recommended_rules` | no marker from the kit's DRC deck on the final GDS in its tables that hold recommended rules (TopMetal2, pad, MIM, npn substrate ties) with those rules on, nor from TM2.bR measured without shielding (`checks/tm2_wide_space.drc`), since the kit's deck does not report a wide TopMetal2 line beside another wide one | `--plant-fault` (TopMetal2 lines 100 um long, two 8 um wide 2 um apart and one 3 um wide 2 um beside an 8 um one: 1 kit marker, 3 own) |

## Tools

The sign-off command `signoff` (1.6d) is needed: it judges the design, and
only its SIGNOFF PASS signs the chip off. The flow also needs Yosys with
read_slang, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 PDK at `$PDK_ROOT`, the OpenROAD flow platform files at
`$FLOW_HOME`, GNU make, and Python 3 with pytest (`.ci/run` installs pytest if
it is missing).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, the unit benches of the output link's and
an ingress port's reset crossings (`make unit-tests`), and
`signoff run signoff/pixel_aggregator.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then `signoff run --early` on the placed
database and the floorplan check.

    make signoff

builds from a clean checkout to the GDS, runs the whole sign-off with
`--record` (its figures go to `runs/signoff.csv`; `SIGNOFF_CORES`, default
10, sets its `-j`), then the hand-off views (`make views`) and the own
checks whatever the verdict, and fails if the sign-off run, the views or a
check failed. `make place`, `make
route`, `make gds` and the other stage names stop earlier. Every stage saves
its database under `build/pixel_aggregator/` and reruns only when the content
of its scripts or settings changes. After a sign-off run, `make
board-timing` writes `doc/board_timing_slacks.rst` and `make pinout` writes
`doc/pinout.rst` from the final database; both are generated files, committed
with their generators.

On this machine (15 cores) the tenth pass's `make signoff`, from an empty
build folder, took 3 h 47 min (without a first start of the ECO stage that
was stopped; run record *Tenth full pass*): synthesis 1.3 minutes, the
floorplan, pads, macros, scan insertion and power grid 0.5 together,
placement 1.6, scan stitching 1.5, the reset trees 4.1, the clock trees
2.2, shift hold 0.9, global routing 5.7, detailed routing 47.8 and the ECO
stage 74 (four rounds; both at 12 threads, the other stages at four), the
final database 0.2, the GDS 9.5, the whole sign-off run 70 at `-j 10`
(most of it in the kit's DRC decks), the views 4 and the own checks 4.
`make board-timing` takes 1.8 minutes. The fifteenth pass's `make signoff`
took 2 h 50 min: global routing 7.0 minutes with the slow-driver run,
detailed routing 45.7, the ECO stage 33.2 (three rounds) and the whole
sign-off run 59, its DRC decks running throughout. The seventeenth pass's
took 3 h 18 min: detailed routing 55.8 minutes, the ECO stage 32.1 (two
rounds), the whole sign-off run 69 (DRC 66), the views and own checks 10
(`recommended_rules` about 5). The sixteenth pass's took 2 h 59
min: detailed routing 50.9 minutes and global routing 8.1 with the
slow-driver run (both slowed by an ECO trial beside them), the ECO stage
34.4 (two rounds, with four one-corner sessions of about 20 s), the whole
sign-off run 57.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and the generator of the test cases |
| `tests/` | model unit tests, the generated cases, and unit benches of the reset crossings (`tests/units/`) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis and OpenROAD stage scripts, floorplan check |
| `checks/` | the project's own checks of the final layout and netlist |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, pinout, board timing, integration notes |
| `runs/` | run table, run records, report excerpts, layout pictures |
