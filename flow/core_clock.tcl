# CORE CLOCK PLAN
# core_clk runs on a trunk of repeaters from its south pad up the crossbar
# column to a hub between the two bank rows. From the hub, branches go to
# each bank channel, to the crossbar column itself and to the north and south
# bands. Each branch ends
# in a tap buffer among the region's registers, and the tree builder then
# builds only the region's local tree below the tap. The SRAM clock pins of a
# bank hang on a feed of their own from the bank's branch, so that their
# offset from the bank's registers is set here and not by the tree builder.

# Repeaters every step along a Manhattan path through the points, vertical
# leg first. The first repeater stands at the start, so that the net that
# feeds it stays short, or at the given distance along the path where the
# feeding net has already run part of a step. A repeater that would stand on
# a macro or its halo moves along the path to the nearest place clear of
# them, so that the legalizer does not carry it off the path.
proc core_clock_repeat {block name input points {first 0}} {
  set step [expr {$::env(CORE_CLOCK_STEP) * [$block getDbUnitsPerMicron]}]
  set legs {}
  set at [lindex $points 0]
  foreach point [lrange $points 1 end] {
    lassign $at x0 y0
    lassign $point x1 y1
    lappend legs [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]
    set at $point
  }
  set total 0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set first [expr {min($first * [$block getDbUnitsPerMicron], $total)}]
  set cells {}
  for {set index 0} {$index == 0 || $first + $index * $step < $total} {incr index} {
    set distance [core_clock_clear $legs [expr {$first + $index * $step}] $total]
    lassign [core_clock_point $legs $distance] x y
    set output [new_net $block core_clock_${name}_$index]
    lappend cells [new_cell $block $::env(CORE_CLOCK_REPEATER) u_core_clock_${name}_$index $x $y $input $output]
    set input $output
  }
  return [list $input $cells [expr {($total - $distance) / [$block getDbUnitsPerMicron]}]]
}

proc core_clock_point {legs distance} {
  lassign [lindex $legs 0] x y
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      return [list [expr {$x0 + ($x1 - $x0) * $distance / double($length)}] \
        [expr {$y0 + ($y1 - $y0) * $distance / double($length)}]]
    }
    set distance [expr {$distance - $length}]
    set x $x1
    set y $y1
  }
  return [list $x $y]
}

# The distance nearest to the given one, in steps of a micron, at which a
# repeater stands clear of every macro and halo
proc core_clock_clear {legs distance total} {
  set master [[ord::get_db] findMaster $::env(CORE_CLOCK_REPEATER)]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set shift 0} {$shift <= $total} {incr shift $dbu} {
    foreach candidate [list [expr {$distance - $shift}] [expr {$distance + $shift}]] {
      if {$candidate < 0 || $candidate > $total} {
        continue
      }
      lassign [core_clock_point $legs $candidate] x y
      set x0 [expr {int($x)}]
      set y0 [expr {int($y)}]
      set x1 [expr {$x0 + [$master getWidth]}]
      set y1 [expr {$y0 + [$master getHeight]}]
      set free 1
      foreach box $::core_clock_obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return $distance
}

# REGIONS
# Boxes from the SRAM rows: a bank's channel lies between its slot table and
# its pixel table, the crossbar column between the west and east banks, and
# the north and south bands above and below the bank rows, each split at the
# column's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set banks [dict create]
set point_store {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_bank\[(\d)\]\.u_bank\.u_(pixel|slot)_table} $name -> bank table]} {
    dict set banks $bank $table $inst
  } elseif {[string match *u_point_store.* $name]} {
    lappend point_store $inst
  }
}
if {[dict size $banks] != 4 || [llength $point_store] != 2} {
  error "core_clock: expected four banks of two SRAMs and two point-store SRAMs"
}

