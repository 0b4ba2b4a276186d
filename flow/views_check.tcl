set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/9_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set design $::env(DESIGN)
set check $::env(VIEWS_CHECK)
set work [file dirname $views]/logs/views_check
file mkdir $work

proc need_file {name} {
  if {![file exists $name] || [file size $name] == 0} {
    error "views: $name is missing or empty"
  }
}

proc fail {message} {
  error "views: check $::check failed: $message"
}

# Messages of a reader go to a log of their own, so that its warnings count.
proc read_logged {name script} {
  set log $::work/$::check.$name.log
  file delete $log
  log_begin $log
  set failed [catch {uplevel 1 $script} message]
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {$failed} {
    fail "$name: $message"
  }
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    fail "$name gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Ports whose timing the model must reproduce: front-end inputs from both
# edges of the die, the SPI and out_ready inputs, and the link outputs.
set inputs {fe0_data[0] fe1_valid fe2_data[7] fe3_valid fe3_data[0] spi_mosi spi_cs_n out_ready}
set outputs {out_data[0] out_data[3] out_data[7] out_frame spi_miso}

proc port_slacks {} {
  set slacks {}
  foreach port $::inputs {
    foreach delay {max min} {
      dict set slacks "$port $delay" [path_slack -from [get_ports $port] -path_delay $delay]
    }
  }
  foreach port $::outputs {
    foreach delay {max min} {
      dict set slacks "$port $delay" [path_slack -to [get_ports $port] -path_delay $delay]
    }
  }
  return $slacks
}

proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    fail "no path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

# The check compares the nominal arcs, since write_timing_model leaves the
# derates out of the model, and a derate on the model's setup and hold arcs
# would act on none of the delays inside them.
proc without_derates {} {
  foreach type {cell_delay net_delay} {
    set_timing_derate -$type -early 1.0
    set_timing_derate -$type -late 1.0
  }
}

if {$check eq "layout"} {
  # ABSTRACT AGAINST THE DATABASE
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDefUnits]
  set terms {}
  set pins 0
  foreach bterm [$block getBTerms] {
    lappend terms [$bterm getName]
    incr pins [llength [$bterm getBPins]]
  }
  set bond_pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "COVER"} {
      incr bond_pads
    }
  }

  set abstract [odb::dbDatabase_create]
  need_file $views/$design.lef
  read_logged lef {
    odb::read_lef $abstract $::env(TECH_LEF)
    odb::read_lef $abstract $views/$design.lef
  }
  set master [$abstract findMaster $design]
  if {$master eq "NULL"} {
    fail "the abstract has no macro $design"
  }
  set lef_units [[$abstract getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $lef_units}]
  set height [expr {double([$master getHeight]) / $lef_units}]
  set die_width [expr {double([$die dx]) / $units}]
  set die_height [expr {double([$die dy]) / $units}]
  if {$width != $die_width || $height != $die_height} {
    fail "the abstract is $width by $height um, the die $die_width by $die_height um"
  }
  set lef_terms {}
  set lef_pins 0
  foreach mterm [$master getMTerms] {
    lappend lef_terms [$mterm getName]
    incr lef_pins [llength [$mterm getMPins]]
  }
  if {[lsort $lef_terms] ne [lsort $terms]} {
    fail "the abstract has [llength $lef_terms] pins, the database [llength $terms] ports"
  }
  if {$lef_pins != $pins || $lef_pins != $bond_pads} {
    fail "the abstract has $lef_pins pin shapes, the database $pins on $bond_pads bond pads"
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    lappend layers [[$obstruction getTechLayer] getName]
  }
  if {![llength $layers]} {
    fail "the abstract has no obstructions"
  }
  puts "views: abstract $design, $width by $height um, [llength $lef_terms] pins on $lef_pins pads, obstructions on [lsort -unique $layers]"

  # The instance count, and each supply net with its pin count, that the
  # netlist with supplies must give.
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies [$net getName] [llength [$net getITerms]]
    }
  }
  set channel [open $work/layout_counts.txt w]
  puts $channel [list [llength [$block getInsts]] $supplies]
  close $channel

  # GDS
  # The GDS view is the GDS stage's file, byte for byte.
  set gds [file rootname $database].gds
  need_file $views/$design.gds
  if {[catch {exec cmp -s $views/$design.gds $gds}]} {
    fail "$views/$design.gds differs from $gds"
  }

} elseif {$check eq "power"} {
  # NETLIST WITH SUPPLIES
  # Read into a fresh database with the physical views, as a layout tool
  # reads it, and linked: every instance and supply net of the database.
  need_file $views/${design}_power.v
  need_file $work/layout_counts.txt
  read_logged power_lef {
    foreach lef [concat [list $::env(TECH_LEF) $::env(STDCELL_LEF)] $::env(IO_LEFS) $::env(SRAM_LEFS)] {
      read_lef $lef
    }
  }
  read_logged power_netlist {
    read_verilog $views/${design}_power.v
    link_design $design
  }
  set channel [open $work/layout_counts.txt]
  lassign [gets $channel] instances supplies
  close $channel
  set block [ord::get_db_block]
  set linked [llength [$block getInsts]]
  if {$linked != $instances} {
    fail "the netlist with supplies links $linked instances, the database has $instances"
  }
  if {![llength $supplies]} {
    fail "the database has no supply net"
  }
  foreach {name pins} $supplies {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "the netlist with supplies has no net $name"
    }
    set linked_pins [llength [$net getITerms]]
    if {$linked_pins != $pins} {
      fail "supply net $name joins $linked_pins pins in the netlist, $pins in the database"
    }
  }
  set linked_supplies [expr {[llength $supplies] / 2}]
  puts "views: netlist with supplies links $linked instances and $linked_supplies supply nets"

} else {
  set corner $::env(VIEWS_CORNER)
  set libraries [dict get {slow LIBS_SLOW typical LIBS_TYPICAL fast LIBS_FAST} $corner]
  set figures $work/ports_$corner.txt

  if {$check eq "netlist"} {
    # NETLIST AND PARASITICS
    foreach name [list $design.v ${design}_power.v ${design}_$corner.spef ${design}_func.sdc ${design}_shift.sdc] {
      need_file $views/$name
    }
    read_logged netlist_$corner {
      foreach lib $::env($libraries) {
        read_liberty $lib
      }
      read_verilog $views/$design.v
      link_design $design
    }
    read_logged spef_$corner {
      read_spef $views/${design}_$corner.spef
    }

    # DRIVERS WITHOUT PARASITICS
    # Two kinds of nets carry no extracted wire: the nets from a pad to its
    # port, whose metal is the pad's own bridge to the bond pad, and unused
    # outputs (the two low read data bits of each slot table). Any other
    # driver without parasitics fails.
    set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    set port_nets 0
    set unused 0
    set others {}
    foreach line [split $report \n] {
      if {![regexp {^ +(\S+) *$} $line -> name]} {
        continue
      }
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {[llength $net] && [llength [get_ports -quiet [get_full_name $net]]]} {
        incr port_nets
      } elseif {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unused
      } else {
        lappend others $name
      }
    }
    puts "views: $corner drivers without parasitics: $port_nets on pad nets, $unused unused, [llength $others] others"
    if {[llength $others]} {
      fail "[llength $others] drivers without parasitics: [lrange $others 0 4]"
    }

    # CONSTRAINTS
    read_logged sdc_func_$corner {
      read_sdc $views/${design}_func.sdc
    }
    without_derates
    set channel [open $figures w]
    dict for {key slack} [port_slacks] {
      puts $channel [list $key $slack]
    }
    close $channel
    read_logged sdc_shift_$corner {
      read_sdc -mode shift $views/${design}_shift.sdc
    }

  } elseif {$check eq "model"} {
    # TIMING MODEL AGAINST THE FLAT CHIP
    need_file $figures
    need_file $views/${design}_$corner.lib
    # The kit's cells stay loaded for the board's driving cell.
    read_logged liberty_$corner {
      foreach lib $::env($libraries) {
        read_liberty $lib
      }
      read_liberty $views/${design}_$corner.lib
    }

    # The model is read under a top with the chip's ports.
    set declarations {}
    set connections {}
    set channel [open $views/$design.v]
    while {[gets $channel line] >= 0 && ![regexp {^\s*wire } $line]} {
      if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
        lappend declarations " $direction $range $name;"
        lappend connections ".$name\($name\)"
      }
    }
    close $channel
    set top $work/model_top.v
    set channel [open $top w]
    puts $channel "module model_top ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel " $design chip ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_logged top_$corner {
      read_verilog $top
      link_design model_top
    }
    if {[get_property [get_cells chip] ref_name] ne $design || ![get_property [get_cells chip] is_macro]} {
      fail "the model top did not link the Liberty cell $design"
    }

    # Commands that name cells, pins or nets inside the chip have nothing to
    # act on in the model, so the model reads the port and clock constraints.
    set channel [open $views/${design}_func.sdc]
    set text [string map [list "\\\n" ""] [read $channel]]
    close $channel
    set kept [open $work/ports_func.sdc w]
    foreach line [split $text \n] {
      if {![regexp {get_(cells|pins|nets)|^current_design} $line]} {
        puts $kept $line
      }
    }
    close $kept
    read_logged sdc_model_$corner {
      read_sdc $work/ports_func.sdc
    }
    without_derates

    # The model keeps one capacitance for each pin and only the late
    # clock-to-output delays, where the flat chip takes the pads' smaller
    # early capacitance and the early clock paths on the capture side. On the
    # placed database that left the model up to 0.22 ns optimistic (hold of
    # out_ready against out_clk), so the check allows 0.25 ns.
    set tolerance 0.25
    set model [port_slacks]
    set channel [open $figures]
    set worst 0.0
    set misses {}
    while {[gets $channel line] >= 0} {
      lassign $line key flat
      set difference [expr {[dict get $model $key] - $flat}]
      puts [format "views: %-8s %-18s flat %8.3f  model %8.3f  difference %7.3f ns" $corner $key $flat [dict get $model $key] $difference]
      set worst [expr {max($worst, abs($difference))}]
      if {abs($difference) > $tolerance} {
        lappend misses $key
      }
    }
    close $channel
    if {[llength $misses]} {
      fail "the $corner model is off by up to [format %.3f $worst] ns at [join $misses {, }]"
    }
    puts [format "views: %s model within %.3f ns of the flat chip at every port checked" $corner $worst]

  } else {
    error "views: VIEWS_CHECK $check is none of layout, power, netlist, model"
  }
}
