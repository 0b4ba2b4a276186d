set build $::env(BUILD_DIR)

read_db $build/5_scan.odb

# GLOBAL CONNECTIONS
# The pad ring's vdd, vss, iovdd and iovss were joined when the pads were placed.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE RING AND MESH
# The grid gets no pins of its own, because every supply enters through the
# four VDD and four VSS pads and the drop must be judged from there. VDD is
# the outer ring. The pads stand too far out for pdngen's own pad connection,
# so flow/pad_straps.py draws a strap from each supply pad to its ring.
# The two rings are 6.5 um wide and 5 um apart: on TopMetal2 a line wider than
# 5 um needs 5 um of space over a parallel run of more than 50 um (the kit's
# recommended rule TM2.bR), and the ring's outer edge stays 22 um outside the
# core, where the pads' clearance was set.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 6.5 -spacings 5.0 \
  -core_offsets 4.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 76.8 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.2 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM STRAPS
# Metal5 straps cross the SRAMs' upright Metal4 supply pins. The pitch puts
# VDD straps over both the VDD! pins at the pin edge and the VDDARRAY! pins.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 4.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_db $build/6_pdn.odb
