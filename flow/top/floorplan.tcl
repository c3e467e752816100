# Top level floorplan
source flow/top/settings.tcl
set input_db ""
source flow/load.tcl

# Size the die around a column of eight partitions. Each slot is a
# channel and the partition above it, on a 2.16 um grid, so that every
# partition sits on rows and on the M4 and M5 tracks. A last channel
# above u_part7 takes its gather port and the nets that leave it.
set partition [[ord::get_db] findMaster edec_part]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set slot [expr {ceil(($partition_height + $channel_height) / 2.16) * 2.16}]
set die_width [expr {2 * $core_margin + $west_column + $partition_width + $east_column}]
set die_height [expr {2 * $core_margin + 8 * $slot + $channel_height}]
puts [format "floorplan: slot %.2f um, die %.3f x %.3f um" $slot $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Spread tie cells
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_db $build_dir/1_floorplan.odb
