set build $::env(BUILD_DIR)
set reports $::env(REPORTS)

# The database and DEF that sign-off and the GDS stage read. ECO rounds on the
# routed database go in here, ahead of the write.
read_db $build/9_2_route.odb
global_connect
check_placement -verbose

write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/9_final.png
