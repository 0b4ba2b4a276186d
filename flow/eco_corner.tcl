# ONE CORNER OF THE ECO STAGE'S CLOCK FIGURES
# The ECO stage (eco.tcl, CLOCK FIGURES OF EACH CORNER) runs this script once
# for each corner on the database and extraction of its current round, in a
# session that loads only that corner's Liberty and the sign-off constraints.
# With both corners loaded, as the repairs need them, the forwarded clock
# out_clk takes its latency from the slow corner while the data comes from
# the fast one, which is why the repair SDC makes the link outputs false
# paths.
# The script writes, tab-separated:
#   setup|hold  STAGE LANE PORT SLACK  the worst setup slack (slow) or hold
#       slack (fast) of the output checks that the link register STAGE[LANE]
#       (rise_stage or fall_stage) launches
#   tap|sram    GROUP PINS MEAN        the mean arrival, late at slow and early
#       at fast, of the core_clk pins below a tap buffer or an SRAM feed of
#       the core clock plan (u_core_clock_GROUP_tap or _sram), as the own
#       check clock_plan counts them
#   done
# A port without both of its registers' paths, a path from any other start,
# or a tap without pins stops the script.
set corner $::env(ECO_CORNER)
set check [dict get {slow setup fast hold} $corner]
set path_delay [dict get {setup max hold min} $check]
set arrival [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
foreach lib $::env([dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $::env(ECO_CORNER_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The timing graph stands before the SPEF is read, since OpenSTA can crash
# on a pin property read first after it (checks/clock_plan.tcl).
report_checks -path_delay max -group_path_count 1 -format end > /dev/null
read_spef $::env(ECO_CORNER_SPEF)

set out [open $::env(ECO_CORNER_OUT).tmp w]

# LINK WINDOW
foreach port [get_ports {out_data* out_frame}] {
  set name [get_full_name $port]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $path_delay -to $port -group_path_count 100 -endpoint_path_count 100] {
    set start [get_full_name [get_property $path startpoint]]
    if {![regexp {u_core\.u_output_link\.(rise_stage|fall_stage)\\?\[([0-9]+)\\?\]} $start -> stage lane]} {
      error "eco_corner: $name is reached from $start, no link register"
    }
    set slack [get_property $path slack]
    set key [list $stage $lane]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  if {[dict size $worst] != 2} {
    error "eco_corner: $name has paths from [dict size $worst] link registers, not 2"
  }
  dict for {key slack} $worst {
    lassign $key stage lane
    puts $out [format "%s\t%s\t%s\t%s\t%.4f" $check $stage $lane $name $slack]
  }
}

# CORE CLOCK TAPS
# Members of a tap or feed: the clock pins below its buffer, through the local
# tree's buffers, inverters and clock gates (core_clock_walk). Pins that
# arrive a period or more late belong to another clock on the same tree and
# are left out.
source $::env(FLOW_DIR)/clock_cells.tcl
set period [get_property [get_clocks core_clk] period]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_core_clock_(\w+?)_(tap|sram)$} [$inst getName] -> group kind]} {
    continue
  }
  set times {}
  foreach pin [lindex [core_clock_walk $inst] 0] {
    set time [get_property $pin $arrival]
    if {$time eq "INF" || $time eq "-INF"} {
      error "eco_corner: core_clk does not reach [get_full_name $pin]"
    }
    if {$time < $period} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "eco_corner: no core_clk pin below [$inst getName]"
  }
  puts $out [format "%s\t%s\t%d\t%.4f" $kind $group [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

puts $out done
close $out
file rename -force $::env(ECO_CORNER_OUT).tmp $::env(ECO_CORNER_OUT)
puts "eco_corner: $corner written to $::env(ECO_CORNER_OUT)"
