# Lane partition views for the top
#
# Without VIEW_CORNER this writes the abstract LEF. With it, the Liberty
# view of that corner alone: with several corners in one session, every
# view would get the slow clock-to-output.
source flow/part/settings.tcl
set input_db $build_dir/8_place.odb

if {![info exists ::env(VIEW_CORNER)]} {
    read_db $input_db
    write_abstract_lef -bloat_occupied_layers $build_dir/edec_part.lef
    puts "views: $build_dir/edec_part.lef"
    exit
}

# Read the corner's cells and the design, without port drivers, which
# write_timing_model would add to every arc
set library_corner [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
set ::env(EDEC_TIMING_VIEW) 1
source flow/load.tcl

# Leave the derates to the top, which applies them to the view's arcs
unset_timing_derate

estimate_parasitics -placement
write_timing_model -library_name edec_part_$::env(VIEW_CORNER) -cell_name edec_part \
    $build_dir/edec_part_$::env(VIEW_CORNER).lib
puts "views: $build_dir/edec_part_$::env(VIEW_CORNER).lib"
