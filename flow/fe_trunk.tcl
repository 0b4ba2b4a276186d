# FRONT-END PORT TREE
# The front-end port registers (fe0 and fe1 on the west edge, fe2 and fe3 on
# the north edge, the link's DDR registers and the out_ready sample in the
# south-east) leave the general tree. A trunk of buffers runs from a root
# beside the clock mux along the core edges to each group, whose head drives
# leaves of up to eight sinks, and delay at the root end of the shorter
# branches evens out the groups' arrivals. A second call of the tree builder
# in the same session stops on its delay tables (CTS-0065), so the local
# trees are built here too.

# CLOCK MUX
# The tree builder moves a clock mux to the middle of its loads and clones
# it for far clusters, which put the front-end root in the core's centre with
# three buffers ahead of it. The mux goes back beside its pad, the clones'
# loads return to it, and the buffers between pad and mux are taken out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift_emptied {}
set mux [$block findInst u_core.u_test.u_fe_clock_mux.u_cell]
set root_net [[$mux findITerm X] getNet]
$mux setDoNotTouch 0
foreach inst [$block getInsts] {
  if {![string match clone*u_fe_clock_mux* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  puts "fe_trunk: clone [$inst getName] of the clock mux merged back"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
lassign $::fe_mux_location mux_x mux_y
$mux setLocation $mux_x $mux_y
set input [$mux findITerm A0]
while {1} {
  set cell [[net_driver [$input getNet]] getInst]
  if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
    break
  }
  set input [$cell findITerm A]
}
set pad_net [$input getNet]
[$mux findITerm A0] disconnect
[$mux findITerm A0] connect $pad_net

# The buffers that fed the mux now drive nothing but each other.
set chain {}
set frontier [list $pad_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || $cell eq $mux} {
        continue
      }
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        error "fe_trunk: [$cell getName] hangs on the clock pad ahead of the mux"
      }
      lappend chain $cell
      lappend next [[$cell findITerm X] getNet]
    }
  }
  set frontier $next
}
foreach cell $chain {
  set output [[$cell findITerm X] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
puts "fe_trunk: [llength $chain] buffers between the clock pad and the mux removed"

# The general tree now starts at the core's edge, so a strong buffer beside
# the mux drives the wire to its root.
set tree_net [odb::dbNet_create $block fe_tree_root]
$tree_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ne $mux} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
new_cell $block sg13g2_buf_16 u_fe_tree_root $mux_x $mux_y $root_net $tree_net

# SHIFT CLOCK
# In shift the mux passes core_clk, which the tree builder took from a leaf of
# the core tree. The front-end registers then clocked 2 to 3 ns after the core
# registers in shift, and hold repair of those paths broke the crossings'
# delay bounds in functional mode. A chain of buffers from the core clock pad
# feeds the mux instead.
set core_pad_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set shift_pin [$mux findITerm A1]
set leaf [$shift_pin getNet]
$shift_pin disconnect
lappend shift_emptied $leaf
set pin_box [[[$block findInst u_pad_core_clk] findITerm p2c] getBBox]
set core [$block getCoreArea]
set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y0 [expr {max([$core yMin], ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
set step [expr {$::env(FE_TRUNK_STEP) * $dbu}]
set input $core_pad_net
set index 0
set at [list $x0 $y0]
foreach point [list [list $mux_x $y0] [list $mux_x $mux_y]] {
  lassign $at x0 y0
  lassign $point x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  for {set k 0} {$k * $step < $length} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k * $step / double($length)}]
    set y [expr {$y0 + ($y1 - $y0) * $k * $step / double($length)}]
    set output [new_net $block fe_shift_clock_$index]
    new_cell $block sg13g2_buf_8 u_fe_shift_clock_$index $x $y $input $output
    set input $output
    incr index
  }
  set at $point
}
$shift_pin connect $input
$mux setDoNotTouch 1
puts "fe_trunk: core_clk reaches the mux's shift input over $index buffers from its pad"

# GROUPS
set groups [dict create]
set inverters [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {g_port\[(\d)\]\.u_ingress\.port_(data|valid)} $name -> port]} {
    set group fe$port
  } elseif {[regexp {u_output_link\.(rise_stage|fall_stage|ready_sample)} $name]} {
    set group link
  } else {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    continue
  }
  # Falling-edge registers hang behind an inverter, which becomes the sink.
  set driver [[net_driver [$pin getNet]] getInst]
  if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    dict lappend inverters [$driver getName] $pin
    continue
  }
  dict lappend groups $group $pin
}

