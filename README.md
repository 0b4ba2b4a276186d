# Pixel aggregator

`pixel_aggregator` is a pixel-tile hit aggregator and space-point builder on
IHP SG13G2. It reads one 4,096-pixel tile of a liquid-argon TPC anode through
four byte-wide front-end ports, merges the ADC samples of each pixel's
waveform into one space point (pixel, charge-weighted time centroid, charge)
in one of four context banks, and sends the points out in time order on a DDR
byte link with a forwarded clock. The core runs at 133 MHz with ten SRAMs
inside a 72-pad ring. Configuration, pedestals and counters are reached over
SPI.

![Routed chip, ninth full pass](runs/final.png)

The chip has been taken through every stage to a GDS with seal ring and fill
nine times. The ninth full pass is the first `make signoff` from a clean
checkout (flow of commit d82169c, *Ninth full pass* in `runs/`): synthesis
to GDS, the whole sign-off run with `--record` (`runs/signoff.csv`), the
hand-off views and the own checks in one command, in 3 h 40 min. Its
verdict is **SIGNOFF OPEN** (26 groups passed; open: slack, electrical),
and the chip is **not signed off**: setup at slow misses by 0.388 ns on 2
endpoints inside bank 0's and bank 1's lookup logic, and one pin, the
core-side output of the scan-enable pad, is 0.02 ns over its slew limit;
each is a row of `signoff/pending`. Since the verdict is not PASS, the
release run's `signoff run --release` was not made. Hold, the output
window, the clocks, the supply grid and IR drop, DRC and LVS pass, and no
capacitance pin is over. The hand-off documents (views, pinout, board
timing, integration notes) are from this pass, the hand-off candidate.

## Targets and results

The ninth-pass figures come from `make signoff` in a clone of the project
on an empty build folder (commit ddac93f, with 74db727 and d82169c pulled
in before the stages that read them, so the flow is that of d82169c), which
ran every stage from synthesis, then `signoff run
signoff/pixel_aggregator.toml --record -j 10` in both modes at the slow,
typical and fast corners on parasitics that sign-off extracted, then `make
views` and `make checks`; `make board-timing` and `make pinout` followed on
the same database. The eighth pass (flow of commit e1e447a, verdict
SIGNOFF FAIL) is given for comparison.

