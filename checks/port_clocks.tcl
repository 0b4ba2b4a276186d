foreach lib $::env(PORT_CLOCKS_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_CLOCKS_DB)

set ::clock_tree_built 1
read_sdc $::env(PORT_CLOCKS_SDC)

# PARASITICS
# The SDC comes first, since a load set after read_spef is timed wrongly
# until the SPEF is read again.
if {$::env(PORT_CLOCKS_SPEF) ne ""} {
  read_spef $::env(PORT_CLOCKS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# PORT GROUPS
set input_groups {
  fe0 {fe0_data* fe0_valid}
  fe1 {fe1_data* fe1_valid}
  fe2 {fe2_data* fe2_valid}
  fe3 {fe3_data* fe3_valid}
  out_ready {out_ready}
  spi_in {spi_mosi spi_cs_n}
}
set output_groups {
  link {out_data* out_frame}
  spi_miso {spi_miso}
}
set link_registers {u_core.u_output_link.rise_stage* u_core.u_output_link.fall_stage*}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Each call of find_timing_paths frees the path ends of the one before, so
# names are taken out before the next search.
set members {}

# Capture registers: hold checks from the port. Scan data and enable pins
# and the asynchronous resets that spi_cs_n drives are left out.
foreach {group ports} $input_groups {
  set ends [find_timing_paths -from [get_ports $ports] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [$end pin]
    if {[$end check_role] ne "hold" || [get_property $pin lib_pin_name] in {SCD SCE}} {
      continue
    }
    dict lappend members $group [get_name [sta::Pin_instance $pin]]
  }
}

# Launch registers: startpoints of the output paths
foreach {group ports} $output_groups {
  set ends [find_timing_paths -to [get_ports $ports] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set start [get_property $end startpoint]
    if {[sta::Pin_is_top_level_port $start]} {
      continue
    }
    dict lappend members $group [get_name [sta::Pin_instance $start]]
  }
}

# Lane 9 of the link carries out_clk, which no data path reaches.
foreach pattern $link_registers {
  foreach cell [get_cells -quiet $pattern] {
    dict lappend members link [get_name $cell]
  }
}

# FAULT
# The leaf buffer of one fe0 register is slowed fivefold, which shows the
# check failing.
if {$::env(PORT_CLOCKS_FAULT)} {
  set register [lindex [lsort [dict get $members fe0]] 0]
  set net [get_nets -of_objects [get_pins [escaped $register]/CLK]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set buffer [sta::Pin_instance $driver]
  set_timing_derate -early -cell_delay 5.0 $buffer
  set_timing_derate -late -cell_delay 5.0 $buffer
  puts "FAULT [get_full_name $buffer] derated to 5"
}

# INSERTION
# The capture clock of a hold check at D is the late arrival at CLK. Its
# edge time is taken off, which removes the half period at falling-edge
# registers.
set out [open $::env(PORT_CLOCKS_OUT) w]
foreach group [dict keys $members] {
  set registers [lsort -unique [dict get $members $group]]
  set pins {}
  foreach register $registers {
    lappend pins [get_pins [escaped $register]/D]
  }
  set ends [find_timing_paths -to $pins -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set clock_path [$end target_clk_path]
    set edge [$end target_clk_edge]
    set insertion [expr {([sta::Path_arrival $clock_path] - [sta::ClockEdge_time $edge]) * 1e9}]
    puts $out [join [list register $group [get_name [sta::Pin_instance [$end pin]]] \
      [get_name [sta::ClockEdge_clock $edge]] [sta::ClockEdge_transition $edge] \
      [format %.4f $insertion]] \t]
  }
  puts $out [join [list group $group [llength $registers]] \t]
}
puts $out done
close $out
