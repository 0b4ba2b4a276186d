set build $::env(BUILD_DIR)
set reports $::env(REPORTS)

read_db $build/8_1_reset.odb

# TIMING VIEWS
# Setup is repaired at the slow corner and hold at both.
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK TREES
# The tree builder treats clock gates like macros and gives them a tree of
# their own, so that tree is clustered to the fanout limit as well. Without
# buffers at the branch points, the short trees behind clock gates drive 16
# clusters from their root. Dummy loads stay off, since with two corners
# loaded the builder finds no layout for the inverter that it picks (CTS-0118).
# The clock muxes and gates carry dont_touch from placement, which stops the
# tree builder from hanging their clock inputs on tree leaves (ODB-0370).
set clock_cells [concat [get_cells -hierarchical *clock_mux.u_cell] \
  [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
unset_dont_touch $clock_cells

repair_clock_inverters
source $::env(FLOW_DIR)/clock_cells.tcl
source $::env(FLOW_DIR)/core_clock.tcl
# The plan may have cloned clock gates.
set clock_cells [concat [get_cells -hierarchical *clock_mux.u_cell] \
  [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
set fe_mux_location [[[ord::get_db_block] findInst u_core.u_test.u_fe_clock_mux.u_cell] getLocation]

# The tree builder builds only the local trees: those below the core clock
# plan's taps, behind each clock gate and behind the two clock muxes. Left to
# itself it buffers the plan's trunk again.
set clock_nets [lmap tap [dict values $taps] {[[$tap findITerm X] getNet] getName}]
foreach cell $clock_cells {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend clock_nets [[$iterm getNet] getName]
    }
  }
}

# The names go as one string, since the tree builder splits the option's
# value at spaces and a Tcl list would keep the braces of escaped names.
clock_tree_synthesis \
  -clk_nets [join $clock_nets] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -balance_levels \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -branching_point_buffers_distance $::env(CTS_BRANCH_DISTANCE) \
  -dont_use_dummy_load \
  -repair_clock_nets

set_dont_touch $clock_cells

# FRONT-END PORT TREE
source $::env(FLOW_DIR)/fe_trunk.tcl

# LEAF BUFFERS
# The tree builder leaves each leaf buffer at a point of its H-tree. Around
# the SRAM rows those points lay up to 860 um from the registers that the
# buffer drives, and the clock pins there saw 650 ps of slew at typical.
# Each buffer that drives only sinks moves among them, and sinks farther
# from their driver than the cluster diameter get a buffer of their own. The
# port trunk keeps the places that fe_trunk.tcl gave it.
proc clock_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]}
}

# Just off the macro edge nearest to the pin
proc outside_macro {iterm} {
  set box [[$iterm getInst] getBBox]
  set gap [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$iterm getAvgXY] found x y
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# The sink's place nearest to the median of all of them
proc sink_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set best {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [outside_macro $iterm] x y
    } else {
      lassign [$inst getLocation] x y
    }
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return [lrange $best 1 2]
}

