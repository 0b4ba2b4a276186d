# Pixel aggregator

`pixel_aggregator` is a pixel-tile hit aggregator and space-point builder on
IHP SG13G2. It reads one 4,096-pixel tile of a liquid-argon TPC anode through
four byte-wide front-end ports, merges the ADC samples of each pixel's
waveform into one space point (pixel, charge-weighted time centroid, charge)
in one of four context banks, and sends the points out in time order on a DDR
byte link with a forwarded clock. The core runs at 133 MHz with ten SRAMs
inside a 72-pad ring. Configuration, pedestals and counters are reached over
SPI.

![Routed chip, fifth full pass](runs/final.png)

The chip has been taken through every stage to a GDS with seal ring and fill
five times. The fifth full pass (commit cfe9bdb, *Fifth full pass* in
`runs/`) changed the clock stage at the cause that the fourth pass found
(tree buffers left far from their loads, so the crossbar was clocked 0.77 ns
late), ran two ECO rounds, and was judged by one whole sign-off run with
`--record` (`runs/signoff.csv`). It is **not signed off**: setup at slow,
the output window at slow and fast, slew and capacitance on a few dozen
pins, and clock-pin slew on three pins miss. Hold, reset recovery and
removal, the port clocks, LVS, IR drop and the other checks listed below
pass. Each miss stands in `signoff/pending` with its figure and cause.

## Targets and results

The fifth-pass figures come from the flow of commit cfe9bdb (`make gds`
from the power grid stage on, *Fifth full pass* in `runs/`) and the whole
sign-off run on its GDS with `--record`, in both modes at the slow, typical
and fast corners on parasitics that sign-off extracted, then `make checks`
and `make views` on the same database. That run's verdict was SIGNOFF FAIL: DRC and clock-pin slew failed, since the
TopVia2 and clock-slew misses were new and had no row in `signoff/pending`
yet (both rows are there now), and slack and electrical were open. A rerun
of the slack, clocks and electrical groups with the new rows gave OPEN for
all three; the DRC group was not rerun.
The fourth pass (commit e41ad84, judged the same way) is given for
comparison.

| Target | Required | Fifth pass | Fourth pass | Run |
|---|---|---|---|---|
| Lookup latency per bank, RTL | at most 5 core cycles, equal in all banks | 5 in every bank (shortest and longest) | 5 | sign-off bench |
| Lookup latency per bank, final netlist | same | 5 in every bank (longest) | 5 | sign-off gatesim |
| Accepted bytes at line rate | 100% | 100% | 100% | sign-off bench |
| core_clk setup, func, slow | met | -1.178 ns, 459 endpoints, TNS -94.1 ns (configuration registers into the point store, behind hold delay cells) | -1.08 ns, 391 endpoints, TNS -78.95 ns | sign-off slack |
| Hold, both modes, all corners | met | met: +0.071 ns slow, +0.025 ns fast | met: +0.077, +0.030 | sign-off slack |
| Reset recovery and removal, both modes | met | met | met | sign-off slack |
| Output link window, 1 to 6 ns | met at every corner | -0.311 ns setup at slow, -0.193 ns hold at fast (9 of 10 outputs each) | -0.278 ns (2), -0.262 ns (9) | sign-off slack |
| Port-register skew, fe_clk | within 0.6 ns of the mean | 0.314 ns at slow (func) | 0.248 ns at slow | sign-off clocks |
| fe_clk insertion at the port registers | at most 3.3 ns slow, 1.35 ns fast | 3.134 ns slow, 1.255 ns fast | 3.187 ns, 1.280 ns | own check `port_clocks` |
| Clock-pin slew at typical | at most 150 ps | 156.9 ps on 3 of 9,943 pins | 145.3 ps | sign-off clocks |
| Slew, capacitance at slow | Liberty and SDC limits | 33 and 9 pins over | 63 and 38 | sign-off electrical |
| Standard cells | 33,000 planned, 66,000 ceiling | 60,160 logic cells at synthesis, 84,261 placed | 60,160 logic cells at synthesis, 84,781 placed | sign-off size |
| Core utilization | 52% at the floorplan | 51.97%, 63.77% final | 51.97%, 63.99% | own check |
| Die | at most 6,680,000 um2 | 2,580 x 2,580 um (6,656,400 um2) | same | sign-off goals |
| Detailed routing | no violation | 0 router violations, 0 antenna, 0 opens or shorts | 0 | sign-off routing, antenna |
| Power at typical, workload | reported | 45.7 mW | 47.1 mW | sign-off power |
| Static IR drop | at most 3% per rail | 0.36% VDD, 0.38% VSS | 0.42%, 0.59% | sign-off ir |
| Supply pad current | within each strap's EM limit | 9.8 mA worst against 340.2 mA | 8.1 mA | own check `pad_current` |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 95% | 93.3% and 95% | sign-off mutants |
| RTL coverage | 90% of lines and branches | 99.3% and 97.1% | 99.3% and 97.1% | sign-off coverage |
| Final netlist against synthesis and RTL | proved | equiv and rtl pass | pass | sign-off equiv, rtl |
| LVS | clean | 24 of 24 items pass | pass | sign-off lvs |
| DRC | clean | 5 markers (1 TV2.a, 4 TV2.b) at the same strap; every other rule passes | 15 TopVia2 markers at one strap | sign-off drc |
| Hand-off views | build and read back | every view reads back; models within 0.239 ns of the flat chip | within 0.225 ns | `make views` |

