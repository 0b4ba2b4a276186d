# Pixel aggregator

`pixel_aggregator` is a pixel-tile hit aggregator and space-point builder on
IHP SG13G2. It reads one 4,096-pixel tile of a liquid-argon TPC anode through
four byte-wide front-end ports, merges the ADC samples of each pixel's
waveform into one space point (pixel, charge-weighted time centroid, charge)
in one of four context banks, and sends the points out in time order on a DDR
byte link with a forwarded clock. The core runs at 133 MHz with ten SRAMs
inside a 72-pad ring. Configuration, pedestals and counters are reached over
SPI.

![Routed chip, sixth full pass](runs/final.png)

The chip has been taken through every stage to a GDS with seal ring and fill
six times. The sixth full pass (commit 18cb3f9, *Sixth full pass* in
`runs/`) moved the clock tree's branch buffers until none moved, gave the
leaves that drive far sinks the strongest buffer, ran the ECO stage on an
extraction scaled to each corner as sign-off scales it, and was judged by
one whole sign-off run with `--record` (`runs/signoff.csv`). It is **not
signed off**: setup at slow (-0.294 ns on 16 endpoints), the output window
(-0.119 ns setup at slow, -0.111 ns hold at fast), slew on 40 pins and
capacitance on 5 pins at slow miss. Each miss stands in `signoff/pending`
with its figure and cause; the whole run's verdict is given below.

## Targets and results

The sixth-pass figures come from the flow of commit 18cb3f9 (`make gds` from
the power grid stage on; the clock stage and everything after it ran a
second time after a first start was dropped, *Sixth full pass* in `runs/`)
and the whole sign-off run on its GDS with `--record`, in both modes at the
slow, typical and fast corners on parasitics that sign-off extracted, then
`make checks` and `make views` on the same database. The run's verdict was
SIGNOFF OPEN: 27 groups passed, DRC and clock-pin slew among them, and only
slack and electrical failed, each on rows of `signoff/pending`.
The fifth pass (commit cfe9bdb, judged the same way) is given for
comparison.

