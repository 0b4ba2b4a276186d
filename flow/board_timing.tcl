# Port slacks of every board interface, for the board-timing sheet.
# Run in OpenSTA, one session for each mode and corner:
#
#   BOARD_MODE=func BOARD_CORNER=slow sta -no_init -exit flow/board_timing.tcl
#
# It reads the final netlist, the parasitics that the sign-off run extracted
# for the corner, and the mode's committed SDC as sign-off reads it (clocks
# propagated), and writes one line for each interface and check: the worst
# slack over the interface's ports, the port where it falls, and the number of
# ports with a timed path. A port group with no timed path, a missing file or a reader's
# error stops the run.
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set mode $::env(BOARD_MODE)
set corner $::env(BOARD_CORNER)
set names {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C}
set libraries [dict get {slow LIBS_SLOW fast LIBS_FAST typical LIBS_TYPICAL} $corner]
set netlist [expr {[info exists ::env(BOARD_NETLIST)] ? $::env(BOARD_NETLIST) : "$build/9_final.v"}]
set parasitics [expr {[info exists ::env(BOARD_SPEF_DIR)] ? $::env(BOARD_SPEF_DIR) : "build/signoff/$design/parasitics"}]
set spef $parasitics/[dict get $names $corner].spef
set sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set output $build/board_timing/${mode}_$corner.txt

foreach name [list $netlist $spef $sdc] {
  if {![file exists $name] || [file size $name] == 0} {
    error "board_timing: $name is missing or empty"
  }
}
file mkdir [file dirname $output]

foreach lib $::env($libraries) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# Worst path among the given ports, from or to them. With an edge (^ or v),
# only paths captured at that edge of their clock count.
proc worst {direction ports delay {edge ""}} {
  set slack ""
  set where ""
  set timed {}
  set depth [expr {$edge eq "" ? 1 : 50}]
  foreach port $ports {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay \
      -group_path_count $depth -endpoint_path_count $depth]
    foreach path $paths {
      if {$edge ne "" && [[$path target_clk_edge] transition] ne $edge} {
        continue
      }
      set value [get_property $path slack]
      if {$value eq "" || $value eq "INF"} {
        continue
      }
      dict set timed $port 1
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set where $port
      }
    }
  }
  return [list $slack $where [dict size $timed]]
}

proc names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

set fe [concat [names {fe*_data*}] [names {fe*_valid}]]
set link [concat [names {out_data*}] [names out_frame]]
set spi_in [names {spi_mosi spi_cs_n}]

if {$mode eq "func"} {
  # interface check direction ports delay edge
  set rows [list \
    [list fe_inputs setup from $fe max {}] \
    [list fe_inputs hold from $fe min {}] \
    [list link_rise setup to $link max ^] \
    [list link_rise hold to $link min ^] \
    [list link_fall setup to $link max v] \
    [list link_fall hold to $link min v] \
    [list out_ready setup from out_ready max {}] \
    [list out_ready hold from out_ready min {}] \
    [list spi_inputs setup from $spi_in max {}] \
    [list spi_inputs hold from $spi_in min {}] \
    [list spi_miso setup to spi_miso max {}] \
    [list spi_miso hold to spi_miso min {}] \
    [list rst_n wire from rst_n max {}] \
  ]
} else {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {core_clk fe_clk spi_sclk test_mode scan_en rst_n out_ready}} {
      lappend inputs $name
    }
  }
  set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
  set rows [list \
    [list scan_inputs setup from $inputs max {}] \
    [list scan_inputs hold from $inputs min {}] \
    [list scan_outputs setup to $outputs max {}] \
    [list scan_outputs hold to $outputs min {}] \
    [list rst_n wire from rst_n max {}] \
    [list out_ready wire from out_ready max {}] \
  ]
}

set channel [open $output w]
foreach row $rows {
  lassign $row interface check direction ports delay edge
  lassign [worst $direction $ports $delay $edge] slack where count
  if {!$count} {
    close $channel
    file delete $output
    error "board_timing: no timed path for $interface $check in $mode at $corner"
  }
  puts $channel [format "%s %s %s %.3f %s %d" $interface $check $corner $slack $where $count]
  puts [format "board_timing: %-6s %-5s %-13s %-6s %8.3f ns at %-12s (%d ports timed)" \
    $mode $corner $interface $check $slack $where $count]
}
close $channel