The lookup-latency monitors read over SPI give the shortest and longest
lookup of each bank (*Lookup latency per bank* below).

"CI" is `.ci/run` on a clean checkout with an empty HOME.

## Lookup latency per bank

The latency monitors of all four banks, read over SPI by the bench's
`latency` case (each port on its own bank), in core cycles from the crossbar
input register to the slot entry registered in the bank. The RTL figures are
from `signoff run --only bench,gatesim --out build/signoff_latency` at commit
6a19929; the netlist figures from the same run's gate-level simulation of the
fourth pass's final netlist (Liberty cells with no delay), from three random
starts and from all ones, which gave the same figures each time.

| Bank | RTL shortest | RTL longest | Final netlist shortest | Final netlist longest |
|---|---|---|---|---|
| 0 | 5 | 5 | 5 | 5 |
| 1 | 5 | 5 | 5 | 5 |
| 2 | 5 | 5 | 5 | 5 |
| 3 | 5 | 5 | 5 | 5 |

Every bank takes 5 cycles, the bound, with no spread between banks. The
whole sign-off runs of the fourth and fifth passes gave the same longest
figures on the RTL and the final netlist, and the fifth's bench the same
shortest figures on the RTL.

## RTL freeze

The RTL is frozen at commit 5acbab4, the last commit that changed `rtl/`. No
full pass has called for an RTL change. A later change needs a reason from a
report, a review finding or a failing test.

## What is closed and what is open

Closed:
- Specification, interface description and the design review table, with
  every finding of both reviews and of the first full pass settled and
  covered by a bench run or a flow run.
- Python reference model, generated test cases, full RTL and a
  self-checking testbench, with mutants and coverage above their bars. The
  RTL is frozen.
- Every flow stage from synthesis to a routed, filled GDS with seal ring, on
  the locked outline, in one `make gds`, with two ECO rounds on extracted
  parasitics in the chain.
- In the whole sign-off run of the fifth pass: hold in both modes at every
  corner, reset recovery and removal, fe_clk port skew, the constraints,
  exceptions, crossings, structure, equivalence, gate-level simulation, the
  power grid, antennas, routing, power, IR drop and LVS. `runs/signoff.csv`
  holds its figures.
- The own checks all pass on the fifth pass, `port_clocks` among them.
- Hand-off views (`make views`): GDS, LEF abstract, netlists with and
  without supplies, SPEF and a Liberty model at each corner, and each
  mode's SDC, each read back by the tool that uses it.
- Pinout (`doc/pinout.rst`, generated from the final database), board-timing
  sheet (`doc/board_timing.rst`, its slacks generated by `make
  board-timing`) and integration notes (`doc/integration.rst`).

Open (each with its figure and cause in `signoff/pending`):
- Setup at slow, -1.178 ns, 459 endpoints, TNS -94.1 ns. The fourth pass's
  cause, the crossbar clocked 0.77 ns late by tree buffers left far from
  their loads, is gone: the clock stage now moves each tree buffer into the
  median range of its driver and loads. The worst paths now run from
  configuration registers on the register file's gated clock into the
  point store's window logic, through a hold delay cell that the second ECO
  round put on a 170 fF net (1.64 ns at slow) and two more. Their capture
  branch sits behind a single 0.40 pF clock wire into a moved branch buffer
  (0.61 ns), which `repair_clock_nets` leaves unbuffered at its default
  limit of 1,471 um. The ECO stage's own extraction read -0.794 ns and 16
  endpoints on the same database: sign-off's slow extraction reads about
  11% above the nominal rules that the stage uses.
