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

# Take the frozen outline, which the specification derives from the
# synthesized area at 54% utilization. The width is a multiple of 0.432 um
# (sites and M5 tracks) and the height of 2.16 um (rows and M4 tracks), so
# that the top can stack the partition on its grid. Derived again from the
# area here, the rANS lane's substream registers widened the die by one
# 0.432 um step (part-route-11), past the outline that the top is built
# around.
lassign $die_size die_width die_height
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts [format "floorplan: die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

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
