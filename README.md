# Pixel aggregator

`pixel_aggregator` is a pixel-tile hit aggregator and space-point builder on
IHP SG13G2. It reads one 4,096-pixel tile of a liquid-argon TPC anode through
four byte-wide front-end ports, merges the ADC samples of each pixel's
waveform into one space point (pixel, charge-weighted time centroid, charge)
in one of four context banks, and sends the points out in time order on a DDR
byte link with a forwarded clock. The core runs at 133 MHz with ten SRAMs
inside a 72-pad ring. Configuration, pedestals and counters are reached over
SPI.

![Routed chip, first full pass](runs/final.png)

The chip has been taken through every stage to a GDS with seal ring and fill
once, and the whole sign-off run has been made on it. It is not signed off:
that run, made before any open item was listed, ended SIGNOFF FAIL, and each
of its misses now stands in `signoff/pending` with its figure and cause.

## Targets and results

All figures come from the first full pass: the flow of commit 456cd55 run
from synthesis to GDS, and one whole sign-off run on that layout in both
modes at the slow, typical and fast corners (*First full pass* in `runs/`).
Timing is on parasitics extracted by sign-off.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookup latency, worst bank | at most 5 core cycles | 5 in every bank | sign-off goals, bench |
| Lookup latency spread between banks | 0 | 0 | sign-off goals, bench |
| Accepted bytes at line rate | 100% | 100% | bench `workload` |
| core_clk setup, func, slow | met | -1.99 ns, 804 endpoints (worst at `out_ready`) | sign-off slack |
| Hold, both modes, all corners | met | -0.58 ns at slow, 231 endpoints at fast | sign-off slack |
| Reset recovery, func, slow | met | -1.64 ns, 270 endpoints | sign-off slack |
| Output link window, 1 to 6 ns | met at both corners | -1.94 ns at slow, -0.46 ns at fast | sign-off slack |
| Port-register skew, fe_clk | within 0.6 ns of the mean | 0.81 ns (falling-edge link registers) | sign-off clocks |
| fe_clk insertion at the port registers | about 1.5 ns at slow | 2.6 to 2.7 ns (rising edge) | CTS stage, own check |
| Clock-pin slew at typical | at most 150 ps | 651 ps on 133 pins | sign-off clocks |
| Standard cells | 33,000 planned, 66,000 ceiling | 60,160 logic cells at synthesis | sign-off size |
| Core utilization | 52% at the floorplan | 51.97%, 63.14% after layout | own check |
| Die | larger of core and west pad edge | 2,552 x 2,552 um (core 1,870.6 x 1,871.1 um) | floorplan stage |
| Detailed routing | no violation | 0 router violations, 0 antenna; 3 shorts where the core ring overlaps east pads | route stage, sign-off routing |
| Power at typical, workload | reported | 37.9 mW | sign-off power |
| Static IR drop | at most 3% per rail | 0.40% VDD, 0.32% VSS | sign-off ir |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| RTL coverage | 90% of lines and branches | 99.3% and 97.1% | sign-off coverage |
| Bench on the synthesized and final netlists | pass | 24 of 24 runs | sign-off gatesim |
| Final netlist against synthesis and RTL | proved | equiv and rtl pass | sign-off equiv, rtl |
| DRC, LVS | clean | from the deck logs: front end and wells clean; back end 880 (809 recommended pad exit length, 71 spacing where the core ring meets the pads); density 26 windows at 21 to 24% (25% min); LVS 23 of 24, one short at the ring overlap | sign-off drc, lvs |

"CI" is `.ci/run` on a clean checkout with an empty HOME, which passed in
8 minutes on commit 456cd55.

## RTL freeze

The RTL is frozen at commit 5acbab4, the last commit that changed `rtl/`. The
first full pass called for no RTL change. A later change needs a reason from
a report, a review finding or a failing test.

## What is closed and what is open

Closed:
- Specification, interface description and the design review table, with
  every finding of both reviews settled and covered by a bench run or a
  flow run.
