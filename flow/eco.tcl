set build $::env(BUILD_DIR)
set reports $::env(REPORTS)
set started [clock seconds]

# The stage starts from the routed database. ECO_FROM_DB and ECO_FIRST_ROUND
# let a trial start from an earlier round's database, outside the build.
set from_db [expr {[info exists ::env(ECO_FROM_DB)] ? $::env(ECO_FROM_DB) : "$build/9_2_route.odb"}]
set first_round [expr {[info exists ::env(ECO_FIRST_ROUND)] ? $::env(ECO_FIRST_ROUND) : 1}]
read_db $from_db
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/buffer_procs.tcl

# HELD CELLS
set delay_cells [get_cells -hierarchical *u_delay.stage*]
set delay_nets [get_nets -hierarchical *u_delay.chain*]
set_dont_touch $delay_cells
set_dont_touch $delay_nets
set clock_cells [concat [get_cells -hierarchical *clock_mux.u_cell] \
  [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
set_dont_touch $clock_cells
set gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# GLOBAL ROUTING
# The same reserves as the global-routing stage, so that rerouted nets see
# the capacity that the rest of the wiring was routed with.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)

set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_arguments [list \
  -output_drc $reports/9_3_eco_drc.rpt \
  -droute_end_iter $::env(ECO_DROUTE_END_ITER) \
  -or_seed 1 \
  -verbose 1]

define_process_corner -ext_model_index 0 X

# Extracts the routed wires and annotates every scene. Nets that the repairs
# change afterwards are estimated from placement until the next extraction,
# since the resizer finds no global route for a net of a routed database
# (RSZ-0074).
# The extraction rules are nominal; sign-off times the slow corner with the
# wire capacitance 12% above them and the fast corner 12% below (the C_UNIT of
# its slow and fast SPEF). In the fifth full pass this stage repaired on the
# nominal figures alone and read -0.794 ns and 16 failing endpoints at slow,
# where sign-off read -1.178 ns and 459 on the same database. Each scene now
# reads the extraction with its corner's factor (ECO_SLOW_C_SCALE and
# ECO_FAST_C_SCALE), which gives sign-off's slack on the same layout.
# OpenRCX rewrites every wire in its own order, with junctions and turns
# inside one path, and the detailed router misreads such wires (DRT-1010 and
# shorts everywhere). Each net's routed wire is therefore set aside while a
# copy is extracted, and put back afterwards.
proc extract_routed {} {
  set spef $::env(BUILD_DIR)/9_3_eco.spef
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      [odb::dbWire_create $net] append $wire
      lappend routed $net $wire
    }
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach {net wire} $routed {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
    $net setWireOrdered 0
  }
  foreach {corner scale} [list slow $::env(ECO_SLOW_C_SCALE) fast $::env(ECO_FAST_C_SCALE)] {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[exec head -20 $scaled | grep -c "^\\*C_UNIT $scale PF\$"] != 1} {
      error "eco: the extraction's capacitance unit was not rewritten in $scaled"
    }
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $scaled
    }
  }
  est::set_parasitics_src placement
}

proc violators {report section} {
  set pins {}
  set inside 0
  foreach line [split [file_text $report] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
      set inside [expr {$name eq $section}]
    } elseif {$inside && [regexp {^(\S+) .*VIOLATED} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [llength [lsort -unique $pins]]
}

# Pins over their slew or capacitance limit, from a violators report.
proc violator_pins {report} {
  set pins {}
  set inside 0
  foreach line [split [file_text $report] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
      set inside [expr {$name in {slew capacitance}}]
    } elseif {$inside && [regexp {^(\S+) .*VIOLATED} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# SLOW DRIVERS ON FAILING PATHS
# The repair judges every net that it changes from placement estimates, and
# a net that the detailed router took round a detour reads far heavier once
# routed. In the ninth full pass the worst path ran through an
# sg13g2_nor4_1 whose one-load net, driver and load 68 um apart, was routed
# 249 um long (46 fF against 12 fF estimated), and an sg13g2_nand4_1 on a
# 258 um net; each round's repair ended at +0.09 ns on its estimates and the
# routed result at -0.39 ns. So each round first gives every combinational
# driver on a failing setup path at slow whose extracted output slew is over
# ECO_PATH_SLEW an sg13g2_buf_4 beside it that takes over its loads, while
# the extraction still describes the routed nets. Held cells, registers,
# pads and clock, port and held nets are left (buffer_driver_output).
# The first round takes paths that fail; later rounds take every path under
# the release's setup goal. In the thirteenth full pass the first round left
# the point store's late decision at +0.075 ns at slow behind an
# sg13g2_nor2_2 on 0.21 pF (1.32 ns of slew, 1.01 ns of delay), which a bound
# of zero never reached.
proc buffer_slow_path_drivers {threshold slack_bound} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay max -scenes func_slow -slack_max $slack_bound \
                  -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $threshold} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        dict set found [get_full_name $pin] [list $iterm $slew]
      }
    }
  }
  set count 0
  dict for {name entry} $found {
    lassign $entry iterm slew
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isSequential] || [$master getType] ne "CORE"} {
      puts "eco: $name ([$master getName], slew [format %.3f $slew] ns on a failing path) is held, a register or not a core cell, left"
      continue
    }
    puts "eco: $name ([$master getName]) slew [format %.3f $slew] ns on a failing path"
    incr count [buffer_driver_output $inst [list $iterm] $count slow_path_buffer]
  }
  puts "eco: $count slow drivers on failing setup paths buffered"
  return $count
}