set west_edge {}
set east_edge {}
set row_bottom {}
set row_top {}
dict for {bank tables} $banks {
  set pixel [[dict get $tables pixel] getBBox]
  set slot [[dict get $tables slot] getBBox]
  dict set boxes bank$bank [list [$pixel xMin] [$slot yMax] [$pixel xMax] [$pixel yMin]]
  if {$bank in {0 1}} {
    lappend west_edge [$pixel xMax]
  } else {
    lappend east_edge [$pixel xMin]
  }
  lappend row_bottom [$slot yMin]
  lappend row_top [$pixel yMax]
}
set column_left [tcl::mathfunc::max {*}$west_edge]
set column_right [tcl::mathfunc::min {*}$east_edge]
set column_x [expr {($column_left + $column_right) / 2}]
set rows_bottom [tcl::mathfunc::min {*}$row_bottom]
set rows_top [tcl::mathfunc::max {*}$row_top]
dict set boxes crossbar [list $column_left $rows_bottom $column_right $rows_top]
dict set boxes north_west [list [$core xMin] $rows_top $column_x [$core yMax]]
dict set boxes north_east [list $column_x $rows_top [$core xMax] [$core yMax]]
dict set boxes south_west [list [$core xMin] [$core yMin] $column_x $rows_bottom]
dict set boxes south_east [list $column_x [$core yMin] [$core xMax] $rows_bottom]

# Macros and their halos, which no repeater may stand on
set core_clock_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend core_clock_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend core_clock_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# POINT-STORE ROW
# The point store's two SRAMs stand side by side across the south band. No
# routing layer crosses them north to south: their obstructions cover
# Metal1 to Metal4 and Metal5 runs east to west. A clock path that passes
# the row therefore runs along the channel between the row and the bank
# rows and goes down past the row's nearer end or through the gap between
# the two SRAMs. Its repeaters stand along that path, so that the placement
# estimate, which ignores macros, measures the route that the router takes.
set store_boxes [lsort -integer -index 0 [lmap inst $point_store {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set store_top [tcl::mathfunc::max {*}[lmap box $store_boxes {lindex $box 3}]]
set band_y [expr {($store_top + $rows_bottom) / 2}]
set store_clearance [expr {10 * $dbu}]
set passages [list [expr {[lindex $store_boxes 0 0] - $store_clearance}] \
  [expr {([lindex $store_boxes 0 2] + [lindex $store_boxes 1 0]) / 2}] \
  [expr {[lindex $store_boxes 1 2] + $store_clearance}]]

# Where a wire at x passes the row north to south
proc store_passage {x} {
  foreach box $::store_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::store_clearance && $x < $x1 + $::store_clearance} {
      set best {}
      foreach passage $::passages {
        if {$best eq {} || abs($passage - $x) < abs($best - $x)} {
          set best $passage
        }
      }
      return $best
    }
  }
  return $x
}

proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}
}

proc core_clock_region {x y} {
  set best {}
  dict for {region box} $::boxes {
    set distance [box_distance $box $x $y]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $region]
    }
  }
  return [lindex $best 1]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc sink_box_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc sink_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [median $xs] [median $ys]]
}