| Target | Required | Ninth pass | Eighth pass | Run |
|---|---|---|---|---|
| Lookup latency per bank, RTL | at most 5 core cycles, equal in all banks | 5 in every bank (shortest and longest) | 5 in every bank | sign-off bench |
| Lookup latency per bank, final netlist | same | 5 in every bank (shortest and longest), in each of the 8 gate-level runs that print the monitors | 5 in every bank (rerun) | sign-off gatesim |
| Accepted bytes at line rate | 100% | 100% | 100% | sign-off bench |
| Gate-level simulation | every case passes | 24 of 24 items pass | failed on a bench assertion fault, passes rerun | sign-off gatesim |
| core_clk setup, func, slow | met | -0.388 ns, 2 endpoints, TNS -0.61 ns | -0.061 ns, 4 endpoints | sign-off slack |
| Hold, both modes, all corners | met | met: +0.061 ns slow, +0.001 ns fast (func and shift) | +0.068 ns slow, +0.005 ns fast | sign-off slack |
| Reset recovery and removal, both modes | met | met | met | sign-off slack |
| Output link window, 1 to 6 ns | met at every corner | met: output setup +0.110 ns at slow (`out_data[5]`), output hold +0.144 ns at fast (`out_data[7]`) | +0.111 ns, +0.138 ns | sign-off slack |
| Port-register skew, fe_clk | within 0.6 ns of the mean | 0.133 ns slow, 0.127 ns fast (the link's registers listed as clocked apart) | 0.073 ns slow, 0.117 ns fast | sign-off clocks |
| fe_clk insertion at the port registers | at most 3.3 ns slow, 1.35 ns fast | 2.906 ns slow, 1.166 ns fast (largest spread 0.196 ns) | 2.963 ns slow, 1.182 ns fast | own check `port_clocks` |
| Clock-pin slew at typical | at most 150 ps | 118.1 ps, 0 of 9,943 pins over | 119.1 ps | sign-off clocks |
| Slew, capacitance at slow | Liberty and SDC limits | slew: 1 pin over (`u_pad_scan_en/p2c`, 1.22 ns against 1.20); capacitance: none over | 16 and 4 pins over | sign-off electrical |
| Supply pins on their nets | every supply pin on a supply net | met | met | sign-off grid |
| Standard cells | 33,000 planned, 66,000 ceiling | 60,160 logic cells | 60,160 logic cells | sign-off size |
| Core utilization | 52% at the floorplan | 51.97%, 63.61% final | 51.97%, 63.57% final | own check |
| Die | at most 6,680,000 um2 | 2,580 x 2,580 um (6,656,400 um2) | same | sign-off goals |
| Detailed routing | no violation | 0 violations, 0 opens or shorts, 0 antenna | same | sign-off routing, antenna |
| Power at typical, workload | reported | 45.7 mW (16.2 mW in the clock network, 7.8 mW in the pads) | 45.7 mW | sign-off power |
| Static IR drop | at most 3% per rail | 0.38% VDD, 0.38% VSS | 0.38%, 0.39% | sign-off ir |
| Supply pad current | within each strap's EM limit | 9.9 mA worst against 299.7 mA | same | own check `pad_current` |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 95% | same | sign-off mutants |
| RTL coverage | 90% of lines and branches | 99.3% and 97.1% | same | sign-off coverage |
| Final netlist against synthesis and RTL | proved | equiv and rtl pass | pass | sign-off equiv, rtl |
| LVS | clean | 24 of 24 items pass | 24 of 24 | sign-off lvs |
| DRC | clean | clean: 3 of 3 items pass | clean | sign-off drc |
| Hand-off views | build and read back | every view reads back; models within 0.148, 0.155 and 0.165 ns | models within 0.149, 0.155 and 0.167 ns | `make views` |
| `make signoff` from a clean checkout | within one session (about 5 h) | 3 h 40 min | not run | *Ninth full pass* |

The sign-off run of the ninth pass found `lock` not applicable, since the
clone had no copy of the locked limits beside it; `signoff run --only lock`
in the project's folder passes (on commit 7d7e638).

The lookup-latency monitors read over SPI give the shortest and longest
lookup of each bank (*Lookup latency per bank* below).

"CI" is `.ci/run` on a clean checkout with an empty HOME.

## Lookup latency per bank

The latency monitors of all four banks, read over SPI by the bench's
`latency` case (each port on its own bank), in core cycles from the crossbar
input register to the slot entry registered in the bank. The figures are
from the ninth pass's whole sign-off run (`make signoff`, flow of commit
d82169c): the RTL figures from its bench, the netlist figures from its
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

The RTL is frozen at commit 5acbab4, the last commit that changed `rtl/`. No
full pass has called for an RTL change. A later change needs a reason from a
report, a review finding or a failing test.

## What is closed and what is open

Closed:
- Specification, interface description and the design review table, with
  every finding of both reviews and of the full passes covered by a bench
  run or a flow run, and settled but for L2 and L3 of the ninth pass (the
  two open items below).
- Python reference model, generated test cases, full RTL and a
  self-checking testbench, with mutants and coverage above their bars. The
  RTL is frozen.
- Every flow stage from synthesis to a routed, filled GDS with seal ring, on
  the locked outline, and the whole sign-off, views and own checks in one
  `make signoff` from a clean checkout (3 h 40 min in the ninth pass). The
  ECO stage runs up to four rounds on an extraction scaled to each corner
  as sign-off scales it (the stage's figures equal sign-off's on the same
  database), buffers the drivers that its resizing cannot make stronger,
  and leaves the database of its best round (the fewest setup, hold, slew
  and capacitance misses, then the best setup slack). A round that stops
  with an error ends the stage, and the best clean round's database stands.