# HOLD ENDPOINTS THAT THE REPAIR LEAVES
# repair_timing -hold judges every net that it changes from placement
# estimates. In the ECO rounds on the ninth full pass's database it found
# u_core.g_port[1].u_ingress.held_data[1]/SCD at -0.001 ns at fast (its
# launch register is a port register on the early port tree, 0.34 ns ahead
# of the core tree), buffered another load of the same net, and then read the
# pin at +0.11 ns: the net's estimate gave the launch register 0.04 ns more
# clock-to-output and the wire 0.05 ns more than the extraction. The routed
# result read -0.001 ns again, in every round. So from the second round on,
# ahead of the repairs and while the extraction still describes the routed
# nets, each register data or scan-data input whose hold slack in any scene is
# under ECO_HOLD_MEND gets the smallest delay cell that lifts it to the hold
# margin and 0.02 ns more at fast (delays measured in the clock stage at
# fast / slow: dlygate4sd1_1 0.096 / 0.246, dlygate4sd2_1 0.137 / 0.329,
# dlygate4sd3_1 0.271 / 0.630 ns), beside the register and in front of that
# pin alone, where the pin's worst setup slack stays above the setup margin
# after the cell's slow delay. The first round leaves hold to the repair,
# which buffers shared drivers, since it starts from hundreds of misses.
proc mend_hold_endpoints {threshold margin setup_margin} {
  set cells {sg13g2_dlygate4sd1_1 0.096 0.246 sg13g2_dlygate4sd2_1 0.137 0.329
             sg13g2_dlygate4sd3_1 0.271 0.630}
  set found [dict create]
  foreach scene {func_fast shift_fast func_slow shift_slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $threshold \
                    -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $found $name] || $slack < [dict get $found $name]} {
        dict set found $name $slack
      }
    }
  }
  set block [ord::get_db_block]
  set count 0
  dict for {name slack} $found {
    set pin [get_pins -quiet $name]
    set iterm [expr {$pin eq {} ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]
        || [[$iterm getMTerm] getName] ni {D SCD}} {
      puts "eco: hold at $name [format %.3f $slack] ns, not a register's data input, left"
      continue
    }
    set setup [get_property $pin slack_max]
    set chosen {}
    foreach {cell fast slow} $cells {
      if {$slack + $fast >= $margin + 0.02} {
        set chosen [list $cell $fast $slow]
        break
      }
    }
    if {$chosen eq {} || $setup - [lindex $chosen 2] < $setup_margin} {
      puts "eco: hold at $name [format %.3f $slack] ns, setup [format %.3f $setup] ns, no delay cell fits, left"
      continue
    }
    lassign $chosen cell fast slow
    set buffer_name hold_mend_$count
    while {[$block findInst $buffer_name] ne "NULL" || [$block findNet ${buffer_name}_net] ne "NULL"} {
      set buffer_name hold_mend_[incr count]
    }
    lassign [$iterm getAvgXY] ok x y
    buffer_loads [[ord::get_db] findMaster $cell] $buffer_name ${buffer_name}_net $x $y \
      [$iterm getNet] [list $iterm]
    puts "eco: hold at $name [format %.3f $slack] ns, setup [format %.3f $setup] ns: $cell ($buffer_name) in front of it"
    incr count
  }
  puts "eco: $count hold endpoints mended with delay cells"
  return $count
}

# DRIVERS OF THE REMAINING VIOLATORS
# repair_design judges nets from placement estimates on this database (and
# from wire-load models where none are set: EST-0027). In the sixth full
# pass it left 16 clock gates' scan-enable pins on two nets, each driven by
# one sg13g2_buf_1 across 444 x 707 um, through both rounds, while the
# extraction, like sign-off, read them 0.7 ns over the slew limit. Nets that
# the last round changed are also judged from placement estimates until the
# next extraction. So each round first resizes the driver of every pin that the
# last extraction found over a slew or capacitance limit: a buffer, inverter
# or gate of the same function with at least four times the drive (or the
# largest there is), never a register, a clock-tree cell, a held cell or a pad.
# It returns how many of those pins' drivers it left as they were.
proc upsize_violator_drivers {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set barred {}
  foreach pattern $::env(DONT_USE_CELLS) {
    lappend barred $pattern
  }
  set drivers [dict create]
  set outputs [dict create]
  set left 0
  foreach name [violator_pins $report] {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      puts "eco: $name is no pin of the design, left"
      incr left
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} {
      puts "eco: $name has no net"
      incr left
      continue
    }
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL" || [$dbnet getSigType] eq "CLOCK" || [$dbnet isSpecial]} {
      puts "eco: $name is on a clock or supply net, left"
      incr left
      continue
    }
    foreach iterm [$dbnet getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver_name [[$iterm getInst] getName]
        dict set drivers $driver_name [$iterm getInst]
        if {![dict exists $outputs $driver_name] || $iterm ni [dict get $outputs $driver_name]} {
          dict lappend outputs $driver_name $iterm
        }
      }
    }
  }
  set resized 0
  set buffered 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$inst isDoNotTouch]} {
      puts "eco: $name ($master_name) is held, left"
      incr left
      continue
    }
    if {[$master isSequential] || [$master getType] ne "CORE"
        || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> family size]} {
      set count [buffer_driver_output $inst [dict get $outputs $name] $buffered]
      incr left [expr {[llength [dict get $outputs $name]] - $count}]
      incr buffered $count
      continue
    }
    set best {}
    set largest {}
    foreach candidate [$db getLibs] {
      foreach other [$candidate getMasters] {
        set other_name [$other getName]
        if {![regexp "^${family}_(\[0-9\]+)\$" $other_name -> other_size] || $other_size <= $size} {
          continue
        }
        set allowed 1
        foreach pattern $barred {
          if {[string match $pattern $other_name]} {
            set allowed 0
          }
        }
        if {!$allowed} {
          continue
        }
        if {$largest eq {} || $other_size > [lindex $largest 0]} {
          set largest [list $other_size $other]
        }
        if {$other_size >= 4 * $size && ($best eq {} || $other_size < [lindex $best 0])} {
          set best [list $other_size $other]
        }
      }
    }
    if {$best eq {}} {
      set best $largest
    }
    if {$best eq {}} {
      set count [buffer_driver_output $inst [dict get $outputs $name] $buffered]
      incr left [expr {[llength [dict get $outputs $name]] - $count}]
      incr buffered $count
      continue
    }
    puts "eco: $name $master_name -> [[lindex $best 1] getName] (drives a pin over its limit)"
    $inst swapMaster [lindex $best 1]
    incr resized
  }
  puts "eco: $resized drivers of pins over their slew or capacitance limit resized, $buffered buffered, $left left"
  return $left
}