# GATE CLONES
# A clock gate whose registers stand in two places far apart drives a local
# tree that spans both. In the eleventh full pass bank 1's and bank 3's
# accumulator pipeline gates each clocked 47 registers in their bank and 28
# or 29 in the bank north of it, 800 to 850 um away (the pipeline's first
# stages stand by the crossbar's sample outputs), and their trees' routed
# wires put those registers 1.0 to 1.3 ns after their tap's earliest at slow.
# Such a gate gets a clone for each far group of its registers: a group is
# the gate's registers in one region, far when its median lies more than
# CORE_CLOCK_SPLIT_REACH from the median of the gate's largest group, and
# cloned when it holds at least CORE_CLOCK_SPLIT_SINKS registers (two leaf
# clusters). The clone takes the gate's enable and test enable, stands at
# the group's median, and joins that region's tap, so that the group's
# tree is local. Clones are equivalent to the gate: each passes the clock
# while the same latched enable is high.
proc core_clock_split_gates {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CORE_CLOCK_SPLIT_REACH) * $dbu}]
  set master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set clones 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [core_clock_region $x $y] $iterm
    }
    set main {}
    dict for {region iterms} $groups {
      if {$main eq {} || [llength $iterms] > [llength [dict get $groups $main]]} {
        set main $region
      }
    }
    lassign [sink_centre [dict get $groups $main]] main_x main_y
    dict for {region iterms} $groups {
      if {$region eq $main || [llength $iterms] < $::env(CORE_CLOCK_SPLIT_SINKS)} {
        continue
      }
      lassign [sink_centre $iterms] x y
      set distance [expr {abs($x - $main_x) + abs($y - $main_y)}]
      if {$distance <= $reach} {
        continue
      }
      set clone [odb::dbInst_create $block $master "[$inst getName]_$region"]
      $clone setLocation [expr {int($x)}] [expr {int($y)}]
      $clone setPlacementStatus PLACED
      foreach pin {GATE SCE CLK} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set clone_net [new_net $block "[$net getName]_$region"]
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $clone_net
      }
      puts "core_clock: [plain_name $clone] takes [llength $iterms] of [plain_name $inst]'s registers, [expr {$distance / $dbu}] um from the other [llength [dict get $groups $main]] in $main"
      incr clones
    }
  }
  return $clones
}
core_clock_split_gates

# SINKS
set pad [$block findInst u_pad_core_clk]
set pad_pin [$pad findITerm p2c]
set pad_net [$pad_pin getNet]
set region_sinks [dict create]
set sram_sinks [dict create]
foreach iterm [$pad_net getITerms] {
  if {$iterm eq $pad_pin} {
    continue
  }
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_bank\[(\d)\]\.u_bank\.u_(pixel|slot)_table} $name -> bank]} {
    dict lappend sram_sinks bank$bank $iterm
    continue
  }
  if {[string match *u_point_store.* $name] && [[$inst getMaster] isBlock]} {
    dict lappend sram_sinks point_store $iterm
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend region_sinks [core_clock_region $x $y] $iterm
}