- Python reference model, twelve generated test cases, full RTL and a
  self-checking testbench, with mutants and coverage above their bars. The
  RTL is frozen.
- Every flow stage from synthesis to a routed, filled GDS with seal ring:
  scan (8 chains with 12 lockup latches, in on front-end data pads and out on
  `out_data[7:0]`), clock trees with a designed front-end port trunk, hold
  repair in both modes, global and detailed routing with no router or
  antenna violation, Activ, GatPoly and metal fill.
- One whole sign-off run on that layout. Its passes include the bench on
  the synthesized and final netlists, the equivalence of the final netlist,
  the crossings, the structure, the power grid, IR drop and power.
- Own checks: scan shift through every chain of the final netlist, no
  unknown output after reset in four-state Icarus, utilization, and the
  floorplan rules pass; port clocks and supply-pad current are run.

Open (each with its figure and cause in `signoff/pending`):
- Setup at slow (-1.99 ns), reset recovery (-1.64 ns) and post-route hold
  (-0.58 ns): no repair has yet run on routed parasitics, and the reset net
  has no tree. The next step is an ECO stage on the routed database.
- The output link window: one lane's delay-line cells were placed apart, so
  that lane is 1.8 ns long at slow. The delay lines must be held beside their
  pads, which needs a new placement.
- `out_ready`: its shift-mode hold delay costs functional setup. The two
  bounds leave less than 0.1 ns between them.
- Port skew on fe_clk: the link's falling-edge registers follow the clock
  pad's slower fall.
- Clock-pin slew on the leaves of gated bank trees, and slew and capacitance
  on long routed nets.
- Three shorts between VDD and the c2p pins of east output pads, and one in
  LVS at a west input pad: the core ring reaches 1.36 um into the pads, and
  a rail's via stack to the ring lands on a pad pin. The gap between core
  and pads must grow.
- Metal density: 26 windows of 800 um with Metal2 to Metal5 under the 25%
  minimum over the middle of the core. The ring-to-pad gap also breaks
  TopMetal1 and Metal2/3 spacing, and every pad shows the kit's recommended
  exit-length marker. The drc check itself had not reported when the
  session ended; these figures are from its deck logs.
- fe_clk insertion at the port registers is 2.6 ns, above the plan's 1.5 ns.
  Delay cells on the inputs make up front-end hold.
- The cell count is nearly twice the plan's 33,000, inside the ceiling.
- The port budgets are written against the clock at its pad, as the locked
  limits ask, so `at_mean_arrival` is not used.

## Own checks

`make checks` runs the project's own checks of the final layout and netlist,
after the sign-off run whose parasitics and supply currents they read. A miss
stands in `signoff/pending` under a key without a colon.

| Check | Bound | Seen to fail on |
|---|---|---|
| `floorplan` (flow/check_floorplan.py) | halos, guides, macros on grid, signal layers, supply pins, scan flops, 8 chains | the placed database of 298fd51 (31,200 supply pins off a net); `--chains 9` |
| `utilization` | floorplan utilization 51 to 53% (plan 52%), final figure reported | `--plant-fault` (every tenth cell removed: 49.32%) |
| `port_clocks` | fe_clk insertion at the port registers at most 1.5 ns at slow, spread in a port group at most 0.3 ns | `--plant-fault` (one leaf buffer five times slower) |
| `pad_current` | each supply pad's DC current within the EM limit of its strap to the core ring | `--plant-fault` (1.5 times the limit at one pad) |
| `scan_shift` | all 8 chains shift a pattern through in exactly their listed length | `--plant-fault chain` (a chain cut), `--plant-fault length` |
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

builds from a clean checkout to the GDS, runs the whole sign-off, and then
the own checks. `make place`, `make route`, `make gds` and the other stage
names stop earlier. Every stage saves its database under
`build/pixel_aggregator/` and reruns only when the content of its scripts or
settings changes.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, report excerpts, layout pictures |