proc file_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Setup at slow func leaves out paths from out_ready, whose hold delay for
# the shift tester stays until its constraint changes.
proc timing_figures {label} {
  set figures [dict create label $label]
  set slow [sta::find_scene func_slow]
  dict set figures setup_wns [ns [sta::worst_slack_scene $slow max]]
  dict set figures setup_tns [ns [sta::total_negative_slack_scene_cmd $slow max]]
  dict set figures setup_wns_core [dict get $figures setup_wns]
  foreach path [find_timing_paths -path_delay max -scenes func_slow -group_path_count 20 -sort_by_slack] {
    if {[get_full_name [get_property $path startpoint]] ne "out_ready"} {
      dict set figures setup_wns_core [format %.3f [get_property $path slack]]
      break
    }
  }
  dict set figures setup_count [sta::endpoint_violation_count max]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    dict set figures hold_$scene [ns [sta::worst_slack_scene [sta::find_scene $scene] min]]
  }
  dict set figures hold_count [sta::endpoint_violation_count min]
  set report $::env(REPORTS)/9_3_eco_electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  foreach section {slew capacitance fanout} {
    dict set figures $section [violators $report $section]
  }
  return $figures
}

proc report_figures {figures} {
  puts [format "eco: %s" [dict get $figures label]]
  puts [format "  setup func_slow  WNS %s ns  TNS %s ns  (without out_ready %s ns)  %d endpoints over in all scenes" \
    [dict get $figures setup_wns] [dict get $figures setup_tns] \
    [dict get $figures setup_wns_core] [dict get $figures setup_count]]
  puts [format "  hold  %s  %s  %s  %s ns  %d endpoints" \
    "func_slow [dict get $figures hold_func_slow]" "func_fast [dict get $figures hold_func_fast]" \
    "shift_slow [dict get $figures hold_shift_slow]" "shift_fast [dict get $figures hold_shift_fast]" \
    [dict get $figures hold_count]]
  puts [format "  pins over  slew %d  capacitance %d  fanout %d" \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
  if {[dict exists $figures antenna]} {
    puts [format "  antenna violations %d" [dict get $figures antenna]]
  }
  if {[dict exists $figures window_setup]} {
    puts [format "  output link window  setup at slow %s ns  hold at fast %s ns  %d checks missed" \
      [dict get $figures window_setup] [dict get $figures window_hold] [dict get $figures window_misses]]
    puts [format "  core clock tap means at slow %s ns apart" [dict get $figures tap_spread]]
  }
}

# The least hold slack of the four scenes.
proc worst_hold {figures} {
  set worst {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set slack [dict get $figures hold_$scene]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A round goes on while any of the figures still gains.
proc improved {before after} {
  return [expr {[dict get $after setup_wns_core] > [dict get $before setup_wns_core] + 0.005
    || [worst_hold $after] > [worst_hold $before] + 0.005
    || [dict get $after setup_count] < [dict get $before setup_count]
    || [dict get $after hold_count] < [dict get $before hold_count]
    || [dict get $after window_setup] > [dict get $before window_setup] + 0.005
    || [dict get $after window_hold] > [dict get $before window_hold] + 0.005
    || [dict get $after window_misses] < [dict get $before window_misses]
    || [dict get $after slew] + [dict get $after capacitance] + [dict get $after antenna]
       < [dict get $before slew] + [dict get $before capacitance] + [dict get $before antenna]}]
}

proc misses {figures} {
  return [expr {[dict get $figures setup_count] + [dict get $figures hold_count]
    + [dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}]
}

# The database that the stage leaves is its best round's, not its last's. In
# the eighth full pass the third round came out worse than the second in its
# worst setup slack and the fourth better, and the stage kept whichever came
# last. A round is better when it leaves fewer endpoints and pins in
# violation of the classes that sign-off judges (setup, hold, slew and
# capacitance; fanout has no limit there), and among equals when its worst
# setup slack at slow is higher.
# Antenna violations that the router's check finds count as misses too.
# Among rounds with as many misses, the one further short of the release's
# setup and hold goals is the worse (the sum of both shortfalls).
# The output link's window (CLOCK FIGURES OF EACH CORNER) counts as well: each
# check under zero as a miss, and its worst setup and hold slack against the
# goals.
proc sign_off_misses {figures} {
  return [expr {[dict get $figures setup_count] + [dict get $figures hold_count]
    + [dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures antenna]
    + [dict get $figures window_misses]}]
}

proc goal_shortfall {figures} {
  return [expr {max(0.0, $::env(ECO_SETUP_GOAL) - [dict get $figures setup_wns_core])
    + max(0.0, $::env(ECO_HOLD_GOAL) - [worst_hold $figures])
    + max(0.0, $::env(ECO_SETUP_GOAL) - [dict get $figures window_setup])
    + max(0.0, $::env(ECO_HOLD_GOAL) - [dict get $figures window_hold])}]
}

proc goals_met {figures} {
  return [expr {[sign_off_misses $figures] == 0 && [goal_shortfall $figures] == 0.0}]
}

proc better {figures best} {
  set misses [sign_off_misses $figures]
  set best_misses [sign_off_misses $best]
  if {$misses != $best_misses} {
    return [expr {$misses < $best_misses}]
  }
  set shortfall [goal_shortfall $figures]
  set best_shortfall [goal_shortfall $best]
  if {abs($shortfall - $best_shortfall) > 1e-6} {
    return [expr {$shortfall < $best_shortfall}]
  }
  return [expr {[dict get $figures setup_wns_core] > [dict get $best setup_wns_core]}]
}

# The reports that describe the database written with them.
proc write_round_reports {} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -group_path_count 3 -format end > $::env(REPORTS)/9_3_$scene.txt
  }
  tee -file $::env(REPORTS)/9_3_area.txt {report_design_area}
}

# Master, location and connections of every placed cell, to find after the
# repairs which cells are new, resized or moved and which nets they touch.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

proc changed_cells {before after} {
  set names {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend names $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend names $name
    }
  }
  return $names
}

proc router_violations {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no report $report"
  }
  return [regexp -all -line {^violation type:} [file_text $report]]
}