# TRUNK
# The hub stands in the column half way between the two bank rows' channels.
set pin_box [$pad_pin getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set entry_y [expr {[$core yMin] + 10 * $dbu}]
set channel_centres {}
foreach bank {0 1 2 3} {
  lassign [dict get $boxes bank$bank] x0 y0 x1 y1
  lappend channel_centres [expr {($y0 + $y1) / 2}]
}
set hub_y [expr {([tcl::mathfunc::min {*}$channel_centres] + [tcl::mathfunc::max {*}$channel_centres]) / 2}]

foreach {region iterms} $region_sinks {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
foreach {group iterms} $sram_sinks {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# The pad's core pin lies below the point-store row, so the trunk passes
# the row before it turns up the column.
set passage [store_passage $entry_x]
lassign [core_clock_repeat $block trunk $pad_net [list [list $entry_x $entry_y] [list $passage $entry_y] \
  [list $passage $band_y] [list $column_x $band_y] [list $column_x $hub_y]]] hub_input trunk_cells
set hub_net [new_net $block core_clock_hub]
lappend trunk_cells [new_cell $block $::env(CORE_CLOCK_HUB) u_core_clock_hub $column_x $hub_y $hub_input $hub_net]

# BRANCHES
# A branch runs from its source to the middle of the box around the region's
# sinks and ends in the region's tap buffer there. The tree builder moves
# each tap to the middle of that box whatever the plan gave it, and up to
# 150 um further where it also moves clock gates among the sinks. Aimed at
# the median sink, the south-west branch ran on past its tap: the tap,
# planned below the point store's even SRAM, stood 370 um to the north-west
# once the tree was built, and the branch doubled back to it. Bank branches
# first reach the channel's mouth on the column, where the SRAM feed leaves
# them.
set taps [dict create]
set feeds [dict create]
set branch_cells {}
proc core_clock_branch {region source points {first 0}} {
  global block taps branch_cells region_sinks
  lassign [core_clock_repeat $block $region $source $points $first] input cells
  set branch_cells [concat $branch_cells $cells]
  lassign [lindex $points end] x y
  set tap_net [new_net $block core_clock_${region}_tap]
  set tap [new_cell $block $::env(CORE_CLOCK_TAP) u_core_clock_${region}_tap $x $y $input $tap_net]
  foreach iterm [dict get $region_sinks $region] {
    $iterm connect $tap_net
  }
  dict set taps $region $tap
  return $input
}

proc core_clock_feed {group source x y} {
  global block feeds sram_sinks branch_cells
  set feed_net [new_net $block core_clock_${group}_sram]
  set feed [new_cell $block $::env(CORE_CLOCK_REPEATER) u_core_clock_${group}_sram $x $y $source $feed_net]
  foreach iterm [dict get $sram_sinks $group] {
    $iterm connect $feed_net
  }
  dict set feeds $group $feed
}

lassign [sink_box_centre [dict get $region_sinks crossbar]] x y
core_clock_branch crossbar $hub_net [list [list $column_x $hub_y] [list $column_x $y]]

foreach bank {0 1 2 3} {
  lassign [dict get $boxes bank$bank] x0 y0 x1 y1
  set mouth_x [expr {$bank in {0 1} ? $x1 : $x0}]
  set mouth_y [expr {($y0 + $y1) / 2}]
  lassign [sink_box_centre [dict get $region_sinks bank$bank]] x y
  set mouth [core_clock_branch bank$bank $hub_net [list [list $column_x $hub_y] [list $mouth_x $mouth_y] [list $x $y]]]
  set pins {}
  foreach iterm [dict get $sram_sinks bank$bank] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend pins [list $pin_x $pin_y]
  }
  set feed_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
  set feed_y [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
  core_clock_feed bank$bank $mouth $feed_x $feed_y
}

set north_y [expr {($rows_top + [$core yMax]) / 2}]
lassign [core_clock_repeat $block north $hub_net [list [list $column_x $hub_y] [list $column_x $north_y]]] north_net cells
set branch_cells [concat $branch_cells $cells]
foreach region {north_west north_east} {
  lassign [sink_box_centre [dict get $region_sinks $region]] x y
  core_clock_branch $region $north_net [list [list $column_x $north_y] [list $x $y]]
}

# The south branch runs back down the column beside the trunk, so that the
# south band shares the trunk up to the hub with the rest of the core. It
# splits in the channel above the point-store row, and each side keeps the
# repeater spacing of the shared run.
set beside [expr {$column_x + 10 * $dbu}]
lassign [core_clock_repeat $block south $hub_net [list [list $beside $hub_y] [list $beside $band_y]]] south_net cells run
set branch_cells [concat $branch_cells $cells]
foreach region {south_west south_east} {
  lassign [sink_box_centre [dict get $region_sinks $region]] x y
  set passage [store_passage $x]
  set source [core_clock_branch $region $south_net [list [list $beside $band_y] [list $passage $band_y] \
    [list $passage $y] [list $x $y]] [expr {$::env(CORE_CLOCK_STEP) - $run}]]
}
set pins {}
foreach iterm [dict get $sram_sinks point_store] {
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend pins [list $pin_x $pin_y]
}
core_clock_feed point_store $source [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}] \
  [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2 - 10 * $dbu}]

set counts {}
dict for {region iterms} $region_sinks {
  lappend counts "$region [llength $iterms]"
}
puts "core_clock: trunk of [llength $trunk_cells] cells, branches of [llength $branch_cells], [dict size $taps] taps ([join $counts {, }]), [dict size $feeds] SRAM feeds"
global_connect

# BALANCE
# Once the local trees stand and the clocks are propagated, the mean
# register arrival below every tap at the slow corner is brought up to the
# latest tap's, and then every SRAM feed to its tap's mean less the SRAM
# lead, by stages in front of the tap or feed buffer. The target stays that
# of the first round. That round puts at most one stage in front of each
# head, and from then on each head's stage delay is taken from its own gain
# in the round before, so that the rounds approach the target from below. A
# stage adds 0.105 to 0.126 ns at slow, and when the first round took 0.1 ns
# for it, the SRAM feeds, with ten or more stages each, overshot their
# target by up to 0.19 ns, which no later round can take back.
# core_clock_walk, the clock pins below a buffer, is in clock_cells.tcl.
proc core_clock_members {head} {
  return [lindex [core_clock_walk $head] 0]
}

proc core_clock_arrivals {members} {
  set period [get_property [get_clocks core_clk] period]
  set arrivals [dict create]
  dict for {group pins} $members {
    set times {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "INF" || $arrival eq "-INF"} {
        error "core_clock: core_clk does not reach [get_full_name $pin]"
      }
      if {$arrival < $period} {
        lappend times $arrival
      }
    }
    dict set arrivals $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $arrivals
}

# Stages in front of each head until its group's mean arrival reaches the
# target that the given command computes from the current arrivals.
proc core_clock_raise {heads members targets rounds tolerance} {
  set block [ord::get_db_block]
  set stages [dict create]
  dict for {group head} $heads {
    dict set stages $group 0.1
  }
  estimate_parasitics -placement
  set arrivals [core_clock_arrivals $members]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set goal [{*}$targets $arrivals]
    set moves [dict create]
    dict for {group head} $heads {
      set gap [expr {[dict get $goal $group] - [dict get $arrivals $group]}]
      set count [expr {int(round($gap / [dict get $stages $group]))}]
      if {$round == 1} {
        set count [expr {min($count, 1)}]
      }
      if {$gap > $tolerance && $count > 0} {
        dict set moves $group $count
      }
    }
    if {![dict size $moves]} {
      break
    }
    dict for {group count} $moves {
      set head [dict get $heads $group]
      set pin [$head findITerm A]
      set input [$pin getNet]
      lassign [$head getLocation] x y
      for {set k 0} {$k < $count} {incr k} {
        set name core_clock_${group}_delay_[incr ::core_clock_stages]
        new_cell $block $::env(CORE_CLOCK_STAGE) u_$name $x $y $input [new_net $block $name]
        set input [$block findNet $name]
        incr added
      }
      $pin disconnect
      $pin connect $input
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [core_clock_arrivals $members]
    dict for {group count} $moves {
      set gain [expr {([dict get $arrivals $group] - [dict get $before $group]) / $count}]
      dict set stages $group [expr {max(0.03, $gain)}]
    }
  }
  return [list $added $arrivals]
}

# Below a tap, the tree builder hangs the clock gates on a shallow tree and
# the free registers on a deep one, and the gated registers still arrive
# later. The free registers' tree is raised to the gated registers' mean
# first, then every tap to the latest tap, and last every SRAM feed to its
# own tap's mean less the SRAM lead.
proc core_clock_free_targets {arrivals} {
  set goal [dict create]
  dict for {region tap} $::taps {
    if {[dict exists $arrivals ${region}_free]} {
      dict set goal ${region}_free [dict get $arrivals ${region}_gated]
    }
  }
  return $goal
}

proc core_clock_tap_targets {arrivals} {
  set latest 0.0
  dict for {region tap} $::taps {
    set latest [expr {max($latest, [dict get $arrivals $region])}]
  }
  if {![info exists ::core_clock_latest]} {
    set ::core_clock_latest $latest
  }
  set goal [dict create]
  dict for {region tap} $::taps {
    dict set goal $region $::core_clock_latest
  }
  return $goal
}

# The feeds are aimed at their own tap rather than at the common target,
# since a tap ends up to half a stage either side of that target. With one
# target for both, bank 2's tap ended 0.07 ns over it and its feed 0.06 ns
# under, and its lead read 0.55 ns on global-routing parasitics (bound
# 0.55). The point store's SRAMs go with the south-east tap.
proc core_clock_feed_targets {arrivals} {
  set goal [dict create]
  dict for {group feed} $::feeds {
    set region [expr {$group eq "point_store" ? "south_east" : $group}]
    dict set goal ${group}_sram [expr {[dict get $::core_clock_tap_means $region] - $::env(CORE_CLOCK_SRAM_LEAD)}]
  }
  return $goal
}

proc core_clock_balance {rounds tolerance} {
  set ::core_clock_stages 0
  set free_heads [dict create]
  set free_members [dict create]
  dict for {region tap} $::taps {
    set free {}
    set gated {}
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
        continue
      }
      lassign [core_clock_walk $load] pins gated_below
      if {$gated_below} {
        set gated [concat $gated $pins]
      } else {
        lappend free [list $load $pins]
      }
    }
    if {[llength $free] == 1 && [llength $gated]} {
      dict set free_heads ${region}_free [lindex $free 0 0]
      dict set free_members ${region}_free [lindex $free 0 1]
      dict set free_members ${region}_gated $gated
    }
  }
  lassign [core_clock_raise $free_heads $free_members core_clock_free_targets $rounds $tolerance] added arrivals
  puts "core_clock: $added stages raise the free registers below [dict size $free_heads] taps, [dict map {group value} $arrivals {format %.3f $value}]"

  set heads [dict create]
  set members [dict create]
  dict for {region tap} $::taps {
    dict set heads $region $tap
    dict set members $region [core_clock_members $tap]
  }
  lassign [core_clock_raise $heads $members core_clock_tap_targets $rounds $tolerance] added arrivals
  puts "core_clock: $added stages balance the taps to [format %.3f $::core_clock_latest] ns, [dict map {group value} $arrivals {format %.3f $value}]"
  set ::core_clock_tap_means $arrivals

  set heads [dict create]
  set members [dict create]
  dict for {group feed} $::feeds {
    dict set heads ${group}_sram $feed
    dict set members ${group}_sram [core_clock_members $feed]
  }
  lassign [core_clock_raise $heads $members core_clock_feed_targets $rounds $tolerance] added arrivals
  puts "core_clock: $added stages set the SRAM feeds $::env(CORE_CLOCK_SRAM_LEAD) ns ahead of their taps, [dict map {group value} $arrivals {format %.3f $value}]"
}

