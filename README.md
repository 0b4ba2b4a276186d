# Pixel aggregator

`pixel_aggregator` is a pixel-tile hit aggregator and space-point builder on
IHP SG13G2. It reads one 4,096-pixel tile of a liquid-argon TPC anode through
four byte-wide front-end ports, merges the ADC samples of each pixel's
waveform into one space point (pixel, charge-weighted time centroid, charge)
in one of four context banks, and sends the points out in time order on a DDR
byte link with a forwarded clock. The core runs at 133 MHz with ten SRAMs
inside a 72-pad ring. Configuration, pedestals and counters are reached over
SPI.

![Placed chip, commit 949d974](runs/place.png)

The chip is placed but not yet routed, and it is not signed off.

## Targets and results

All figures come from commit 949d974, from the run named in the last column.
Timing is at the slow corner (1.08 V, 125 C) with ideal clocks and placement
parasitics, because no clock tree has been built in a committed run yet.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lookup latency, worst bank | at most 5 core cycles | 5 in every bank | bench `latency` and `workload`, CI |
| Lookup latency spread between banks | 0 | 0 | bench, CI |
| Accepted bytes at line rate | 100% | 100% | bench `workload`, CI |
| core_clk setup at placement | WNS no worse than -0.375 ns | +0.100 ns, TNS 0 | place stage, CI |
| fe_clk setup at placement | met | +5.05 ns | place stage, CI |
| Hold at the fast corner | met | not run | none yet |
| Output link window, port skew | met at both corners | not run (needs the tree) | none yet |
| Standard cells | 33,000 planned, 66,000 ceiling | 60,160 logic cells, 63 delay cells, 2 ties | synthesis, CI |
| Core utilization at the floorplan | 52% | 51.97% | floorplan stage, CI |
| Die | larger of core and west pad edge | 2,552 x 2,552 um (core 1,870.6 x 1,871.1 um) | floorplan stage, CI |
| Global-route overflow at placement | 0 | 0 | place stage, CI |
| Static IR drop | at most 3% per rail | not run | none yet |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | sign-off mutants, CI |
| RTL coverage | 90% of lines and branches | 99.3% and 97.1% | sign-off coverage, CI |
| DRC, LVS, seal ring, fill | clean | not run | none yet |

"CI" is `.ci/run` on a clean checkout with an empty HOME, which passed in
11 minutes. The flow and RTL of 949d974 are those of aea5b12, whose placed
picture is shown, and the placement figures were the same on both. The runs
and their records are in `runs/`.

## What is closed and what is open

Closed:
- Specification, interface description and the design review table, with
  every finding of both reviews of the plan settled and covered by a bench
  run or a flow run.
- Python reference model, and twelve generated test cases that the model
  checks against nine timing profiles.
- Full RTL of every unit, with the ingress FIFO at 48 bytes.
- Self-checking testbench, passing all twelve runs in the sign-off bench
  check, with mutants and coverage above their bars.
- Constraints for `func` and `shift`, synthesis, floorplan, pads, macro
  placement, power grid, scan replacement and placement, with core_clk met at
  placement.

Open:
- Scan stitching, clock trees, shift-mode hold repair, routing and the GDS
  with seal ring and fill: the stages are written but have not yet been run
  through to a GDS. No full sign-off run exists yet, so its misses are not
  yet listed in `signoff/pending`. A first trial of those stages did not
  converge in detailed routing (Metal2 shorts) and showed about 3 ns of clock
  insertion at the port registers, as *First trial of the back-end stages*
  records.
- The link outputs and `out_clk`, front-end hold and the port-register skew
  are judged only after the clock tree.
- The bench runs take about 30 s together on an idle machine and up to 46 s
  under load, against the 40 s that the bench check asks for.
- The cell count is nearly twice the plan's 33,000, inside the ceiling. The
  trial synthesis record gives the causes.
- The port budgets are written against the clock at its pad, as the locked
  limits ask (`against = "pin"`), so `at_mean_arrival` is not used.

## Tools

The sign-off command `signoff` (1.6d) is needed: it judges the design, and only
its SIGNOFF PASS signs the chip off. The flow also needs Yosys with
read_slang, OpenROAD with OpenSTA, Verilator, KLayout, the IHP SG13G2 PDK at
`$PDK_ROOT`, the OpenROAD flow platform files at `$FLOW_HOME`, GNU make, and
Python 3 with pytest (`.ci/run` installs pytest if it is missing).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests and
`signoff run signoff/pixel_aggregator.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement, then `signoff run --early` on the placed
database and the floorplan check. `make place` stops after placement, and
`make route` and `make gds` run the later stages. Every stage saves its
database under `build/pixel_aggregator/` and reruns only when the content of
its scripts or settings changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and the generator of the test cases |
| `tests/` | model unit tests and the generated cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis and OpenROAD stage scripts, floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout picture |