proc detailed_route_checked {} {
  file delete $::reports/9_3_eco_drc.rpt
  detailed_route {*}$::route_arguments
  return [router_violations $::reports/9_3_eco_drc.rpt]
}

# LINK LANE LOADS
# Each lane of the output link is matched by construction: its two DDR
# registers drive the lane's XOR beside them. Scan stitching can add a far
# load to such a register's output; in the fourth full pass the falling-edge
# register of out_data[5] drove the scan input of the clock lane 764 um away
# (120 fF, 0.86 ns clock-to-output at slow against 0.46 ns in the other
# lanes), which cost that lane 0.4 ns of its output window. A buffer beside
# the register takes over every load farther than LANE_LOAD_REACH, so that
# the register sees the same small load in every lane.
# WIRES SET ASIDE DURING REPAIR
# The resizer builds a net's buffer tree from its routed wire wherever the
# net has one. Within a round, a net that an earlier repair changed keeps its
# old wire until the round reroutes it, and a tree built from that wire misses
# pins: in the seventh full pass the third round's setup repair stopped so
# (RSZ-0074, "found route to 1 pins, expected 2" on a net behind a cell that
# the same round had changed). Every wire is therefore set aside while the
# repairs run, so that each tree comes from placement, and returned before the
# changed nets are rerouted. The extraction's parasitics stay on the nets that
# no repair touches; the stage prints the worst slack before and after as a
# check.
proc set_wires_aside {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend held [$net getName] $wire
    }
  }
  return $held
}

proc put_wires_back {held} {
  set block [ord::get_db_block]
  set back 0
  set dropped 0
  foreach {name wire} $held {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      $wire attach $net
      $net setWireOrdered 0
      incr back
    } else {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "eco: $back wires put back, $dropped dropped with their nets"
}

proc isolate_lane_loads {} {
  set block [ord::get_db_block]
  set reach [expr {$::env(LANE_LOAD_REACH) * [$block getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_core.u_output_link.rise_stage*} $name]
        && ![string match {u_core.u_output_link.fall_stage*} $name]} {
      continue
    }
    set output [$inst findITerm Q]
    set net [$output getNet]
    lassign [$output getAvgXY] found output_x output_y
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $output_x) + abs($y - $output_y) > $reach} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }
    buffer_loads $master link_lane_load_$count link_lane_load_net_$count {*}[$inst getLocation] $net $far
    puts "eco: [llength $far] far load(s) of $name behind link_lane_load_$count"
    incr count
  }
  return $count
}