proc core_clock_report {} {
  estimate_parasitics -placement
  set period [get_property [get_clocks core_clk] period]
  set groups [dict create]
  dict for {region tap} $::taps {
    dict set groups $region [core_clock_members $tap]
  }
  dict for {group feed} $::feeds {
    dict set groups ${group}_sram [core_clock_members $feed]
  }
  puts "\nCore clock insertion by tap (placement parasitics; slow late, fast early)"
  puts [format "%-18s %5s %8s %8s %8s %8s %8s %8s" tap pins "slow min" "slow max" "mean" spread "fast min" "fast max"]
  set means [dict create]
  dict for {group pins} $groups {
    set late {}
    set early {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $period} {
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
      }
    }
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set fast_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    dict set means $group [list $mean $fast_mean]
    puts [format "%-18s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $group [llength $late] $low $high $mean \
      [expr {$high - $low}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
  puts "\nSRAM clock lead over the bank's registers (means)"
  foreach bank {bank0 bank1 bank2 bank3 point_store} {
    set region [expr {$bank eq "point_store" ? "south_east" : $bank}]
    lassign [dict get $means $region] slow fast
    lassign [dict get $means ${bank}_sram] sram_slow sram_fast
    puts [format "%-12s slow %.3f ns  fast %.3f ns" $bank [expr {$slow - $sram_slow}] [expr {$fast - $sram_fast}]]
  }
}