# One inverter for at most eight falling-edge registers. The clock pad
# passes a fall 0.6 ns later than a rise at the slow corner, so these
# registers get a branch of their own, which the balance below can leave
# shorter than the link's.
set fall_index 0
foreach {name pins} $inverters {
  set inverter [$block findInst $name]
  set master [[$inverter getMaster] getName]
  set input [[$inverter findITerm A] getNet]
  set count [llength $pins]
  set parts [expr {($count + 7) / 8}]
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }}} $pins]
  for {set part 0} {$part < $parts} {incr part} {
    lassign [[[lindex $pins [expr {$part * $count / $parts}]] getInst] getLocation] x y
    set output [new_net $block fe_port_fall_$fall_index]
    set cell [new_cell $block $master u_fe_port_fall_$fall_index $x $y $input $output]
    incr fall_index
    foreach pin [lrange $pins [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]] {
      $pin disconnect
      $pin connect $output
    }
    dict lappend groups link_fall [$cell findITerm A]
  }
  set output [[$inverter findITerm Y] getNet]
  odb::dbInst_destroy $inverter
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# ROOT
set trunk_net [new_net $block fe_port_trunk]
new_cell $block sg13g2_buf_16 u_fe_port_root $mux_x $mux_y $root_net $trunk_net

# TRUNK
# Each branch climbs or descends the west port strip, then runs along the
# north strip or the south band, with a buffer every $step um.
set step [expr {$::env(FE_TRUNK_STEP) * $dbu}]
set emptied {}
set branch_heads [dict create]
set leaf_nets [dict create]
foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set waypoints [list [list $mux_x $y] [list $x $y]]

  set input $trunk_net
  set at [list $mux_x $mux_y]
  set index 0
  set first {}
  foreach point $waypoints {
    lassign $at x0 y0
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int($length / $step)}]
    for {set k 1} {$k <= $count} {incr k} {
      set x [expr {$x0 + ($x1 - $x0) * $k * $step / double($length)}]
      set y [expr {$y0 + ($y1 - $y0) * $k * $step / double($length)}]
      set output [new_net $block fe_port_${group}_$index]
      set cell [new_cell $block sg13g2_buf_8 u_fe_port_${group}_$index $x $y $input $output]
      if {$first eq {}} {
        set first $cell
      }
      set input $output
      incr index
    }
    set at $point
  }
  lassign $at x y
  set output [new_net $block fe_port_clock_$group]
  set cell [new_cell $block sg13g2_buf_8 u_fe_port_${group}_head $x $y $input $output]
  if {$first eq {}} {
    set first $cell
  }
  dict set branch_heads $group $first

  # Leaves of at most eight sinks, cut in order along the group's edge.
  set axis [expr {$group in {fe2 fe3 link link_fall} ? 0 : 1}]
  set pins [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $pins]
  set count [llength $pins]
  set leaves [expr {($count + 7) / 8}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set members [lrange $pins [expr {$leaf * $count / $leaves}] [expr {($leaf + 1) * $count / $leaves - 1}]]
    set sum_x 0
    set sum_y 0
    foreach pin $members {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf_net [new_net $block fe_port_${group}_leaf_$leaf]
    new_cell $block sg13g2_buf_8 u_fe_port_${group}_leaf_$leaf \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $output $leaf_net
    foreach pin $members {
      set old [$pin getNet]
      if {$old ne "NULL"} {
        lappend emptied $old
        $pin disconnect
      }
      $pin connect $leaf_net
    }
    dict lappend leaf_nets $group $leaf_net
  }
}
puts "fe_trunk: [dict size $groups] port groups on their own trunk"

