# Setup repair can string dozens of buf_1 rebuffers in series on one net and
# then fail on that path: on the mended RTL the clock stage's repair put 46 in
# front of a crossbar busy flop (4.2 ns at slow). The chains are taken out and
# the repair runs again. Only cells that the repair named rebuffer count, so
# the clock, reset and delay chains of the flow stay.
proc repair_chain_next {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      return [lindex $loads 0]
    }
  }
  return ""
}

proc remove_repair_chains {min_length} {
  set next_of [dict create]
  set follows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set next [repair_chain_next $inst]
    if {$next ne ""} {
      dict set next_of [$inst getName] [$next getName]
      dict set follows [$next getName] 1
    }
  }

  set names {}
  dict for {head next} $next_of {
    if {[dict exists $follows $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next_of [lindex $chain end]]} {
      lappend chain [dict get $next_of [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      puts "repair chain of [llength $chain] buffers: [lindex $chain 0] to [lindex $chain end]"
      lappend names {*}$chain
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
