# Lane partition floorplan
source flow/part/settings.tcl
set input_db ""
source flow/load.tcl

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core at the target utilization and aspect ratio. The width
# snaps to 0.432 um (sites and M5 tracks) and the height to 2.16 um (rows
# and M4 tracks), so that the top can stack the partition on its grid.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_width [expr {$core_height * $core_aspect}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / 2.16) * 2.16}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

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