# Tree buffers that lost every sink go, up the tree while that empties more.
set removed 0
set nets [lsort -unique [concat $emptied $shift_emptied]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      continue
    }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      continue
    }
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    lappend next $input
    incr removed
  }
  set nets [lsort -unique $next]
}
puts "fe_trunk: $removed emptied buffers of the general tree removed"

# BALANCE
# Called once the groups have their local trees and the clocks are
# propagated. Port budgets count from the mean arrival over all fe_clk
# registers, so every group that arrives early is brought up to 0.1 ns below
# that mean: detailed routing adds about 0.1 ns to the port groups (second and
# third passes), which took the port clocks 15 ps over their bound when the
# groups were balanced to the mean itself.
# Groups are not raised to the latest one: each round overshoots a little,
# and chasing the latest group added 0.2 ns of insertion over seven rounds. Arrivals are late ones at the slow corner,
# counted from the edge that each register takes, since the loaded fast
# corner gives the early ones. Stages go in at the root end of every early
# branch.
proc fe_latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  set half [expr {[get_property [get_clocks fe_clk] period] / 2.0}]
  return [expr {$arrival >= $half ? $arrival - $half : $arrival}]
}

proc fe_port_arrivals {} {
  set patterns {
    fe0 {u_core.g_port?0?.u_ingress.port_*/CLK}
    fe1 {u_core.g_port?1?.u_ingress.port_*/CLK}
    fe2 {u_core.g_port?2?.u_ingress.port_*/CLK}
    fe3 {u_core.g_port?3?.u_ingress.port_*/CLK}
    link {u_core.u_output_link.rise_stage*/CLK u_core.u_output_link.ready_sample*/CLK}
    link_fall {u_core.u_output_link.fall_stage*/CLK}
  }
  set arrivals [dict create]
  dict for {group pattern} $patterns {
    set times {}
    foreach pin [get_pins $pattern] {
      lappend times [fe_latency $pin]
    }
    dict set arrivals $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $arrivals
}

proc fe_port_balance {master rounds tolerance} {
  set block [ord::get_db_block]
  set stage 0.12
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [fe_port_arrivals]
    set late [lmap pin [all_registers -clock fe_clk -clock_pins] {fe_latency $pin}]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set target [expr {$mean - $::env(FE_PORT_TARGET_BELOW_MEAN)}]
    puts "fe_trunk: round $round, mean [format %.3f $mean], arrivals [dict map {group value} $arrivals {format %.3f $value}]"
    set moves [dict create]
    dict for {group arrival} $arrivals {
      set gap [expr {$target - $arrival}]
      if {$gap > $tolerance} {
        dict set moves $group [expr {max(1, int(round($gap / $stage)))}]
      }
    }
    if {![dict size $moves]} {
      break
    }
    set before $arrivals
    dict for {group count} $moves {
      set head [dict get $::branch_heads $group]
      set pin [$head findITerm A]
      set input [$pin getNet]
      lassign [[[net_driver $input] getInst] getLocation] x y
      for {set k 0} {$k < $count} {incr k} {
        set output [new_net $block fe_port_${group}_delay_$added]
        set cell [new_cell $block $master u_fe_port_${group}_delay_$added $x $y $input $output]
        set input $output
        incr added
      }
      $pin disconnect
      $pin connect $input
      dict set ::branch_heads $group $cell
    }

    # The new stages stand on one spot until legalized, which moved them
    # 160 um and added 0.2 ns after the last round.
    detailed_placement
    estimate_parasitics -placement
    set after [fe_port_arrivals]
    set gains {}
    dict for {group count} $moves {
      lappend gains [expr {([dict get $after $group] - [dict get $before $group]) / $count}]
    }
    set stage [expr {max(0.05, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }
  puts "fe_trunk: $added delay stages added"
}