# CLOCK FIGURES OF EACH CORNER
# The output link's window and the core clock's tap means are read in a
# session of their own for each corner (flow/eco_corner.tcl), on this round's
# database and scaled extraction, since the repair SDC makes the link outputs
# false paths (see there). In the fifteenth full pass the link's rise trunk
# reached rise_stage[5] 0.09 ns later once routed and the fall trunk reached
# the out_clk lane 0.09 ns earlier, so out_data[5] had +0.004 ns of setup at
# slow against the falling out_clk at sign-off, which this stage did not see.
# The window's worst setup slack at slow and hold slack at fast count with
# the stage's figures: below zero as misses, and against the release's goals.
proc corner_figures {} {
  set build $::env(BUILD_DIR)
  set db $build/9_3_eco_corner.odb
  write_db $db
  set figures [dict create]
  foreach corner {slow fast} {
    set out $build/9_3_eco_corner_$corner.tsv
    file delete $out
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_CORNER_DB) $db
    set ::env(ECO_CORNER_SPEF) $build/9_3_eco_$corner.spef
    set ::env(ECO_CORNER_OUT) $out
    if {[catch {exec $::env(ECO_OPENROAD) -exit -no_init -threads 2 $::env(FLOW_DIR)/eco_corner.tcl \
                  >& $::env(REPORTS)/9_3_eco_corner_$corner.log} message]} {
      error "eco: the $corner session of eco_corner.tcl failed ($message), see $::env(REPORTS)/9_3_eco_corner_$corner.log"
    }
    set done 0
    foreach line [split [string trim [file_text $out]] "\n"] {
      set fields [split $line "\t"]
      switch -- [lindex $fields 0] {
        setup - hold {
          lassign $fields check stage lane port slack
          dict set figures $check [list $stage $lane] $slack
        }
        tap - sram {
          lassign $fields kind group pins mean
          dict set figures ${kind}_$corner $group $mean
        }
        done {
          set done 1
        }
        default {
          error "eco: cannot read '$line' in $out"
        }
      }
    }
    if {!$done} {
      error "eco: $out does not end in done"
    }
  }
  file delete $db
  foreach key {setup hold tap_slow sram_slow} {
    if {![dict exists $figures $key]} {
      error "eco: eco_corner.tcl gave no $key figures"
    }
  }
  return $figures
}

proc add_corner_figures {figures corner} {
  set setup [tcl::mathfunc::min {*}[dict values [dict get $corner setup]]]
  set hold [tcl::mathfunc::min {*}[dict values [dict get $corner hold]]]
  set means [dict values [dict get $corner tap_slow]]
  dict set figures window_setup [format %.3f $setup]
  dict set figures window_hold [format %.3f $hold]
  set misses 0
  foreach check {setup hold} {
    foreach slack [dict values [dict get $corner $check]] {
      if {$slack < 0} {
        incr misses
      }
    }
  }
  dict set figures window_misses $misses
  dict set figures tap_spread [format %.3f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  return $figures
}

proc report_corner_figures {corner} {
  puts "eco: output link window, one corner at a time (setup at slow / hold at fast, ns)"
  dict for {key setup} [dict get $corner setup] {
    puts [format "  %-10s %s  %7.3f  %7.3f" [lindex $key 0] [lindex $key 1] $setup [dict get $corner hold $key]]
  }
  puts "eco: core clock tap means at slow (ns)"
  dict for {group mean} [dict get $corner tap_slow] {
    puts [format "  %-12s %.3f" $group $mean]
  }
  dict for {group mean} [dict get $corner sram_slow] {
    set region [expr {$group eq "point_store" ? "south_east" : $group}]
    puts [format "  %-12s SRAM feed %.3f, lead %.3f" $group $mean [expr {[dict get $corner tap_slow $region] - $mean}]]
  }
}

# A chain of the given cells at (x, y), fed from the net input, on new clock
# nets named PREFIX_K (cells u_PREFIX_K). Returns the last net and the cells.
proc eco_clock_chain {masters prefix x y input} {
  set block [ord::get_db_block]
  set cells {}
  set k 0
  foreach master $masters {
    set output [odb::dbNet_create $block ${prefix}_$k]
    $output setSigType CLOCK
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] u_${prefix}_$k]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    lappend cells $cell
    set input $output
    incr k
  }
  return [list $input $cells]
}

