set build $::env(BUILD_DIR)
set reports $::env(REPORTS)

read_db $build/9_0_slow.odb
source $::env(FLOW_DIR)/scenes.tcl

# GLOBAL ROUTING
# Reserves that push wiring off Metal2, where the cells' pins are reached,
# and up to Metal4 and Metal5. A first trial with 0.15 on Metal2 and Metal3
# only left Metal4 and Metal5 at 7% and the detailed router stuck near
# 40,000 Metal2 violations.
# Metal4 keeps no reserve. With Metal2 held back it is the only vertical
# layer through the bank channels and through the crossbar column between
# the SRAM rows. At 0.15 it filled there, and the router took a third of
# the nets that cross the SRAM rows two to four times their length around.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)

global_route -congestion_report_file $reports/9_1_congestion.rpt -verbose

proc report_stage {label} {
  puts "\n$label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

estimate_parasitics -global_routing
report_stage "after global routing"

# TIMING REPAIR
# Routed wires slow the gated trees and the long nets, so setup and hold are
# repaired again on global-routing parasitics, and the router updates the
# touched nets.
# repair_design stops (RSZ-3006) where it must buffer in front of a
# dont_touch clock gate, so the clock cells are free while it runs.
set clock_cells [concat [get_cells -hierarchical *clock_mux.u_cell] \
  [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
global_route -start_incremental
unset_dont_touch $clock_cells
repair_design -slew_margin 20
set_dont_touch $clock_cells
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES)
# Each hold buffer on global-routing parasitics reroutes its nets at once,
# which took over 25 minutes for 670 endpoints without finishing, so hold is
# repaired on placement parasitics and the router takes the new nets after.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage "after repair"

# The router's update of the repaired nets can undo the repair: with the
# gate clones and the late capture of the clock stage, the first repair
# reached -0.005 ns on global-routing parasitics and the updated routes
# read -0.49 ns, worst on a point-builder path whose o21ai_1 drives a net
# to a load 465 um away (which nets the update changed was not read).
# While setup at slow misses, up to GRT_REPAIR_ROUNDS repairs in all run
# on the updated routes; in that trial the second took 16 changes and left
# no miss (0.00 ns).
for {set round 2} {$round <= $::env(GRT_REPAIR_ROUNDS) && [sta::worst_slack_scene [sta::find_scene func_slow] max] < 0} {incr round} {
  global_route -start_incremental
  repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/9_1_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  report_stage "after repair round $round"
}
tee -file $reports/9_1_worst_slack.txt {report_worst_slack -max}

write_db $build/9_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scenes $scene -group_path_count 3 -format end > $reports/9_1_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_1_electrical.txt
tee -file $reports/9_1_area.txt {report_design_area}
