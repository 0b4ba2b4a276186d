foreach lib $::env(CLOCK_PLAN_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_PLAN_DB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_PLAN_SDC)
# The timing graph must stand before the first pin property is read, or
# OpenSTA crashes on it once the SPEF is in.
report_checks -path_delay max -group_path_count 1 -format end > /dev/null
if {$::env(CLOCK_PLAN_SPEF) ne ""} {
  read_spef $::env(CLOCK_PLAN_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# FAULT
# One SRAM feed made five times slower
if {$::env(CLOCK_PLAN_FAULT)} {
  set feed [lindex [get_cells u_core_clock_bank0_sram] 0]
  set_timing_derate -cell_delay -late 5.0 $feed
  set_timing_derate -cell_delay -early 5.0 $feed
  puts "FAULT [get_full_name $feed] derated to 5"
}

# TAPS
# A tap's members are the clock pins below its buffer, through the local
# tree's buffers and the clock gates.
proc members {inst} {
  set pins {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $master eq "sg13g2_slgcp_1"} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
          lappend pins "[$cell getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $pins
}

set out [open $::env(CLOCK_PLAN_OUT) w]
set period [get_property [get_clocks core_clk] period]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^u_core_clock_(\w+?)_(tap|sram)$} [$inst getName] -> group kind]} {
    continue
  }
  set count 0
  foreach name [members $inst] {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late ne "INF" && $late ne "-INF" && $late >= $period} {
      continue
    }
    puts $out [join [list pin $group $kind $name $late $early] \t]
    incr count
  }
  puts $out [join [list group $group $kind $count] \t]
}
puts $out done
close $out