# LINK LANE TRIM
# Each link register has a chain of delay cells in front of its clock pin
# (cts.tcl, LINK LANE OFFSETS), chosen there on placement parasitics: a later
# register gains hold at fast and loses setup at slow in both of its checks.
# At the start of every round, a register whose worse check is less than
# LINK_TRIM_MARGIN above its goal (setup ECO_SETUP_GOAL at slow, hold
# ECO_HOLD_GOAL at fast) gets the chain below that lifts the worse check most,
# from the cells' delays in front of one clock pin that the clock stage
# measured (fast / slow: sg13g2_buf_1 0.054 / 0.137 ns, dlygate4sd1_1 0.096 /
# 0.246, dlygate4sd2_1 0.137 / 0.329, dlygate4sd3_1 0.271 / 0.630), if that
# gains 0.02 ns or more. The clock of out_clk's own lane (lane 9) is left.
# Cells are only resized or added in front, never removed, so a new chain
# has at least as many cells as the old one: in a trial on the fifteenth
# pass's routed database the detailed router crashed in pin access (signal
# 11 in FlexGCWorker::initDesign) in the round after one that had removed
# offset cells from a database that it had already routed in the session.
set link_cell_delays {
  sg13g2_buf_1 {0.137 0.054} sg13g2_dlygate4sd1_1 {0.246 0.096}
  sg13g2_dlygate4sd2_1 {0.329 0.137} sg13g2_dlygate4sd3_1 {0.630 0.271}
}
set link_chains {
  {} {sg13g2_buf_1} {sg13g2_dlygate4sd1_1} {sg13g2_dlygate4sd2_1}
  {sg13g2_buf_1 sg13g2_dlygate4sd1_1} {sg13g2_buf_1 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {sg13g2_dlygate4sd3_1}
  {sg13g2_buf_1 sg13g2_dlygate4sd3_1} {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
  {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}

proc chain_delay {masters} {
  set slow 0.0
  set fast 0.0
  foreach master $masters {
    lassign [dict get $::link_cell_delays $master] cell_slow cell_fast
    set slow [expr {$slow + $cell_slow}]
    set fast [expr {$fast + $cell_fast}]
  }
  return [list $slow $fast]
}

proc link_register {stage lane} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_core.u_output_link.${stage}?${lane}?*" [string map {\\ {}} [$inst getName]]]
        && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers found for the link's $stage $lane"
  }
  return [lindex $found 0]
}

# The offset cells in front of a register's clock pin, first to last, and the
# net that feeds the first
proc link_chain {register} {
  set chain {}
  set net [[$register findITerm CLK] getNet]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {link_(offset|trim)_} [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $chain]
}

proc trim_link_lanes {corner round} {
  set block [ord::get_db_block]
  set trimmed 0
  dict for {key setup} [dict get $corner setup] {
    lassign $key stage lane
    set hold [dict get $corner hold $key]
    set register [link_register $stage $lane]
    lassign [link_chain $register] root chain
    set masters [lmap inst $chain {[$inst getMaster] getName}]
    foreach master $masters {
      if {![dict exists $::link_cell_delays $master]} {
        error "eco: $stage $lane has an offset cell of master $master, whose delay is not known"
      }
    }
    lassign [chain_delay $masters] now_slow now_fast
    set score [expr {min($setup - $::env(ECO_SETUP_GOAL), $hold - $::env(ECO_HOLD_GOAL))}]
    if {$score >= $::env(LINK_TRIM_MARGIN)} {
      continue
    }
    set best {}
    set best_score $score
    foreach candidate $::link_chains {
      if {[llength $candidate] < [llength $chain]} {
        continue
      }
      lassign [chain_delay $candidate] slow fast
      set candidate_score [expr {min($setup - ($slow - $now_slow) - $::env(ECO_SETUP_GOAL),
                                     $hold + ($fast - $now_fast) - $::env(ECO_HOLD_GOAL))}]
      if {$candidate_score > $best_score} {
        set best $candidate
        set best_score $candidate_score
      }
    }
    if {$best_score < $score + 0.02} {
      puts [format "eco: link %s %s setup %.3f hold %.3f ns, no chain gains 0.02 ns over {%s}" $stage $lane $setup $hold $masters]
      continue
    }
    # The chain's cells take the last masters of the new chain, and any
    # cells more go in front of them.
    set more [expr {[llength $best] - [llength $chain]}]
    foreach inst $chain master [lrange $best $more end] {
      if {[[$inst getMaster] getName] ne $master} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch 1
      }
    }
    lassign [$register getLocation] x y
    lassign [eco_clock_chain [lrange $best 0 [expr {$more - 1}]] link_trim_${stage}_${lane}_r$round $x $y $root] input cells
    if {$more > 0} {
      set first [expr {[llength $chain] ? [lindex $chain 0] : $register}]
      set pin [$first findITerm [expr {[llength $chain] ? "A" : "CLK"}]]
      set held [$first isDoNotTouch]
      $first setDoNotTouch 0
      $pin disconnect
      $pin connect $input
      $first setDoNotTouch $held
    }
    global_connect
    foreach cell $cells {
      $cell setDoNotTouch 1
    }
    puts [format "eco: link %s %s setup %.3f hold %.3f ns: {%s} -> {%s}, predicted setup %.3f hold %.3f" \
      $stage $lane $setup $hold $masters $best \
      [expr {$setup - ([lindex [chain_delay $best] 0] - $now_slow)}] \
      [expr {$hold + ([lindex [chain_delay $best] 1] - $now_fast)}]]
    incr trimmed
  }
  puts "eco: $trimmed link registers given new clock offsets"
  return $trimmed
}

# CORE CLOCK TAP TRIM
# The clock stage balances the core clock's taps on placement parasitics, to
# within 0.09 ns of one another in the fifteenth full pass. Routed, the long
# north branch and the bank branches read 0.04 to 0.11 ns faster than
# estimated and the south-west leg, which detours round the point store's
# Metal4 column, 0.04 ns slower, and the tap means at slow spread to 0.231 ns
# at sign-off (the own check's bound is 0.15). So the first round, before its
# repairs, puts CORE_CLOCK_STAGE stages in front of every tap whose mean at
# slow lies further below the latest tap's than three quarters of a stage
# (ECO_TAP_STAGE_NS at slow), one for each whole stage of the gap and one more
# from three quarters, and as many in front of the SRAM feed that goes with
# the tap (point store with the south-east tap), so that each SRAM keeps its
# lead over its bank's registers. The round's repairs then time the paths
# across the taps on the new arrivals.
proc trim_clock_taps {corner} {
  set block [ord::get_db_block]
  set means [dict get $corner tap_slow]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {region mean} $means {
    set count [expr {int(floor(($latest - $mean) / $::env(ECO_TAP_STAGE_NS) + 0.25))}]
    if {$count <= 0} {
      continue
    }
    set heads [list u_core_clock_${region}_tap]
    foreach {feed tap} {bank0 bank0 bank1 bank1 bank2 bank2 bank3 bank3 point_store south_east} {
      if {$tap eq $region} {
        lappend heads u_core_clock_${feed}_sram
      }
    }
    foreach name $heads {
      set head [$block findInst $name]
      if {$head eq "NULL"} {
        error "eco: no clock plan cell $name"
      }
      set pin [$head findITerm A]
      set input [$pin getNet]
      lassign [$head getLocation] x y
      lassign [eco_clock_chain [lrepeat $count $::env(CORE_CLOCK_STAGE)] core_clock_eco_[string map {u_core_clock_ {}} $name] \
        $x $y $input] input cells
      incr added $count
      $pin disconnect
      $pin connect $input
      global_connect
      foreach cell $cells {
        $cell setDoNotTouch 1
      }
    }
    puts [format "eco: tap %s at %.3f ns, %.3f below the latest: %d stage(s) in front of %s" \
      $region $mean [expr {$latest - $mean}] $count [join $heads {, }]]
  }
  puts "eco: $added stages in front of core clock taps and SRAM feeds"
  return $added
}

