# Pixel aggregator

`pixel_aggregator` is a pixel-tile hit aggregator and space-point builder on
IHP SG13G2. It reads one 4,096-pixel tile of a liquid-argon TPC anode through
four byte-wide front-end ports, merges the ADC samples of each pixel's
waveform into one space point (pixel, charge-weighted time centroid, charge)
in one of four context banks, and sends the points out in time order on a DDR
byte link with a forwarded clock. The core runs at 133 MHz with ten SRAMs
inside a 72-pad ring. Configuration, pedestals and counters are reached over
SPI.

![Routed chip, eighth full pass](runs/final.png)

The chip has been taken through every stage to a GDS with seal ring and fill
eight times. The eighth full pass (flow of commit e1e447a, *Eighth full
pass* in `runs/`) times each edge of the forwarded clock `out_clk` from the
`fe_clk` edge that makes it (`-edges {1 2 3}` in the func constraints, with a
bench assertion), puts the link lane clock offsets back with their supplies
joined, and lets the ECO stage run all four of its rounds. It was judged by
one whole sign-off run with `--record` (`runs/signoff.csv`). Its verdict is
**SIGNOFF FAIL** (26 groups passed; failed: gatesim, on a fault of the bench's new assertion, since fixed and rerun; open: slack, electrical), and the chip is **not signed off**: setup at slow misses by
0.061 ns on 4 endpoints, 16 pins are over their slew limit and 4 over their
capacitance limit, each a row of `signoff/pending`. The output window is met
at every corner (+0.111 ns setup at slow, +0.138 ns hold at fast on the ECO
stage's extraction), the supply grid is whole, and DRC and LVS are clean.
The hand-off documents (views, pinout, board timing, integration notes) are
from this pass, which replaces the sixth as the hand-off candidate.

## Targets and results

The eighth-pass figures come from the flow of commit e1e447a (`make route`
then `make gds` in the seventh pass's build folder: every stage from scan
insertion on ran again, since the func constraints changed; synthesis, the
floorplan, the pads and the macros have unchanged inputs) and the whole
sign-off run on its GDS with `--record`, in both modes at the slow, typical
and fast corners on parasitics that sign-off extracted, then `make views`,
`make board-timing`, `make pinout` and `make checks` on the same database.
The seventh pass (commit b8234b4, verdict SIGNOFF FAIL) is given for
comparison.

| Target | Required | Eighth pass | Seventh pass | Run |
|---|---|---|---|---|
| Lookup latency per bank, RTL | at most 5 core cycles, equal in all banks | 5 in every bank (shortest and longest) | 5 in every bank | sign-off bench |
| Lookup latency per bank, final netlist | same | 5 in every bank (shortest and longest), in each of the 8 gate-level runs that print the monitors | 5 in every bank | sign-off gatesim, rerun alone (below) |
| Accepted bytes at line rate | 100% | 100% | 100% | sign-off bench |
| Gate-level simulation | every case passes | failed in the whole run: all 24 items stopped at 0 ns on the bench's new `out_clk` edge assertion, which judged the lane's random starting level; with the assertion starting at the first fe_clk edge (commit 9ab93ea), `--only bench,gatesim,mutants` passes 17, 24 and 2 of 2 items | passes | sign-off gatesim |
| core_clk setup, func, slow | met | -0.061 ns, 4 endpoints, TNS -0.14 ns | -0.139 ns, 9 endpoints | sign-off slack |
| Hold, both modes, all corners | met | met: +0.068 ns slow, +0.005 ns fast (func and shift) | met in the core | sign-off slack |
| Reset recovery and removal, both modes | met | met | met | sign-off slack |
| Output link window, 1 to 6 ns | met at every corner | met: output setup +0.111 ns at slow (`out_frame`), output hold +0.138 ns at fast (`out_data[7]`) | -0.523 ns setup at slow, -0.236 ns hold at fast | sign-off slack |
| Port-register skew, fe_clk | within 0.6 ns of the mean | 0.073 ns slow, 0.117 ns fast (the link's registers listed as clocked apart) | passes | sign-off clocks |
| fe_clk insertion at the port registers | at most 3.3 ns slow, 1.35 ns fast | 2.963 ns slow, 1.182 ns fast (largest spread 0.201 ns) | 2.963 ns slow, 1.182 ns fast | own check `port_clocks` |
| Clock-pin slew at typical | at most 150 ps | 119.1 ps, 0 of 9,943 pins over | passes | sign-off clocks |
| Slew, capacitance at slow | Liberty and SDC limits | 16 and 4 pins over (worst 3.072 ns against 2.507, 306.5 fF against 300) | 14 and 5 | sign-off electrical |
| Supply pins on their nets | every supply pin on a supply net | met | 42 pins off | sign-off grid |
| Standard cells | 33,000 planned, 66,000 ceiling | 60,160 logic cells, 83,741 placed | 60,160 logic cells | sign-off size |
| Core utilization | 52% at the floorplan | 51.97%, 63.57% final | not run | own check |
| Die | at most 6,680,000 um2 | 2,580 x 2,580 um (6,656,400 um2) | same | sign-off goals |
| Detailed routing | no violation | 0 violations, 0 opens or shorts, 0 antenna | routing and antenna pass | sign-off routing, antenna |
| Power at typical, workload | reported | 45.7 mW (16.2 mW in the clock network) | not read | sign-off power |
| Static IR drop | at most 3% per rail | 0.38% VDD, 0.39% VSS | not measured | sign-off ir |
| Supply pad current | within each strap's EM limit | 9.9 mA worst against 299.7 mA | not run | own check `pad_current` |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 95% | passes | sign-off mutants |
| RTL coverage | 90% of lines and branches | 99.3% and 97.1% | passes | sign-off coverage |
| Final netlist against synthesis and RTL | proved | equiv and rtl pass | pass | sign-off equiv, rtl |
| LVS | clean | 24 of 24 items pass | 24 of 24 | sign-off lvs |
| DRC | clean | clean: 3 of 3 items pass | clean | sign-off drc |
| Hand-off views | build and read back | every view reads back; models within 0.149, 0.155 and 0.167 ns | models within 0.221 ns | `make views` |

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
netlist that print the monitors. The eighth pass's whole run gave the same on the RTL; its gate-level
runs stopped on the bench's assertion fault (see the open list), and the
rerun `signoff run --only bench,gatesim,mutants` on the same layout gave 5
cycles, shortest and longest, in every bank in each of the eight gate-level
runs that print the monitors.

## RTL freeze

The RTL is frozen at commit 5acbab4, the last commit that changed `rtl/`. No
full pass has called for an RTL change. A later change needs a reason from a
report, a review finding or a failing test.

## What is closed and what is open

Closed:
- Specification, interface description and the design review table, with
  every finding of both reviews and of the full passes settled and
  covered by a bench run or a flow run.
- Python reference model, generated test cases, full RTL and a
  self-checking testbench, with mutants and coverage above their bars. The
  RTL is frozen.
- Every flow stage from synthesis to a routed, filled GDS with seal ring, on
  the locked outline, in one `make gds`, with up to four ECO rounds on an
  extraction scaled to each corner as sign-off scales it (the stage's
  figures equal sign-off's on the same database). A round that stops with
  an error ends the stage, and the last clean round's database stands.
- In the whole sign-off run of the eighth pass: the output window at every
  corner, clock-pin slew, fe_clk port skew, hold in both modes at every
  corner, reset recovery and removal, the supply grid and IR drop, the
  constraints, exceptions, crossings, structure, equivalence, antennas,
  routing, power, LVS and DRC. `runs/signoff.csv` holds its figures.
- Hand-off views (`make views`): GDS, LEF abstract, netlists with and
  without supplies, SPEF and a Liberty model at each corner, and each
  mode's SDC, each read back by the tool that uses it (eighth pass: every
  view reads back, models within 0.149, 0.155 and 0.167 ns at slow,
  typical and fast).
- Pinout (`doc/pinout.rst`, generated from the final database), board-timing
  sheet (`doc/board_timing.rst`, its slacks generated by `make
  board-timing`) and integration notes (`doc/integration.rst`), from the
  eighth pass.

Open (each with its figure and cause in `signoff/pending`, except where
said):
- Setup at slow, -0.061 ns, 4 endpoints, TNS -0.14 ns (seventh pass
  -0.139 ns, 9), worst path inside bank 1 from `lookup_slot[1]` into
  `resolve_snapshot_keeps`. The ECO stage ran all four rounds; each
  round's repair stops at its +0.05 ns margin on placement estimates of
  the nets that it changes, and those nets read 0.1 to 0.3 ns slower once
  routed, and the stage keeps its last round rather than its best.
- Slew on 16 pins and capacitance on 4 pins at slow (seventh pass 14 and
  5): outputs of `sg13g2_o21ai_1` and `sg13g2_a21oi_2` gates in the point
  store that have no stronger variant (worst `next_start[4]`, 3.072 ns
  against 2.507), a register output (306.5 fF against 300) and three SRAM
  data outputs (68.5 fF against 64). `repair_design` judges those nets from
  placement estimates, on which they pass. Since this pass the ECO stage
  puts an `sg13g2_buf_4` beside each such driver and repairs setup to a
  0.15 ns margin; one round of the changed stage on this pass's database,
  in a scratch folder, left no slew or capacitance pin over and setup at
  -0.056 ns on 2 endpoints (run record *Eighth full pass*). The changed
  stage has not been through a full pass, so the committed flow no longer
  reproduces this pass's ECO stage exactly.
- The whole sign-off run's gate-level simulation failed on the bench (its
  new `out_clk` assertion judged the lane's random starting level at
  0 ns); the fix (commit 9ab93ea) passed `signoff run --only
  bench,gatesim,mutants` on the same layout, but the whole run with
  `--record` has not been repeated, so `runs/signoff.csv` shows the failure.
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

On this machine (15 cores) the eighth pass took 0.4 minutes for scan
insertion, 0.1 for the power grid, 1.5 for placement, 1.7 for scan
stitching, 4.2 for the reset trees, 2.6 for the clock trees, 1.3 for shift
hold, 6.6 for global routing, 50 for detailed routing (37 in the seventh
pass; this time beside two single-round ECO runs of the experiments) and 92
for the ECO stage (four rounds), both at 12 threads, 0.2 for the final
database and 12 for the GDS. With synthesis and the floorplan stages (about
7 minutes), a `make gds` from an empty build folder takes about 3 h. The
whole sign-off run took 84 minutes at `-j 10`, most of it in the kit's DRC
decks; the views took 4 minutes beside it.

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