unset_dont_touch $clock_cells
set reach [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set moved 0
set added 0
set strong 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq {}} {
    continue
  }
  set cell [$driver getInst]
  if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || [string match u_fe_* [$cell getName]] || [string match u_core_clock_* [$cell getName]]} {
    continue
  }
  set sinks {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {[clock_sink $iterm]} {
      lappend sinks $iterm
    } else {
      incr branches
    }
  }
  if {![llength $sinks]} {
    continue
  }
  if {!$branches} {
    $cell setLocation {*}[sink_middle $sinks]
    set moved_leaf($cell) 1
    incr moved
  }

  # Far sinks, in groups of up to eight
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $iterm
    }
  }
  # A leaf that drives a buffer for far sinks drives its near sinks and that
  # buffer's long wire on one net. In the fifth full pass the near sinks of
  # bank 3's accumulator leaf saw that wire's slew (156.9 ps at typical,
  # against 150). Such a leaf takes the strongest buffer. Hanging the far
  # buffer on the leaf's input net instead (tried in the sixth pass) put the
  # long wire on a branch net of up to eight loads: after routing, the two
  # such buffers on the worst hold path took 0.51 and 0.63 ns at slow, where
  # a leaf takes about 0.2 ns, and hold at fast on the routed database read
  # -0.70 ns against -0.25 ns in the fifth pass (the ECO stage's nominal
  # extraction; other causes were not separated).
  if {!$branches && [llength $far] && [$cell getMaster] ne [[ord::get_db] findMaster sg13g2_buf_16]} {
    $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    incr strong
  }
  while {[llength $far]} {
    lassign [[lindex $far 0] getAvgXY] found first_x first_y
    set group {}
    set rest {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      if {[llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set output [new_net $block clock_local_$added]
    set local [new_cell $block sg13g2_buf_8 u_clock_local_$added {*}[sink_middle $group] $net $output]
    set moved_leaf($local) 1
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    incr added
  }
}
puts "Clock leaves: $moved buffers moved to their sinks, $added added for far sinks, $strong leaves that drive them made sg13g2_buf_16"

# BRANCH BUFFERS
# Once the leaves stand among their sinks, the tree above them can stand
# far from both its driver and its loads. In the fourth full pass one
# level-6 buffer drove seven leaves 450 to 550 um away (499 fF), and a
# level-3 buffer stood north of an SRAM while its driver and both its loads
# lay south of it, so that both its wires went round the macro (1,000 um
# each for 280 um). The crossbar's registers were clocked 0.77 ns after the
# mean at slow. From the root down, each tree buffer moves by the least
# amount that puts it in the median range of its driver and its loads (the
# places of least wire for the star) when that is more than the cluster
# diameter; a buffer with one load (a repeater) moves half way between its
# driver and its load. Root-down, one pass lets a buffer follow only the
# loads moved in the pass before (in the fifth full pass a level-4 buffer
# stayed 1,000 um north of both its loads after two passes), so the passes
# repeat until none moves a buffer, ten at most. Each move puts a buffer
# where its own wires are shortest, so the tree's wire never grows.
proc median_range {values} {
  set values [lsort -integer $values]
  set n [llength $values]
  if {$n % 2} {
    return [list [lindex $values [expr {$n / 2}]] [lindex $values [expr {$n / 2}]]]
  }
  return [list [lindex $values [expr {$n / 2 - 1}]] [lindex $values [expr {$n / 2}]]]
}

proc tree_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match u_fe_* [$inst getName]] && ![string match u_core_clock_* [$inst getName]]}
}

proc input_driver {inst} {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return {}
  }
  return [net_driver $input]
}

proc tree_depth {inst} {
  global tree_depths
  if {![info exists tree_depths($inst)]} {
    set tree_depths($inst) 0
    set driver [input_driver $inst]
    if {$driver ne {} && [tree_buffer [$driver getInst]]} {
      set tree_depths($inst) [expr {[tree_depth [$driver getInst]] + 1}]
    }
  }
  return $tree_depths($inst)
}

set branch_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq {} || ![tree_buffer [$driver getInst]] || [info exists moved_leaf([$driver getInst])]} {
    continue
  }
  lappend branch_cells [list [tree_depth [$driver getInst]] [$driver getInst] $net]
}
set branch_cells [lsort -integer -increasing -index 0 $branch_cells]
set recentred 0
set passes 0
set pass_moves {}
for {set moves -1} {$moves != 0 && $passes < 10} {incr passes} {
  set moves 0
  foreach entry $branch_cells {
    lassign $entry depth cell net
    set driver [input_driver $cell]
    if {$driver eq {}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] [$net getITerms]] {
      if {[$iterm getInst] eq $cell} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    lassign [[$cell findITerm X] getAvgXY] found x y
    if {[llength $xs] == 2} {
      # A repeater: half way between its driver and its load
      set new_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
      set new_y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
    } else {
      lassign [median_range $xs] low high
      set new_x [expr {min(max($x, $low), $high)}]
      lassign [median_range $ys] low high
      set new_y [expr {min(max($y, $low), $high)}]
    }
    if {abs($x - $new_x) + abs($y - $new_y) > $reach} {
      lassign [$cell getLocation] cell_x cell_y
      $cell setLocation [expr {$cell_x + $new_x - $x}] [expr {$cell_y + $new_y - $y}]
      incr moves
    }
  }
  incr recentred $moves
  lappend pass_moves $moves
}
puts "Clock branches: $recentred moves of tree buffers into the median range of their driver and loads, in $passes passes ([join $pass_moves { }])"

