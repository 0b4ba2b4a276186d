set build $::env(BUILD_DIR)
set reports $::env(REPORTS)

read_db $build/8_2_cts.odb

# In shift the front-end port registers are clocked from the core clock pad
# through the front-end trunk, against a tester minimum input delay of 0 ns.
source $::env(FLOW_DIR)/scenes.tcl

estimate_parasitics -placement

# HOLD REPAIR
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
global_connect

write_db $build/8_3_hold.odb

# REPORTS
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "\n$scene"
  report_checks -path_delay min_max -scenes $scene -group_path_count 2 -format end
}
