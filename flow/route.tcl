set build $::env(BUILD_DIR)
set reports $::env(REPORTS)

read_db $build/9_1_grt.odb
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
if {![grt::have_routes]} {
  error "route: 9_1_grt.odb holds no global routes"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTING
# The seed is fixed so that a rerun at the same thread count repeats.
set arguments [list \
  -output_drc $reports/9_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -or_seed 1 \
  -verbose 1]
detailed_route {*}$arguments

# ANTENNAS
# Diodes for what the routed wires still break, then the router again on the
# nets that they touch.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  puts "route: antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$arguments
}
check_antennas -report_file $reports/9_2_antenna.rpt
global_connect

write_db $build/9_2_route.odb
