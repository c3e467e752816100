# Tap cells
set level $::env(LEVEL)
source flow/$level/settings.tcl
set input_db $build_dir/4_pins.odb
source flow/load.tcl

# Cut the rows around the macros and tap every row. Sign-off wants a tap
# within 30 um of every cell along its wells, and 25 um spacing gives that
# with room for rows that a macro shortens.
tapcell -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build_dir/5_taps.odb