# EXTRACTION
extract_routed
set figures [timing_figures "routed database"]
dict set figures antenna [check_antennas]
set corner [corner_figures]
set figures [add_corner_figures $figures $corner]
report_figures $figures
report_corner_figures $corner
set summary [list [list 0 $figures 0 0 0 [expr {[clock seconds] - $started}]]]
set best $figures
set best_round 0

# Rounds go on while sign-off would find a miss or setup at slow or hold at
# fast is short of the release's goal. The fanout pins that the stage counts
# are left out: the six that stayed through rounds 2 to 4 of the tenth pass
# passed sign-off.
set stopped 0
for {set round $first_round} {$round <= $::env(ECO_ROUNDS) && ![goals_met $figures]} {incr round} {
  set round_start [clock seconds]
  remove_fillers
  set before [cell_states]

  # REPAIR
  # repair_design stops (RSZ-3006) where it must buffer in front of a
  # dont_touch clock gate, so the clock cells are free while it runs.
  global_route -start_incremental
  if {$round == 1} {
    isolate_lane_loads
    trim_clock_taps $corner
  }
  trim_link_lanes $corner $round
  # A repair that stops with an error leaves this round's changes half made
  # in memory. In the seventh full pass the third round's setup repair
  # stopped so (RSZ-0074, "Failed to build tree from global routes" on a
  # net that the second round had rerouted), and the stage's failure then
  # deleted the second round's database as well. Such a round now ends the
  # stage: the database of the best round that routed clean stands.
  set slack_held [sta::worst_slack_scene [sta::find_scene func_slow] max]
  set held_wires [set_wires_aside]
  set slack_aside [sta::worst_slack_scene [sta::find_scene func_slow] max]
  puts "eco: [expr {[llength $held_wires] / 2}] wires set aside, setup at func_slow [ns $slack_held] ns before, [ns $slack_aside] ns after"
  if {abs($slack_aside - $slack_held) > 1e-12} {
    error "eco: setting the wires aside changed the extracted slack"
  }
  # A slow driver's loads can include a clock gate's enable, which the new
  # buffer takes over, so the clock cells are free while it is placed: in the
  # thirteenth pass the point store's input gate clone held one (ODB-0370).
  if {[catch {
  unset_dont_touch $clock_cells
  buffer_slow_path_drivers $::env(ECO_PATH_SLEW) [expr {$round == 1 ? 0 : $::env(ECO_SETUP_GOAL)}]
  set_dont_touch $clock_cells
  if {$round > 1} {
    mend_hold_endpoints $::env(ECO_HOLD_MEND) $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
  }
  set left [upsize_violator_drivers $::env(REPORTS)/9_3_eco_electrical.txt]
  # repair_design runs only while the extraction finds a pin over its slew or
  # capacitance limit whose driver the step above left. Otherwise it acts
  # only on its margins and on placement estimates: in the thirteenth full
  # pass the second round found 25 "capacitance violations" where the
  # extraction found none, and put an sg13g2_buf_2 beside the point store's
  # sg13g2_buf_2 that drove 0.20 pF, which then drove the same loads; both
  # read 0.58 and 0.78 ns once routed and the store's spill decision went
  # from over +0.15 to -0.32 ns. In the fifteenth full pass the first round's
  # step above buffered all ten SRAM outputs over their capacitance limit,
  # and repair_design then still found 17 fanout and 46 capacitance
  # "violations" on estimates and put in 51 buffers; one of them, an
  # sg13g2_buf_1 for 8 loads (fanout18730), read 1.65 ns of slew once routed
  # and the round ended at -0.299 ns.
  if {[dict get $figures slew] + [dict get $figures capacitance] > 0 && $left > 0} {
    unset_dont_touch $clock_cells
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    set_dont_touch $clock_cells
  } else {
    puts "eco: the extraction finds no pin over its slew or capacitance limit that the step above left, so repair_design does not run"
  }

  # Removing a buffer merges two nets whose global routes came from the
  # database, and the router then stops (GRT-0703), so buffers stay.
  repair_timing -setup -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN) \
    -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES)
  set setup_before_hold [sta::worst_slack_scene [sta::find_scene func_slow] max]

  # Hold buffers go only where the setup slack at slow stays above zero.
  # A clock gate's enable can need hold delay, and with the gate under
  # dont_touch the repair finds no load to buffer and stops (RSZ-3009, as
  # at the clock stage; in the sixth pass's first ECO start). The gates
  # have one size and are barred from use, so nothing else changes.
  unset_dont_touch $gate_cells
  repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)
  set_dont_touch $gate_cells
  set setup_after_hold [sta::worst_slack_scene [sta::find_scene func_slow] max]
  puts "eco: setup at func_slow [ns $setup_before_hold] ns before hold repair, [ns $setup_after_hold] ns after"
  } message]} {
    puts "eco: round $round stopped in repair: $message"
    puts "eco: the database of round $best_round stands"
    set stopped $round
    break
  }
  put_wires_back $held_wires

  # LEGALIZATION
  # Cells that kept their master are locked, so that only new and resized
  # cells move.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF CHANGED NETS
  set after [cell_states]
  set changed [changed_cells $before $after]
  set nets {}
  foreach name $changed {
    foreach states [list $before $after] {
      if {[dict exists $states $name]} {
        foreach {pin net} [lindex [dict get $states $name] 3] {
          dict set nets $net 1
        }
      }
    }
  }
  set rewired 0
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  set added [expr {[dict size $after] - [dict size $before]}]
  puts "eco: round $round changed [llength $changed] cells ($added added), rewired $rewired nets"
  global_route -end_incremental -congestion_report_file $reports/9_3_eco_congestion.rpt

  # DETAILED ROUTING
  filler_placement $fill
  global_connect
  set violations [detailed_route_checked]

  # ANTENNAS
  # As in the routing stage, every dont_touch net (delay lines, reset
  # trees) is free while the diodes go in (ODB-0373). Passes go on while the
  # router's check finds a violation, up to ECO_ANTENNA_PASSES, and what the
  # last check finds counts as a miss of the round. In the thirteenth full
  # pass the first round ended its two passes without a check, kept a link
  # clock leaf over the rule (ratio 413 against 200 at sign-off) and was the
  # stage's result.
  for {set pass 1} {$pass <= $::env(ECO_ANTENNA_PASSES) && $violations == 0 && [check_antennas]} {incr pass} {
    remove_fillers
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
      }
    }
    repair_antennas sg13g2_antennanp -iterations 1
    foreach net $held_nets {
      $net setDoNotTouch 1
    }
    filler_placement $fill
    global_connect
    set violations [detailed_route_checked]
  }
  global_connect
  set antennas [check_antennas -report_file $reports/9_3_eco_antenna_round$round.rpt]
  puts "eco: round $round leaves $antennas antenna violations by the router's check"

  extract_routed
  set previous $figures
  set figures [timing_figures "round $round"]
  dict set figures antenna $antennas
  set corner [corner_figures]
  set figures [add_corner_figures $figures $corner]
  report_figures $figures
  report_corner_figures $corner
  lappend summary [list $round $figures $violations $added [llength $changed] \
    [expr {[clock seconds] - $round_start}]]
  # Every routed round is kept for reading, the stage's result or not.
  write_db $build/9_3_eco_round$round.odb
  if {$violations > 0} {
    puts "eco: round $round left $violations router violations, so its database is not written"
    write_db $build/9_3_eco_unrouted.odb
    break
  }
  if {[better $figures $best]} {
    write_db $build/9_3_eco.odb
    write_round_reports
    set best $figures
    set best_round $round
    puts "eco: round $round is the best so far, and its database is written"
  } else {
    puts "eco: round $round is no better than round $best_round, whose database stands"
  }
  if {![improved $previous $figures]} {
    break
  }
}

