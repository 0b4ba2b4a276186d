Runs
====

Every flow run that decided something, in order. Timing is at the slow corner
with ideal clocks and placement parasitics until a clock tree exists. Hold is
judged only after the tree, and DRC only on a GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial placement, scratch synthesis
     - 13fb7af
     - place
     - -3.32
     - -2377
     - not judged
     - 0
     - not run
     - 2,070,895
     - RTL timing changes
   * - first CI flow, no setup repair
     - f277453
     - place
     - -6.494
     - -3170.45
     - not judged
     - 0
     - not run
     - 2,059,486
     - Placement with timing repair
   * - setup repair added
     - f277453
     - place
     - -0.198
     - -0.41
     - not judged
     - 0
     - not run
     - 2,062,790
     - Placement with timing repair
   * - RTL timing changes, no repair
     - f542cc0
     - place
     - -1.973
     - -826
     - not judged
     - not run
     - not run
     - not recorded
     - RTL timing changes
   * - RTL timing changes, two repair rounds
     - f542cc0
     - place
     - +0.100
     - 0.00
     - not judged
     - 0
     - not run
     - 2,082,518
     - Placement with timing repair
   * - CI on a clean checkout
     - aea5b12
     - place
     - +0.100
     - 0.00
     - not judged
     - 0
     - not run
     - 2,082,518
     - Placement with timing repair
   * - first back-end trial, RTL before the timing changes
     - 18b2597
     - detailed route, stopped
     - -0.99 after the tree, -4.06 at global route
     - -4.69 after the tree, -464 at global route
     - +0.05 after the tree, -1.46 at global route
     - 0
     - 39,935 router violations
     - not recorded
     - First trial of the back-end stages
   * - first full pass, sign-off run on the routed chip
     - 456cd55
     - GDS with seal ring and fill
     - -1.99 (extracted)
     - -356.5
     - -0.58 at slow, -0.40 at fast
     - 0
     - 0 router violations, 3 shorts in sign-off
     - 2,082,513 at placement
     - First full pass
   * - baseline of the new floorplan, old clock, reset and fill scripts
     - 6a6a2cc with the bond pads of 309356d
     - GDS, sign-off by groups
     - -2.17 (extracted)
     - -307.3
     - -0.19 at fast
     - 0
     - 0 router violations; LVS 24 of 24
     - 2,083,055 at placement
     - Second full pass
   * - second full pass, sign-off by groups
     - 48e4dde
     - GDS with seal ring and fill
     - -2.69 (extracted)
     - -230.7
     - -0.18 at slow, -0.20 at fast
     - 0
     - 0 router violations, 0 antenna; decks not finished
     - 2,083,055 at placement
     - Second full pass
   * - third full pass, to global routing
     - e1f3bc5 with the changes in its record
     - global routing
     - -0.64 (global route)
     - -10.96
     - -0.44 at fast
     - 0
     - not routed
     - 2,082,650 at placement
     - Third full pass, to global routing
   * - fourth full pass, make gds from empty, whole sign-off with --record
     - e41ad84
     - GDS with seal ring and fill; whole sign-off
     - -1.08 (extracted)
     - -78.95
     - met (+0.030 at fast, shift); output hold -0.262 at fast
     - 0
     - 0 router violations, 0 antenna; 15 TopVia2 markers at one strap
     - 2,082,650 at placement
     - Fourth full pass, to GDS and the whole sign-off
   * - ECO with functional loads moved off hold delay (rejected), on the fourth pass's routed database
     - 6a19929 with the ECO change in its record (not committed)
     - ECO round
     - -0.864 (ECO's extraction)
     - -32.11
     - -0.014 at fast, 7 endpoints
     - 0
     - 0 router violations
     - 2,082,650 at placement
     - Fourth full pass, to GDS and the whole sign-off
   * - clock stage rules tried on the fourth pass's placed database (three dropped, one kept)
     - cfe9bdb and the rules in its record
     - clock trees
     - -0.05 after repair, -0.87 before (placement)
     - -0.11 after repair
     - +0.05 after repair
     - 0
     - not routed
     - 2,082,650 at placement
     - Fifth full pass: the clock tree's branch buffers, lane loads, two ECO rounds
   * - fifth full pass, from the power grid, two ECO rounds, whole sign-off with --record
     - cfe9bdb
     - GDS with seal ring and fill; whole sign-off
     - -1.178 (extracted)
     - -94.1
     - met (+0.025 at fast); output hold -0.193 at fast
     - 0
     - 0 router violations, 0 antenna; 5 TopVia2 markers at one strap
     - 2,082,650 at placement
     - Fifth full pass: the clock tree's branch buffers, lane loads, two ECO rounds
   * - sixth full pass, first start: far-sink clock buffers beside their leaf (dropped after routing)
     - d1dd252
     - detailed routing; ECO stopped at its first hold repair
     - -2.248 (ECO's extraction, corner-scaled)
     - -331.1
     - -0.773 at slow, -0.574 at fast, 665 endpoints
     - 0
     - 0 router violations
     - 2,082,650 at placement
     - Sixth full pass: branch moves to convergence, strong leaves for far sinks, ECO on corner-scaled parasitics
   * - sixth full pass, second start from the clock stage, two ECO rounds, whole sign-off with --record
     - 18cb3f9
     - GDS with seal ring and fill; whole sign-off
     - -0.294 (extracted)
     - -0.84
     - met in the core (+0.011 at fast); output hold -0.111 at fast
     - 0
     - 0 router violations, 0 antenna; DRC clean
     - 2,082,650 at placement
     - Sixth full pass: branch moves to convergence, strong leaves for far sinks, ECO on corner-scaled parasitics
   * - seventh full pass, from the clock stage: link lane offsets, ECO resizing of violators' drivers, up to four ECO rounds (third stopped), whole sign-off with --record
     - b8234b4
     - GDS with seal ring and fill; whole sign-off
     - -0.139 (extracted)
     - -0.46
     - met in the core (+0.005 at fast); output hold -0.236 at fast
     - 0
     - 0 router violations, 0 antenna; DRC clean; 42 supply pins off their nets (grid fails, ir stops)
     - 2,082,650 at placement
     - Seventh full pass: link lane clock offsets, ECO driver sizing and four rounds
   * - eighth full pass, from scan insertion: out_clk written with -edges, link lane offsets with supplies joined, ECO wires set aside (four rounds), whole sign-off with --record
     - e1e447a
     - GDS with seal ring and fill; whole sign-off
     - -0.061 (extracted)
     - -0.14
     - met (+0.005 at fast); output hold +0.138 at fast, output setup +0.111 at slow
     - 0
     - 0 router violations, 0 antenna; DRC clean; grid and IR pass; gatesim failed on a bench assertion fault (fixed in 9ab93ea, rerun passes)
     - 2,082,650 at placement
     - Eighth full pass: out_clk timed edge by edge, link offsets back, ECO rounds run on
   * - ninth full pass, make signoff from a clean checkout: ECO drivers buffered, setup margin 0.15 ns, best ECO round kept (round 3 of 4), whole sign-off with --record
     - d82169c
     - GDS with seal ring and fill; whole sign-off (SIGNOFF OPEN)
     - -0.388 (extracted)
     - -0.61
     - met (+0.001 at fast); output hold +0.144 at fast, output setup +0.110 at slow
     - 0
     - 0 router violations, 0 antenna; DRC clean; grid and IR pass; slew 1 pin (scan-enable pad output), capacitance met
     - 2,082,650 at placement (2,226,371 after the ECO stage)
     - Ninth full pass: make signoff from a clean checkout, ECO drivers buffered, best round kept
   * - tenth full pass, make signoff from a clean checkout: slow path drivers buffered, hold mended from extraction, best ECO round kept (round 3 of 4), whole sign-off with --record
     - ddbf50b
     - GDS with seal ring and fill; whole sign-off (SIGNOFF PASS)
     - +0.036 (extracted)
     - 0
     - met (+0.046 at fast); output hold +0.145 at fast, output setup +0.089 at slow
     - 0
     - 0 router violations, 0 antenna; DRC clean; grid and IR pass; no slew or capacitance pin over
     - 2,082,650 at placement (2,227,877 after the ECO stage)
     - Tenth full pass: make signoff from a clean checkout, slow path drivers buffered, hold mended, pad output buffered
   * - release 1.0: signoff run --release on the tenth pass's build
     - b34902a
     - whole sign-off with --release (SIGNOFF PASS, lock and record pass)
     - +0.036 (extracted)
     - 0
     - met (+0.046 at fast)
     - 0
     - DRC clean (the kit's extra rules left out, as at any release over 10,000 cells; they passed in the --record run)
     - as the tenth pass
     - Tenth full pass: make signoff from a clean checkout, slow path drivers buffered, hold mended, pad output buffered (Release run)
   * - clock plan trial: core clock tree with repeaters every 400 um, fitted wire RC, Metal4 without reserve, on the tenth pass's placement
     - 45fac73
     - global routing (after repair)
     - -0.24 (fitted estimates)
     - -1.67
     - -0.55 at fast (bank 1's accumulator)
     - 0
     - not run
     - not recorded
     - Clock plan trials
   * - eleventh full pass, make signoff from a clean checkout: core clock plan, fitted wire RC, Metal4 without reserve, ECO rounds to the setup goal (round 4 of 4 kept), whole sign-off with --record
     - 45fac73
     - GDS with seal ring and fill; whole sign-off (SIGNOFF OPEN: goal setup_margin_ns)
     - +0.090 (extracted)
     - 0
     - met (+0.032 at fast); output hold +0.133 at fast, output setup +0.218 at slow
     - 0
     - 0 router violations, 0 antenna; DRC clean; grid and IR pass; no slew or capacitance pin over
     - 1,336,912 cell area at sign-off
     - Eleventh full pass: make signoff from a clean checkout, core clock plan, fitted wire RC, Metal4 free
   * - clock plan trial: gate clones and late capture of the summary registers, on the eleventh pass's placement
     - 7ea6e8a
     - global routing (after repair)
     - -0.49 (fitted estimates)
     - -5.32
     - -0.26
     - 0
     - not run
     - not recorded
     - Clock plan trials (second attempt)
   * - clock plan trial: the same with a second setup repair at global routing
     - 267bc0b
     - global routing (after the second repair)
     - 0.00 (fitted estimates)
     - 0.00
     - -0.26
     - 0
     - not run
     - not recorded
     - Clock plan trials (second attempt)
   * - twelfth full pass, make signoff from a clean checkout: gate clones, late capture, second repair at global routing, ECO round 2 of 2 kept, whole sign-off with --record
     - 267bc0b (stages before global routing from 7ea6e8a, the same inputs)
     - GDS with seal ring and fill; whole sign-off (SIGNOFF FAIL only on a pending row that the met setup goal no longer needed; every group and goal passed)
     - +0.123 (extracted)
     - 0
     - met (+0.047 at fast); output hold +0.131 at fast, output setup +0.243 at slow
     - 0
     - 0 router violations, 0 antenna; DRC clean; grid and IR pass; no slew or capacitance pin over
     - 1,334,112 cell area at sign-off
     - Twelfth full pass: gate clones, late capture of the summary registers, second repair at global routing
   * - thirteenth full pass, make signoff from a clean checkout of the mended RTL: rebuffer chains taken out at the clock stage, ECO round 1 of 2 kept, sign-off without DRC
     - 5c69d38 (stages to reset trees from d090dd1, the same inputs; clock, hold and global routing of 2a1dc57 in a scratch folder)
     - GDS with seal ring and fill; sign-off without DRC (SIGNOFF FAIL: antenna, slack, goals)
     - -0.010 (extracted)
     - -0.010
     - met (+0.0096 at fast, shift); func +0.062 at fast
     - 0
     - 0 router violations; 1 antenna net over at sign-off; DRC not run; grid and IR pass
     - 1,348,300 cell area at sign-off
     - Thirteenth full pass: the mended RTL laid out
   * - fourteenth pass, ECO stage of bd12172 and everything after it on the thirteenth pass's routed database: round 2 of 2 kept, whole sign-off with --record
     - eda4b07 (synthesis to detailed routing the thirteenth pass's)
     - GDS with seal ring and fill; whole sign-off (SIGNOFF PASS)
     - +0.126 (sign-off)
     - 0
     - met (+0.050 at fast, func and shift)
     - 0
     - 0 router violations, 0 antenna; DRC clean; LVS clean; grid and IR pass
     - 1,348,530 cell area at sign-off
     - Fourteenth pass: the mended RTL's ECO stage again
   * - pilot of the eviction mend (9c02873) to global routing, then its global routing with the slow-driver buffers of 1bcecd8 (575 buffered)
     - 9c02873, global routing of 1bcecd8
     - global routing
     - -1.62 without, -0.05 with the buffers (after the second repair)
     - -0.11 with the buffers
     - -0.71 (fe_clk; the fourteenth pass read -0.56 at this stage)
     - 0
     - not run
     - 2,246,028 with the buffers
     - Eviction by age: tests before and after, cells and a pilot layout
   * - fifteenth full pass, one make signoff from a clean checkout: eviction by age, clock plan round the SRAM row, slow drivers buffered before global routing; round 3 of 3 kept
     - 1bcecd8
     - GDS with seal ring and fill; whole sign-off (SIGNOFF FAIL on the goal setup_margin_ns, the output window)
     - +0.153 core_clk, +0.0037 output setup (sign-off)
     - 0
     - met (+0.049 at fast, func and shift)
     - 0
     - 0 router violations, 0 antenna; DRC clean; LVS clean; grid and IR pass
     - 1,379,270 cell area at sign-off
     - Fifteenth full pass: eviction by age, clock plan round the SRAM row, slow drivers buffered
   * - trials of the ECO stage of 3bab343, eb73d02 and e1a491d on the fifteenth pass's routed database (window and tap trims); the first crashed in round 2's detailed routing, the second stopped at its first trim, the third kept round 2 of 2
     - 3bab343, eb73d02, e1a491d (routed database of 1bcecd8)
     - ECO stage
     - +0.145 (e1a491d, stage extraction)
     - 0
     - met (+0.046 at fast)
     - 0
     - 0 router violations, 0 antenna
     - not read
     - Sixteenth full pass: output window, tap means and ECO rounds judged after routing
   * - sixteenth full pass, one make signoff from a clean checkout: output window and tap means judged and trimmed in the ECO stage; round 2 of 2 kept
     - e1a491d
     - GDS with seal ring and fill; whole sign-off (SIGNOFF PASS), every own check passing
     - +0.145 (sign-off), +0.242 output setup
     - 0
     - met (+0.046 at fast, func; +0.049 shift)
     - 0
     - 0 router violations, 0 antenna; DRC clean; LVS clean; grid and IR pass
     - 1,378,850 cell area at sign-off
     - Sixteenth full pass: output window, tap means and ECO rounds judged after routing
   * - release 2.0: signoff run --release on the sixteenth pass's build
     - 09b7182
     - whole sign-off with --release (SIGNOFF PASS, lock and record pass)
     - +0.145 (extracted)
     - 0
     - met (+0.046 at fast)
     - 0
     - DRC clean (the kit's extra rules left out, as at any release over 10,000 cells; they passed in the --record run)
     - as the sixteenth pass
     - Sixteenth full pass: output window, tap means and ECO rounds judged after routing (Release run)
   * - seventeenth full pass, one make signoff from a clean checkout: core ring 6.5 um wide and 5 um apart (TM2.bR); errors case three rounds a port; own check recommended_rules; round 2 of 2 kept
     - 5b7b23d, fast-forwarded to 673ed7c (no flow input changed)
     - GDS with seal ring and fill; whole sign-off (SIGNOFF PASS), every own check passing (nine)
     - +0.149 (sign-off, output window), +0.165 core_clk
     - 0
     - met (+0.051 at fast, func and shift)
     - 0
     - 0 router violations, 0 antenna; DRC clean; LVS clean; grid and IR pass; recommended rules clean
     - 1,378,850 cell area at sign-off
     - Seventeenth full pass: core ring spaced for TM2.bR

The area is that of the placed standard cells and macros. The trial synthesis
that set the ingress depth is recorded in *Trial synthesis and ingress depth*.
