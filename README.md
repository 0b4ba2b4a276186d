# Pixel aggregator

`pixel_aggregator` is a pixel-tile hit aggregator and space-point builder on
IHP SG13G2. It reads one 4,096-pixel tile of a liquid-argon TPC anode through
four byte-wide front-end ports, merges the ADC samples of each pixel's
waveform into one space point (pixel, charge-weighted time centroid, charge)
in one of four context banks, and sends the points out in time order on a DDR
byte link with a forwarded clock. The core runs at 133 MHz with ten SRAMs
inside a 72-pad ring. Configuration, pedestals and counters are reached over
SPI.

![Routed chip, seventh full pass](runs/final.png)

The chip has been taken through every stage to a GDS with seal ring and fill
seven times. The seventh full pass (flow of commit b8234b4, *Seventh full
pass* in `runs/`) built clock offsets into the output link's registers,
let the ECO stage resize the drivers of the pins that its extraction found
over a limit, and allowed up to four ECO rounds; it was judged by one whole
sign-off run with `--record` (`runs/signoff.csv`). Its verdict is
**SIGNOFF FAIL** (25 groups passed; failed: grid, ir; open: slack,
electrical), and the chip is **not signed off**. Setup at slow improved to
-0.139 ns on 9 endpoints, but the link offsets made the output window worse
(-0.523 ns setup at slow, -0.236 ns hold at fast): the timer derives each
edge of `out_clk` from either register of the clock lane, which the offsets
did not allow for. The offset cells also kept their supply pins off the
supply nets (they were held with dont_touch before the supplies were
connected), which fails the `grid` check and stops the IR-drop analysis
(it cannot count those cells' current). DRC is clean, and every other
group passed or failed only on rows of `signoff/pending`. The offsets are
out of the flow again (in the commit that records this pass), so the committed flow rebuilds
the sixth pass's clock tree at the link with this pass's ECO stage; that
combination has not been run. The hand-off documents (views, pinout, board
timing, integration notes) stay at the sixth pass, the last pass that failed
only on rows of `signoff/pending`.

## Targets and results

The seventh-pass figures come from the flow of commit b8234b4 (`make gds`
from the clock stage on, in the sixth pass's build folder, so placement,
scan stitching and the reset trees are the sixth pass's; the ECO stage ran
twice, *Seventh full pass* in `runs/`) and the whole sign-off run on its
GDS with `--record`, in both modes at the slow, typical and fast corners on
parasitics that sign-off extracted, then `make views` and the own check `port_clocks` on
the same database. The sixth pass (commit 18cb3f9, judged the same way,
verdict SIGNOFF OPEN) is given for comparison.

| Target | Required | Seventh pass | Sixth pass | Run |
|---|---|---|---|---|
| Lookup latency per bank, RTL | at most 5 core cycles, equal in all banks | 5 in every bank (shortest and longest) | 5 in every bank (shortest and longest) | sign-off bench |
| Lookup latency per bank, final netlist | same | 5 in every bank (shortest and longest) | 5 in every bank (shortest and longest) | sign-off gatesim |
| Accepted bytes at line rate | 100% | 100% | 100% | sign-off bench |
| core_clk setup, func, slow | met | -0.139 ns, 9 endpoints, TNS -0.46 ns | -0.294 ns, 16 endpoints, TNS -0.84 ns | sign-off slack |
| Hold, both modes, all corners | met | met in the core (the ECO stage's figures: +0.068 ns slow, +0.005 ns fast); the link's output hold is the row below | met in the core: +0.091 ns slow, +0.011 ns fast (shift); the link's output hold is the row below | sign-off slack |
| Reset recovery and removal, both modes | met | met | met | sign-off slack |
| Output link window, 1 to 6 ns | met at every corner | -0.523 ns setup at slow (9 of 10 outputs), -0.236 ns hold at fast (9 of 10) | -0.119 ns setup at slow (2 of 10 outputs), -0.111 ns hold at fast (9 of 10) | sign-off slack |
| Port-register skew, fe_clk | within 0.6 ns of the mean | passes (the link's registers listed as clocked apart) | 0.097 ns at slow (func) | sign-off clocks |
| fe_clk insertion at the port registers | at most 3.3 ns slow, 1.35 ns fast | 2.963 ns slow, 1.182 ns fast | 2.982 ns slow, 1.185 ns fast | own check `port_clocks` |
| Clock-pin slew at typical | at most 150 ps | passes (119.1 ps at most on the ECO stage's extraction) | 132.4 ps, 0 of 9,943 pins over | sign-off clocks |
| Slew, capacitance at slow | Liberty and SDC limits | 14 and 5 pins over (worst 3.072 ns against 2.507, 323.8 fF against 300) | 40 and 5 pins over (capacitance met at typical) | sign-off electrical |
| Supply pins on their nets | every supply pin on a supply net | 42 pins off (the 21 link offset cells) | met | sign-off grid |
| Standard cells | 33,000 planned, 66,000 ceiling | passes; 60,160 logic cells at synthesis, placed count not read | 60,160 logic cells at synthesis, 83,687 placed | sign-off size |
| Core utilization | 52% at the floorplan | not run on this pass | 51.97%, 63.55% final | own check |
| Die | at most 6,680,000 um2 | 2,580 x 2,580 um (6,656,400 um2) | same | sign-off goals |
| Detailed routing | no violation | routing 6 of 6 and antenna pass | 0 router violations, 0 antenna, 0 opens or shorts | sign-off routing, antenna |
| Power at typical, workload | reported | passes (figure not read) | 45.6 mW (16.1 mW in the clock network) | sign-off power |
| Static IR drop | at most 3% per rail | not measured: the check stopped on the offset cells' unconnected supply pins | 0.38% VDD, 0.38% VSS | sign-off ir |
| Supply pad current | within each strap's EM limit | not run (reads the ir group's currents) | 9.85 mA worst against 299.7 mA | own check `pad_current` |
| Mutants caught | 85% of 30, 70% of 20 | passes | 93.3% and 95% | sign-off mutants |
| RTL coverage | 90% of lines and branches | passes | 99.3% and 97.1% | sign-off coverage |
| Final netlist against synthesis and RTL | proved | equiv and rtl pass | equiv and rtl pass | sign-off equiv, rtl |
| LVS | clean | 24 of 24 items pass | 24 of 24 items pass | sign-off lvs |
| DRC | clean | clean: 3 of 3 items pass | clean: 3 of 3 items pass, 0 markers | sign-off drc |
| Hand-off views | build and read back | every view reads back; models within 0.221 ns | every view reads back; models within 0.244 ns | `make views` |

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
The seventh pass's run gave 5 cycles, shortest and longest, in every bank
on the RTL (bench, case `latency`), and in each of the eight gate-level runs of its final
netlist that print the monitors.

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
  the locked outline, in one `make gds`, with up to four ECO rounds on an
  extraction scaled to each corner as sign-off scales it (the stage's
  figures equal sign-off's on the same database). A round that stops with
  an error ends the stage, and the last clean round's database stands.
- In the whole sign-off run of the seventh pass: clock-pin slew, fe_clk
  port skew, hold in both modes at every corner in the core, reset
  recovery and removal, the constraints, exceptions, crossings, structure,
  equivalence, gate-level simulation, antennas, routing, power and LVS
  and DRC. `runs/signoff.csv` holds its figures.
- Hand-off views (`make views`): GDS, LEF abstract, netlists with and
  without supplies, SPEF and a Liberty model at each corner, and each
  mode's SDC, each read back by the tool that uses it (seventh pass: every
  view reads back, models within 0.208, 0.140 and 0.221 ns at slow,
  typical and fast).
- Pinout (`doc/pinout.rst`, generated from the final database; unchanged by
  the seventh pass), board-timing sheet (`doc/board_timing.rst`, its
  slacks generated by `make board-timing`) and integration notes
  (`doc/integration.rst`), all from the sixth pass.

Open (each with its figure and cause in `signoff/pending`, except the
supply pins, which are a flow fault and have no row):
- Setup at slow, -0.139 ns, 9 endpoints, TNS -0.46 ns (sixth pass
  -0.294 ns, 16). The ECO stage's third round stopped in setup repair with
  `RSZ-0074` (no tree from global routes for a net that the second round
  had rerouted), so the second round's database stands. The worst path
  ends in the point builder's `entry_charge[10]`, through an
  `sg13g2_o21ai_1` that drives 131 fF with 1.95 ns of slew: a gate that
  the second round changed and judged from placement.
- The output window: -0.523 ns setup at slow and -0.236 ns hold at fast,
  9 of 10 outputs each (sixth pass -0.119 and -0.111 ns). The clock lane's
  exclusive OR is not unate, so the timer derives each edge of `out_clk`
  from either of the lane's registers and takes the later for hold and the
  earlier for setup; the delay that this pass put on the clock lane's
  falling-edge register therefore moved both edges' late arrival, where
  the plan had assumed each edge came only from its own register. With
  that tracing, offsets on the data lanes alone leave at best about
  -0.06 ns on the sixth pass's figures (specification, section Output
  window). The offsets are out of the flow again; a fix must change how
  the edges of `out_clk` are derived.
- Supply pins: the 21 link offset cells were given dont_touch before the
  clock stage connected the supplies, so their 42 supply pins are on no
  net (sign-off `grid` fails, and `ir` stops on those cells, so the IR
  drop of this pass is not measured). The cells are gone from the flow with the
  offsets.
- Slew on 14 pins and capacitance on 5 pins at slow (sixth pass 40 and 5).
  The two `sg13g2_buf_1` on the clock gates' scan-enable nets are now
  `sg13g2_buf_4` and those pins pass; the worst slew is the point store's
  `next_start[4]` (3.072 ns against 2.507), and the worst capacitance a
  buffer that the second round added (`fanout19252`, 323.8 fF against
  300).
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

On this machine (15 cores) the seventh pass took, from the clock stage on,
3 minutes for the clock trees, 1 for shift hold, 5 for global routing, 37
for detailed routing and 48 for the ECO stage (two rounds and a third that
stopped; the first start took 54 before it failed), both at 12 threads,
0.2 for the final database and 9 for the GDS. The sixth pass took 0.1
minutes for the power grid and 8 for placement, scan stitching and the reset
trees; with synthesis and the floorplan stages (about 7 minutes), a `make
gds` from an empty build folder takes about 2 h. The whole sign-off run took
72 minutes at `-j 10`, most of it in the kit's DRC decks; the
views took 4 minutes beside it. Of the own checks only `port_clocks` was
run on this pass (it passes).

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