# REPORTS
# Setup is at func_slow, without and with out_ready, and hold at each scene
# (func and shift, slow and fast).
set table [open $reports/9_3_eco_rounds.txt w]
puts $table [format "%-5s %8s %8s %9s %7s %8s %8s %8s %8s %6s %5s %5s %6s %7s %6s %6s %7s %7s %7s %7s %7s" \
  round wns_core wns tns setup_n hold_fs hold_ff hold_ss hold_sf hold_n slew cap fanout antenna router added changed win_su win_ho taps minutes]
foreach entry $summary {
  lassign $entry round figures violations added changed seconds
  puts $table [format "%-5s %8s %8s %9s %7d %8s %8s %8s %8s %6d %5d %5d %6d %7d %6d %6d %7d %7s %7s %7s %7.1f" \
    $round [dict get $figures setup_wns_core] [dict get $figures setup_wns] [dict get $figures setup_tns] \
    [dict get $figures setup_count] \
    [dict get $figures hold_func_slow] [dict get $figures hold_func_fast] \
    [dict get $figures hold_shift_slow] [dict get $figures hold_shift_fast] [dict get $figures hold_count] \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] \
    [dict get $figures antenna] $violations $added $changed \
    [dict get $figures window_setup] [dict get $figures window_hold] [dict get $figures tap_spread] \
    [expr {$seconds / 60.0}]]
}
if {$stopped} {
  puts $table "round $stopped stopped in repair"
}
puts $table "the database is round $best_round's (the fewest setup, hold, slew, capacitance, antenna and link window misses, then the least short of the setup and hold goals, link window included, then the best setup slack)"
close $table
puts [file_text $reports/9_3_eco_rounds.txt]

# The path and area reports were written with the database that stands.
if {$best_round == 0 || ![file exists $build/9_3_eco.odb] || [file mtime $build/9_3_eco.odb] < $started} {
  error "eco: no round routed clean and better than the routed database"
}
puts "eco: 9_3_eco.odb is round $best_round's"

