set build $::env(BUILD_DIR)
set reports $::env(REPORTS)

read_db $build/8_3_hold.odb
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/buffer_procs.tcl

# TRIAL GLOBAL ROUTE
# The same reserves as the global-routing stage, which routes the result
# again. The buffers are put in by a run of their own, since the repairs
# stop on nets edited outside their own session (EST-0104).
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)
global_route -congestion_report_file $reports/9_0_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max

# SLOW DRIVERS
# A weak cell on a long net can meet timing here and still lose most of what
# the routed database loses. In the fourteenth pass 593 outputs read over
# 1.0 ns of slew at slow on these parasitics, the worst an sg13g2_o21ai_1 on
# 0.26 pF at 3.8 ns, and routed setup before the ECO stage fell 0.46 ns below
# the repair's figure. So every core cell whose output slew is over
# GRT_SLOW_SLEW gets an sg13g2_buf_4 beside it that takes over its loads.
# Pads, held cells, clock-tree pins and clock, port and held nets are left,
# and so are the loads of held cells. The clock gates are free by then, so
# their enables are buffered too.
set clock_cells [concat [get_cells -hierarchical *clock_mux.u_cell] \
  [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
unset_dont_touch $clock_cells
set slow_drivers 0
foreach cell [get_cells -hierarchical *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $::env(GRT_SLOW_SLEW) || [llength [get_property $pin clocks]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    incr slow_drivers [buffer_driver_output $inst [list $iterm] $slow_drivers slow_driver_buffer]
  }
}
puts "grt: $slow_drivers outputs over $::env(GRT_SLOW_SLEW) ns of slew buffered"
set_dont_touch $clock_cells

detailed_placement
check_placement -verbose
global_connect

write_db $build/9_0_slow.odb