# The longest wires of the tree after the moves, driver to farthest load
set spans {}
foreach entry $branch_cells {
  lassign $entry depth cell net
  lassign [[$cell findITerm X] getAvgXY] found x y
  set span 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $cell} {
      lassign [$iterm getAvgXY] found load_x load_y
      set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  lappend spans [list [expr {$span / double($dbu)}] [$cell getName]]
}
set spans [lsort -real -decreasing -index 0 $spans]
set long_spans 0
foreach entry $spans {
  if {[lindex $entry 0] > 400} {
    incr long_spans
  }
}
puts [format "Clock branches: %d of %d tree nets reach farther than 400 um; the longest:" $long_spans [llength $spans]]
foreach entry [lrange $spans 0 4] {
  puts [format "  %7.1f um  %s" {*}$entry]
}

# The wire from the mux beside the pad to the general tree's root crosses
# half the core. Unbuffered, it took 1 ns at the slow corner on placement
# parasitics and 0.4 ns once routed, which upset the port balance below.
repair_clock_nets
set_dont_touch $clock_cells

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
fe_port_balance sg13g2_buf_2 8 0.07
core_clock_balance 6 0.03

# LINK LANE OFFSETS
# Each lane of the output link has four output checks: data launched on the
# rising edge of fe_clk is held past the rising edge of out_clk (fast corner)
# and set up before its falling edge (slow corner), and data launched on the
# falling edge likewise against the falling and the next rising edge. The
# out_clk pad rises later than it falls, so in the sixth full pass with all
# lanes clocked alike the first two checks missed (hold -0.058 to -0.111 ns,
# setup -0.119 to +0.073 ns) while the other two passed by 0.29 to 0.42 ns.
# Delay in front of a register's clock pin moves margin between the two
# checks of its edge: later rising-edge data registers gain hold at the
# rising edge and lose setup at the falling edge, a later falling-edge
# register of the clock lane (lane 9) gains setup for the rising-edge data and
# loses hold for the falling-edge data, and a later falling-edge data
# register gains hold at the falling edge and loses setup at the next rising
# edge. With each cell's delay in front of one clock pin measured on this
# database at both corners (fast / slow: sg13g2_buf_1 0.054 / 0.137 ns,
# sg13g2_dlygate4sd1_1 0.096 / 0.246, sg13g2_dlygate4sd2_1 0.137 / 0.329,
# sg13g2_dlygate4sd3_1 0.271 / 0.630), the chains below raise the sixth
# pass's worst of the four checks in every lane from -0.119 ns to about
# +0.125 ns. Lane 4, whose path to its pad is about 0.05 ns (fast) and
# 0.15 ns (slow) longer than the others', gets less delay on its rising-edge
# register. The placement and the port tree are those of that pass, so its
# figures stand until the link's placement changes; the registers are listed
# as clocked apart in the sign-off configuration.
set link_offsets {
  rise_stage 0 sg13g2_dlygate4sd3_1
  rise_stage 1 sg13g2_dlygate4sd3_1
  rise_stage 2 sg13g2_dlygate4sd3_1
  rise_stage 3 sg13g2_dlygate4sd3_1
  rise_stage 4 {sg13g2_buf_1 sg13g2_dlygate4sd2_1}
  rise_stage 5 sg13g2_dlygate4sd3_1
  rise_stage 6 sg13g2_dlygate4sd3_1
  rise_stage 7 sg13g2_dlygate4sd3_1
  rise_stage 8 sg13g2_dlygate4sd3_1
  fall_stage 0 sg13g2_dlygate4sd1_1
  fall_stage 1 sg13g2_dlygate4sd1_1
  fall_stage 2 sg13g2_dlygate4sd1_1
  fall_stage 3 sg13g2_dlygate4sd1_1
  fall_stage 4 sg13g2_buf_1
  fall_stage 5 sg13g2_dlygate4sd1_1
  fall_stage 6 sg13g2_dlygate4sd1_1
  fall_stage 7 sg13g2_dlygate4sd1_1
  fall_stage 8 sg13g2_dlygate4sd1_1
  fall_stage 9 {sg13g2_buf_1 sg13g2_dlygate4sd3_1}
}
set block [ord::get_db_block]
set offset_cells 0
set offset_insts {}
foreach {stage lane chain} $link_offsets {
  set register {}
  foreach inst [$block getInsts] {
    if {[string match "u_core.u_output_link.${stage}?${lane}?*" [plain_name $inst]]
        && [$inst findITerm CLK] ne "NULL"} {
      lappend register $inst
    }
  }
  if {[llength $register] != 1} {
    error "cts: [llength $register] registers found for the link's $stage $lane"
  }
  set pin [$register findITerm CLK]
  set input [$pin getNet]
  lassign [$register getLocation] x y
  set k 0
  foreach master $chain {
    set output [new_net $block link_offset_${stage}_${lane}_$k]
    set cell [new_cell $block $master u_link_offset_${stage}_${lane}_$k $x $y $input $output]
    lappend offset_insts $cell
    set input $output
    incr k
    incr offset_cells
  }
  $pin disconnect
  $pin connect $input
}
# The supplies are joined before dont_touch is set, since global_connect
# leaves a dont_touch instance's supply pins on no net; every cell's supply
# pins are then checked.
proc hold_clock_cells {cells} {
  global_connect
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "cts: supply pin [[$iterm getMTerm] getName] of [$cell getName] is on no net"
      }
    }
    $cell setDoNotTouch 1
  }
}
hold_clock_cells $offset_insts
puts "cts: $offset_cells cells offset the clocks of [expr {[llength $link_offsets] / 3}] link registers, supplies joined"

