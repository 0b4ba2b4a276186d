proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc new_cell {block master name x y input output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return $inst
}

# The clock pins below a buffer, through the local tree's buffers and the
# clock gates, and whether a gate lies on the way
proc core_clock_walk {head} {
  set pins {}
  set gated 0
  set nets [list [[$head findITerm X] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $master eq "sg13g2_slgcp_1"} {
          set gated [expr {$gated || $master eq "sg13g2_slgcp_1"}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set nets $next
  }
  return [list $pins $gated]
}