| Target | Required | Sixth pass | Fifth pass | Run |
|---|---|---|---|---|
| Lookup latency per bank, RTL | at most 5 core cycles, equal in all banks | 5 in every bank (shortest and longest) | 5 in every bank (shortest and longest) | sign-off bench |
| Lookup latency per bank, final netlist | same | 5 in every bank (shortest and longest) | 5 in every bank (longest) | sign-off gatesim |
| Accepted bytes at line rate | 100% | 100% | 100% | sign-off bench |
| core_clk setup, func, slow | met | -0.294 ns, 16 endpoints, TNS -0.84 ns | -1.178 ns, 459 endpoints, TNS -94.1 ns | sign-off slack |
| Hold, both modes, all corners | met | met in the core: +0.091 ns slow, +0.011 ns fast (shift); the link's output hold is the row below | met: +0.071 ns slow, +0.025 ns fast | sign-off slack |
| Reset recovery and removal, both modes | met | met | met | sign-off slack |
| Output link window, 1 to 6 ns | met at every corner | -0.119 ns setup at slow (2 of 10 outputs), -0.111 ns hold at fast (9 of 10) | -0.311 ns (9), -0.193 ns (9) | sign-off slack |
| Port-register skew, fe_clk | within 0.6 ns of the mean | 0.097 ns at slow (func) | 0.314 ns at slow (func) | sign-off clocks |
| fe_clk insertion at the port registers | at most 3.3 ns slow, 1.35 ns fast | 2.982 ns slow, 1.185 ns fast | 3.134 ns slow, 1.255 ns fast | own check `port_clocks` |
| Clock-pin slew at typical | at most 150 ps | 132.4 ps, 0 of 9,943 pins over | 156.9 ps on 3 of 9,943 pins | sign-off clocks |
| Slew, capacitance at slow | Liberty and SDC limits | 40 and 5 pins over (capacitance met at typical) | 33 and 9 (4 at typical) | sign-off electrical |
| Standard cells | 33,000 planned, 66,000 ceiling | 60,160 logic cells at synthesis, 83,687 placed | 60,160 logic cells at synthesis, 84,261 placed | sign-off size |
| Core utilization | 52% at the floorplan | 51.97%, 63.55% final | 51.97%, 63.77% final | own check |
| Die | at most 6,680,000 um2 | 2,580 x 2,580 um (6,656,400 um2) | same | sign-off goals |
| Detailed routing | no violation | 0 router violations, 0 antenna, 0 opens or shorts | 0 router violations, 0 antenna, 0 opens or shorts | sign-off routing, antenna |
| Power at typical, workload | reported | 45.6 mW (16.1 mW in the clock network) | 45.7 mW | sign-off power |
| Static IR drop | at most 3% per rail | 0.38% VDD, 0.38% VSS | 0.36% VDD, 0.38% VSS | sign-off ir |
| Supply pad current | within each strap's EM limit | 9.85 mA worst against 299.7 mA | 9.8 mA worst against 340.2 mA | own check `pad_current` |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 95% | 93.3% and 95% | sign-off mutants |
| RTL coverage | 90% of lines and branches | 99.3% and 97.1% | 99.3% and 97.1% | sign-off coverage |
| Final netlist against synthesis and RTL | proved | equiv and rtl pass | equiv and rtl pass | sign-off equiv, rtl |
| LVS | clean | 24 of 24 items pass | pass | sign-off lvs |
| DRC | clean | clean: 3 of 3 items pass, 0 markers | 5 markers (1 TV2.a, 4 TV2.b) at one strap | sign-off drc |
| Hand-off views | build and read back | every view reads back; models within 0.244 ns | every view reads back; models within 0.239 ns | `make views` |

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
shortest figures on the RTL. The sixth pass's whole sign-off run gave 5
cycles, shortest and longest, in every bank on the RTL (bench) and in each
of the eight gate-level runs of its final netlist that print the monitors.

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
  the locked outline, in one `make gds`, with two ECO rounds on an
  extraction scaled to each corner as sign-off scales it (the stage's
  figures equal sign-off's on the same database).
- In the whole sign-off run of the sixth pass: DRC (clean, the TopVia2
  markers gone), clock-pin slew, hold in both modes at every corner in the
  core, reset recovery and removal, fe_clk port skew, the constraints,
  exceptions, crossings, structure, equivalence, gate-level simulation, the
  power grid, antennas, routing, power, IR drop and LVS. `runs/signoff.csv`
  holds its figures.
- The own checks all pass on the sixth pass, `port_clocks` among them.
- Hand-off views (`make views`): GDS, LEF abstract, netlists with and
  without supplies, SPEF and a Liberty model at each corner, and each
  mode's SDC, each read back by the tool that uses it.
- Pinout (`doc/pinout.rst`, generated from the final database), board-timing
  sheet (`doc/board_timing.rst`, its slacks generated by `make
  board-timing`) and integration notes (`doc/integration.rst`).

Open (each with its figure and cause in `signoff/pending`):
- Setup at slow, -0.294 ns, 16 endpoints, TNS -0.84 ns (fifth pass
  -1.178 ns, 459). The ECO stage now repairs on sign-off's own view of the
  parasitics, and its second round took setup from -0.628 ns and 296
  endpoints to -0.294 ns and 16; it stops after two rounds so that the
  flow and the whole sign-off run fit in one session. The worst path runs
  inside bank 1, from `lookup_slot[0]` to `resolve_snapshot_keeps`.
- The output window: -0.119 ns setup at slow (2 of 10 outputs) and
  -0.111 ns hold at fast (9 of 10); fifth pass -0.311 and -0.193 ns. The
  out_clk pad's rising edge is about 0.37 ns slower than its falling edge at
  fast, so of each lane's four checks, hold at the rising edge and setup at
  the falling edge miss or nearly miss while the other two pass by 0.29 to
  0.41 ns. This pass's tree clocked the link's rising-edge flops within
  0.01 ns of its falling-edge flops (0.22 ns later in the fifth pass, both
  at the clock stage), and the worst output setup rose by 0.19 ns. Moving slack between the checks costs about 2.55 times as much at
  slow as it gains at fast, but on this pass's figures clock offsets on the
  clock lane's two flops and on the data lanes' rising-edge flops would
  leave every check above about +0.05 ns (specification, section Output
  window); they are not yet built into the port tree.
- Slew on 40 pins and capacitance on 5 pins at slow (capacitance at
  typical is now met). Sixteen of the slew pins are scan-enable inputs of
  clock gates on two nets, each driven by one `sg13g2_buf_1` that an
  earlier repair added (`fanout15463`, whose eight loads spread over
  444 x 707 um, reads 3.24 ns against 2.507); the ECO stage's repair
  leaves both, and why was not traced. The other 24 are the two buffers'
  outputs, eight D pins of the point store's `next_start` and
  `target_interval` registers with seven gates that drive them, and seven
  more gate pins.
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

On this machine (15 cores) the sixth pass took, from the power grid stage
on, 0.1 minutes for the grid, 8 for placement, scan stitching and the reset
trees, 2 for the clock trees, 1 for shift hold, 7 for global routing, 44
for detailed routing and 55 for the two ECO rounds (both at 12 threads),
0.2 for the final database and 10 for the GDS: about 2 h 15 min from an
empty build folder with synthesis and the floorplan stages (about 7
minutes). The whole
sign-off run took 63 minutes at `-j 10`, most of it in the kit's DRC decks;
the views took 7 minutes beside it and the own checks 4.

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