# LATE CAPTURE
# The free search's summary register in each bank ends the longest logic of
# the core: in the eleventh full pass it was the worst endpoint at sign-off
# in banks 0 and 2 (+0.090 and +0.11 ns at slow) and the last setup miss at
# the clock stage, while every path that it starts had 5.0 ns or more to
# spare and its hold paths 1.4 ns or more at slow. The registers named by
# CORE_CLOCK_LATE_REGISTERS take CORE_CLOCK_LATE_STAGES stages of
# CORE_CLOCK_STAGE in front of their clock pins (about 0.1 ns each at slow,
# 0.04 at fast), which lends their capture that time from the next stage.
set late_insts {}
foreach pattern $::env(CORE_CLOCK_LATE_REGISTERS) {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [plain_name $inst]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [$inst findITerm CLK]
    set input [$pin getNet]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $::env(CORE_CLOCK_LATE_STAGES)} {incr k} {
      set output [new_net $block core_clock_late_[llength $late_insts]]
      set cell [new_cell $block $::env(CORE_CLOCK_STAGE) u_core_clock_late_[llength $late_insts] $x $y $input $output]
      lappend late_insts $cell
      set input $output
    }
    $pin disconnect
    $pin connect $input
    incr found
  }
  if {!$found} {
    error "cts: no register matches $pattern"
  }
}
hold_clock_cells $late_insts
puts "cts: [llength $late_insts] stages delay the clocks of late-capture registers"
detailed_placement

