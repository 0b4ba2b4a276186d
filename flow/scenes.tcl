# MODES AND CORNERS
# Setup and hold are repaired in both modes at both corners together, so that
# delay added for one mode cannot break the other.
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_FAST)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_DIR)/func_repair.sdc
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene func_slow -mode func -liberty $::env(LIBS_SLOW)
define_scene func_fast -mode func -liberty $::env(LIBS_FAST)
define_scene shift_slow -mode shift -liberty $::env(LIBS_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIBS_FAST)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