- In the whole sign-off run of the ninth pass: hold in both modes at every
  corner, the output window at every corner, reset recovery and removal,
  clock-pin slew, fe_clk port skew, capacitance, the supply grid and IR
  drop, the constraints, exceptions, crossings, structure, equivalence,
  gate-level simulation, antennas, routing, power, LVS and DRC.
  `runs/signoff.csv` holds its figures.
- Hand-off views (`make views`): GDS, LEF abstract, netlists with and
  without supplies, SPEF and a Liberty model at each corner, and each
  mode's SDC, each read back by the tool that uses it (ninth pass: every
  view reads back, models within 0.148, 0.155 and 0.165 ns at slow,
  typical and fast).
- Pinout (`doc/pinout.rst`, generated from the final database), board-timing
  sheet (`doc/board_timing.rst`, its slacks generated by `make
  board-timing`) and integration notes (`doc/integration.rst`), from the
  ninth pass.
- Lookup latency per bank on the RTL and the final netlist (above).

Open (each with its figure and cause in `signoff/pending`, except where
said):
- Setup at slow, -0.388 ns, 2 endpoints, TNS -0.61 ns (eighth pass
  -0.061 ns on 4): bank 0's free-slot search (`recent_valid` into
  `summary_upper_free`) and bank 1's `lookup_slot[1]` into
  `resolve_snapshot_keeps` (-0.224 ns). The worst path loses 2.8 ns in an
  `sg13g2_nor4_1` and an `sg13g2_nand4_1` on nets that read 46 and 60 fF
  routed; the first of them is 12 fF in the placement estimate that the
  ECO repair uses for the nets it changes (3.9 times): its driver and load
  are 68 um apart, and its routed wire is 249 um long, a detour of about
  170 um through bank 0's channel. Each round's repair ends at about +0.09 ns on its
  estimates and the routed result at about -0.38 ns. One experimental
  round with all estimates scaled to the extraction's average (wire R and
  C times 1.13, and C times each corner's scale) gave -0.397 ns on 1
  endpoint, no better (run record *Ninth full
  pass*). Since this pass the ECO stage first puts an `sg13g2_buf_4`
  beside every gate on a failing setup path whose extracted output slew is
  over 0.8 ns (`ECO_PATH_SLEW`), so that the buffer drives the detoured
  wire. One round of it on this pass's ECO database, in a scratch folder:
  setup +0.073 ns with no endpoint failing, but hold at fast -0.001 ns at
  `g_port[1]`'s `held_data[1]/SCD` (a port register on the early port
  clock tree launching into the core's `fe_clk` tree), which a second round
  did not move. The changed stage has not been through a full pass, so the
  committed flow no longer reproduces this pass's ECO stage exactly.
- Slew on 1 pin at slow: the core-side output of the scan-enable input pad
  (`u_pad_scan_en/p2c`, 1.22 ns against 1.20), which the ECO stage's
  driver sizing and buffering leave alone. Next: buffer `scan_en` behind
  its pad.
- The release run: `make signoff` from a clean checkout was made (the ninth
  pass), but with the verdict OPEN its `signoff run --release` was not, and
  the chip is not released.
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

On this machine (15 cores) the ninth pass's `make signoff`, from an empty
build folder, took 3 h 40 min: synthesis 1.3 minutes, the floorplan, pads,
macros, scan insertion and power grid 0.3 together, placement 1.5, scan
stitching 1.4, the reset trees 4.0, the clock trees 2.4, shift hold 1.1,
global routing 5.9, detailed routing 41.5 and the ECO stage 80 (four
rounds; both at 12 threads, the other stages at four), the final database
0.2, the GDS 9.9, the whole sign-off run 64 at `-j 10` (most of it in the
kit's DRC decks), the views 3 and the own checks 3. `make board-timing`
takes 1.5 minutes.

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