- The output window: -0.311 ns setup at slow and -0.193 ns hold at fast,
  9 of 10 outputs each. The fe_clk input pad's fall is 0.57 ns or more
  slower than its rise at slow (the pad cell's own table), and the timer
  traces the forwarded clock's rising edge through the falling-edge register
  of its lane too; with that path stopped (an experiment on the fourth
  pass's database, not a committed constraint) hold read -0.07 ns.
- Slew on 33 pins and capacitance on 9 pins at slow, after two ECO rounds
  (63 and 38 after one).
- Clock-pin slew at typical, 156.9 ps on 3 pins: a leaf buffer drives its
  near sinks and, on the same net, the buffer for its far sinks 550 um away.
- DRC: 5 TopVia2 markers (1 TV2.a, 4 TV2.b, from 15) where the south VSS
  strap's via array still overlaps one cut of the grid's own; the strap
  script's fix left out 4 cuts there but not this one, which is not yet
  traced.
- The release run (`make signoff` from a clean checkout, then
  `signoff run --release`) has not been made: nothing may be open for it.
- The cell count is nearly twice the plan's 33,000, inside the ceiling.
- The port budgets are written against the clock at its pad, as the locked
  limits ask, so `at_mean_arrival` is not used.

## Own checks

`make checks` runs the project's own checks of the final layout and netlist,
after the sign-off run whose parasitics and supply currents they read. A miss
stands in `signoff/pending` under a key without a colon.

| Check | Bound | Seen to fail on |
|---|---|---|
| `floorplan` (flow/check_floorplan.py) | halos, guides, macros on grid, signal layers, supply pins, scan flops, 8 chains, each port register within 150 um and each link lane cell within 100 um of its pad | the placed database of 298fd51 (31,200 supply pins off a net); `--chains 9` |
| `utilization` | floorplan utilization 51 to 53% (plan 52%), final figure reported | `--plant-fault` (every tenth cell removed: 49.32%) |
| `port_clocks` | fe_clk insertion at the front-end port registers at most 3.3 ns at slow and 1.35 ns at fast (derived in the specification), spread in a port group at most 0.3 ns | `--plant-fault` (one leaf buffer five times slower) |
| `pad_current` | each supply pad's DC current within the EM limit of its strap to the core ring | `--plant-fault` (1.5 times the limit at one pad) |
| `scan_shift` | all 8 chains shift a pattern through in exactly their listed length, with every non-scan input changing at random | `--plant-fault chain` (a chain cut), `--plant-fault length`, `--plant-fault ready` (out_ready into a chain) |
| `reset_unknowns` | no output unknown in a four-state Icarus run after reset | `--plant-fault` (spi_miso's register without reset) |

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

It runs the model's unit tests and
`signoff run signoff/pixel_aggregator.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then `signoff run --early` on the placed
database and the floorplan check.

    make signoff

builds from a clean checkout to the GDS, runs the whole sign-off, then the
hand-off views (`make views`) and the own checks. `make place`, `make
route`, `make gds` and the other stage names stop earlier. Every stage saves
its database under `build/pixel_aggregator/` and reruns only when the content
of its scripts or settings changes. After a sign-off run, `make
board-timing` writes `doc/board_timing_slacks.rst` and `make pinout` writes
`doc/pinout.rst` from the final database; both are generated files, committed
with their generators.

On this machine (15 cores) the fifth pass took, from the power grid stage
on, 0.3 minutes for the grid, 7 for placement, scan stitching and the reset
trees, 4 for the clock trees, 2 for shift hold, 6 for global routing, 46
for detailed routing and 56 for the two ECO rounds (both at 12 threads),
0.2 for the final database and 11 for the GDS: about 2 h 15 min from an
empty build folder with synthesis (6 minutes). The whole sign-off run took
85 minutes at `-j 10`, most of it in the kit's DRC decks, the views
6 minutes and the own checks 4.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and the generator of the test cases |
| `tests/` | model unit tests and the generated cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis and OpenROAD stage scripts, floorplan check |
| `checks/` | the project's own checks of the final layout and netlist |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, pinout, board timing, integration notes |
| `runs/` | run table, run records, report excerpts, layout pictures |
