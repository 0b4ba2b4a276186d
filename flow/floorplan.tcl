set build $::env(BUILD_DIR)

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef [concat $::env(IO_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN)

# CORE SIZE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is that of the release 1.0 netlist, whose standard-cell area
# CORE_CELL_AREA gives, so that a mend of the RTL keeps the die and the pinout.
# The utilization then follows the netlist.
set netlist_area $cell_area
if {[info exists ::env(CORE_CELL_AREA)] && $::env(CORE_CELL_AREA) ne ""} {
  set cell_area $::env(CORE_CELL_AREA)
}

set site [[[ord::get_db] findLib sg13g2_stdcell] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_min_width 1800.0

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {max($core_min_width, sqrt($core_target))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_target / $core_width / $row_height) * $row_height}]

# DIE SIZE
set db [ord::get_db]
set pad_width [ord::dbu_to_microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set pad_depth [ord::dbu_to_microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set corner_size [ord::dbu_to_microns [[$db findMaster sg13g2_Corner] getWidth]]
set bond_size [ord::dbu_to_microns [[$db findMaster bondpad_70x70] getHeight]]
set filler_width [ord::dbu_to_microns [[$db findMaster sg13g2_Filler200] getWidth]]
set seal_offset 70.0

# The core ring ends 22 um outside the core (4 um offset, two 6.5 um rings
# 5 um apart), so the pads stand 12 um beyond it, clear of its TopMetal1 spacing
# and of the rails' via stacks at the ring.
set ring_margin 34.0

set ring_depth [expr {$seal_offset + $bond_size + $pad_depth}]
set die_from_core [expr {max($core_width, $core_height) + 2 * ($ring_depth + $ring_margin)}]

# Every pad gets a filler on both sides, because some supply pads break the
# kit's rules where they abut another pad.
set west_pads [llength [get_cells {u_pad_fe0_* u_pad_fe1_* u_pad_fe_clk u_pad_*_west}]]
set west_edge [expr {2 * $corner_size + $west_pads * $pad_width + ($west_pads + 1) * $filler_width}]
set die_from_pads [expr {$west_edge + 2 * ($seal_offset + $bond_size)}]

set die_size [expr {ceil(max($die_from_core, $die_from_pads))}]

# FLOORPLAN
set track_x 0.48
set track_y 0.42
set core_x [expr {round(($die_size - $core_width) / 2 / $track_x) * $track_x}]
set core_y [expr {round(($die_size - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site CoreSite

set used [expr {100.0 * ($netlist_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: sized for cells %.0f um2 + macros %.0f um2 at %.0f%% = core %.0f um2 (netlist cells %.0f um2)" \
  $cell_area $macro_area [expr {100 * $utilization}] $core_target $netlist_area]
puts [format "floorplan: core %.2f x %.2f um (width at least %.0f), utilization %.2f%%" \
  $core_width $core_height $core_min_width $used]
puts [format "floorplan: die from core %.2f + 2 x (%.0f seal + %.0f bond pad + %.0f pad + %.0f ring) = %.2f um" \
  [expr {max($core_width, $core_height)}] $seal_offset $bond_size $pad_depth $ring_margin $die_from_core]
puts [format "floorplan: die from west edge 2 x %.0f + %d x %.0f + %d x %.0f filler + 2 x (%.0f + %.0f) = %.2f um" \
  $corner_size $west_pads $pad_width [expr {$west_pads + 1}] $filler_width $seal_offset $bond_size $die_from_pads]
puts [format "floorplan: die %.0f x %.0f um, core origin (%.2f, %.2f)" $die_size $die_size $core_x $core_y]

# ROUTING TRACKS
# Signal tracks follow the cells' 0.48 um sites and 0.42 um pin grid, because
# the platform's own tracks miss the pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $build/2_floorplan.odb
