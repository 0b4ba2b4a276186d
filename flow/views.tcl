set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/9_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set design $::env(DESIGN)
set corners {slow LIBS_SLOW typical LIBS_TYPICAL fast LIBS_FAST}

proc need_file {name} {
  if {![file exists $name] || [file size $name] == 0} {
    error "views: $name is missing or empty"
  }
}

proc timed {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "views: %s in %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

need_file $database
file mkdir $views

if {[info exists ::env(VIEWS_CORNER)]} {
  # TIMING MODEL OF ONE CORNER
  # Each corner's model is written in a session that has loaded only that
  # corner's Liberty, because with several corners loaded the fast model gets
  # the slow clock-to-output delays and hides hold misses.
  set corner $::env(VIEWS_CORNER)
  if {![dict exists $corners $corner]} {
    error "views: VIEWS_CORNER $corner is none of [dict keys $corners]"
  }
  foreach lib $::env([dict get $corners $corner]) {
    read_liberty $lib
  }
  read_db $database
  need_file $views/${design}_$corner.spef
  need_file $views/${design}_model.sdc
  read_spef $views/${design}_$corner.spef
  read_sdc $views/${design}_model.sdc
  timed "timing model $corner" {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }
  need_file $views/${design}_$corner.lib

} elseif {[info exists ::env(VIEWS_MODE)]} {
  # CONSTRAINTS OF ONE MODE
  # Each mode's SDC is written in a session of its own, since write_sdc
  # writes the last mode read whatever set_mode says.
  set mode $::env(VIEWS_MODE)
  set sdc [dict get {func SDC_FILE shift SHIFT_SDC_FILE} $mode]
  foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env($sdc)
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  need_file $views/${design}_$mode.sdc

  # MODEL CONSTRAINTS
  # The timing models are written with the board's driving cells replaced by
  # the transitions that they give at the ports. With the cells, every arc of
  # a model would carry the driver's delay, which the integration adds again
  # (0.2 to 0.3 ns at slow), and without any transition the pads would be
  # timed with a step at their inputs (0.16 ns of setup at slow).
  # The forwarded clock is left out as well: defined on its own output port,
  # it gives the model an arc from out_clk to itself in place of the arc from
  # fe_clk. The model ignores port delays and loads, so nothing else changes.
  if {$mode eq "func"} {
    set forwarded {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set port [get_ports -quiet [get_full_name $source]]
        if {[llength $port] && [get_property $port direction] eq "output"} {
          lappend forwarded [get_full_name $clock]
        }
      }
    }
    set channel [open $views/${design}_func.sdc]
    set text [string map [list "\\\n" ""] [read $channel]]
    close $channel
    set output [open $views/${design}_model.sdc w]
    set replaced 0
    foreach command [split $text \n] {
      if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $command -> name]} {
        foreach delay {max min} {
          foreach edge {rise fall} {
            set slew [get_property [get_ports $name] slew_${delay}_$edge]
            puts $output "set_input_transition -$edge -$delay [format %.4f $slew] \[get_ports {$name}\]"
          }
        }
        incr replaced
        continue
      }
      regsub -all {\[get_ports [^\]]*\]} $command {} without_ports
      set names_forwarded 0
      foreach clock $forwarded {
        if {[regexp "(^|\[ \{\])${clock}(\[ \}\]|\$)" $without_ports]} {
          set names_forwarded 1
        }
      }
      if {$names_forwarded} {
        continue
      }
      puts $output $command
    }
    close $output
    if {$replaced != [llength [all_inputs]]} {
      error "views: $replaced driving cells replaced, for [llength [all_inputs]] inputs"
    }
  }

} else {
  read_db $database

  # GDS
  # The GDS stage adds the seal ring and fill, so the hand-off GDS is its file.
  set gds [file rootname $database].gds
  need_file $gds
  file copy -force $gds $views/$design.gds

  # ABSTRACT
  timed "abstract" {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }

  # NETLISTS
  # The netlist for timing leaves out the pad ring's corners, fillers and bond
  # pads, which have no Liberty view. The netlist with supplies keeps them.
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    if {[$master getType] in {COVER PAD_SPACER}} {
      lappend physical [$master getName]
    }
  }
  timed "netlists" {
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v
  }

  # PARASITICS
  # OpenRCX rewrites every stored wire in its own order, so this session never
  # writes the database back. The platform's rules are nominal only, so the
  # slow and fast corners take the extracted capacitance 12% up and down, the
  # spread of the PDK's maximum and minimum rule sets. Each adjust_rc scales
  # the extracted values, not those of the previous call.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    timed "extraction of $routed nets" {
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    write_spef $views/${design}_typical.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $views/${design}_slow.spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef $views/${design}_fast.spef
  } else {
    # An unrouted database gets the placement estimate in every corner.
    puts "views: WARNING $database has no routed net, so the SPEF is estimated from placement"
    foreach lib $::env(LIBS_SLOW) {
      read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $views/${design}_typical.spef
    foreach corner {slow fast} {
      file copy -force $views/${design}_typical.spef $views/${design}_$corner.spef
    }
  }
  foreach corner [dict keys $corners] {
    need_file $views/${design}_$corner.spef
  }
}