# With both corners loaded, the forwarded clock takes its latency from the
# slow corner while the data comes from the fast one, which shows false hold
# misses of 5 to 6 ns at the link outputs. Repair leaves those ports alone.
# Their lanes are matched by construction and are judged one corner at a
# time at sign-off.
set_false_path -to [get_ports {out_data* out_frame}]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Arrival spread at the general tree's registers before any repair: hold
# repair pays for every late region with delay cells that cost setup.
proc report_arrival_spread {clock} {
  # Registers of other clocks that share the tree's pins arrive a period or
  # more later and are left out.
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne {} && $arrival ne "INF" && $arrival < $period} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set n [llength $arrivals]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / $n}]
  set late 0
  foreach entry $arrivals {
    if {[lindex $entry 0] > $mean + 0.3} {
      incr late
    }
  }
  puts [format "Arrival spread %s (slow, placement): %d clock pins, %.3f to %.3f ns, mean %.3f, %d more than 0.3 ns after the mean" \
    $clock $n [lindex $arrivals 0 0] [lindex $arrivals end 0] $mean $late]
  foreach entry [lrange $arrivals end-4 end] {
    puts [format "  %.3f ns  %s" {*}$entry]
  }
}
report_arrival_spread core_clk
core_clock_report

# TIMING REPAIR
source $::env(FLOW_DIR)/repair_chains.tcl
repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES)
if {[remove_repair_chains $::env(REPAIR_CHAIN_LENGTH)] > 0} {
  repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES)
}
# A clock gate's enable can need hold delay too, and with the gate under
# dont_touch the repair finds no load to buffer and stops (RSZ-3009). The
# gates have a single size and are barred from use, so nothing else changes.
set gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
unset_dont_touch $gate_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_touch $gate_cells

detailed_placement
check_placement -verbose
global_connect

write_db $build/8_2_cts.odb

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Insertion is counted from the clock pad, with the half period taken off
# registers on the falling edge.
proc report_insertion {label clock pins} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set late {}
  set early {}
  foreach pin $pins {
    foreach {list property} {late arrival_max_rise early arrival_min_rise} {
      set arrival [get_property $pin $property]
      if {$arrival >= $half} {
        set arrival [expr {$arrival - $half}]
      }
      lappend $list $arrival
    }
  }
  if {![llength $pins]} {
    puts [format "%-24s no registers" $label]
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "%-24s %4d registers  slow %.3f to %.3f ns, mean %.3f, spread %.3f  fast %.3f to %.3f ns" \
    $label [llength $pins] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

proc capture_clock_pins {ports} {
  set pins {}
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set register [get_cells -of_objects [get_property $path endpoint]]
    lappend pins [get_pins [get_full_name $register]/CLK]
  }
  return [lsort -unique $pins]
}

puts "\nClock insertion at the port registers"
report_insertion "fe0 fe1 inputs (west)" fe_clk [capture_clock_pins [get_ports {fe0_* fe1_*}]]
report_insertion "fe2 fe3 inputs (north)" fe_clk [capture_clock_pins [get_ports {fe2_* fe3_*}]]
report_insertion "out_ready (east)" fe_clk [capture_clock_pins [get_ports out_ready]]
report_insertion "link rising edge (east)" fe_clk [get_pins u_core.u_output_link.rise_stage*/CLK]
report_insertion "link falling edge (east)" fe_clk [get_pins u_core.u_output_link.fall_stage*/CLK]
set late [lmap pin [all_registers -clock fe_clk -clock_pins] {fe_latency $pin}]
puts [format "%-24s %4d registers  slow %.3f ns" "fe_clk mean, all" [llength $late] \
  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
report_insertion "spi inputs" spi_sclk [capture_clock_pins [get_ports {spi_mosi spi_cs_n}]]
report_insertion "spi_miso" spi_sclk [get_pins -of_objects [get_fanin -to [get_ports spi_miso] -startpoints_only -flat -only_cells] -filter "lib_pin_name == CLK"]

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -from [get_ports {fe*_data* fe*_valid}] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
