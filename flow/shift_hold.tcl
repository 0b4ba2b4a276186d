set build $::env(BUILD_DIR)
set reports $::env(REPORTS)

read_db $build/8_2_cts.odb

# In shift the front-end port registers are clocked from the core clock pad
# through the front-end trunk, against a tester minimum input delay of 0 ns.
source $::env(FLOW_DIR)/scenes.tcl

estimate_parasitics -placement

# HOLD REPAIR
# Clock gates are under dont_touch; a gate's enable that needs hold delay
# would otherwise stop the repair (RSZ-3009). They have a single size and are
# barred from use, so nothing else changes.
set gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
unset_dont_touch $gate_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_touch $gate_cells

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
