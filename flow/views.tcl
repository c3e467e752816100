# Timing and abstract views of a routed level
#
# Without VIEW_CORNER this writes the abstract LEF. With it, the Liberty
# view of that corner alone: with several corners in one session, every
# view would get the slow clock-to-output. With VIEW_MODE, the mode's SDC
# written out flat.
set level $::env(LEVEL)
source flow/$level/settings.tcl
set input_db $build_dir/final.odb
set view_dir $build_dir

if {[info exists ::env(VIEW_MODE)]} {
    set sdc_file constraints/${design}_$::env(VIEW_MODE).sdc
    set clock_tree_built 1
    source flow/load.tcl
    read_spef $build_dir/final.spef
    write_sdc -no_timestamp $build_dir/${design}_$::env(VIEW_MODE).sdc
    exit
}

if {![info exists ::env(VIEW_CORNER)]} {
    read_db $input_db
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "views: $view_dir/$design.lef"
    exit
}

# Read the corner's cells and the design, without port drivers, which
# write_timing_model would add to every arc
set library_corner [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
set ::env(EDEC_TIMING_VIEW) 1
set clock_tree_built 1
source flow/load.tcl

# Leave the derates to the level above, which applies them to the arcs
unset_timing_derate

# Time the level on its extracted wires and its clock tree
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]
set lib_file $view_dir/${design}_$::env(VIEW_CORNER).lib
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $lib_file

# Give every input pin the kit's transition limit of 320 ps. The model's
# input constraints are scalar, so a slow slew at a pin changes nothing
# in the view, and with no limit the level above could deliver any slew
# unseen: top-route-20 reached 1.32 ns at u_part2/ga_ersp_data[34], where
# the partition's own sign-off drives its inputs from a BUFx2.
set channel [open $lib_file]
set text [read $channel]
close $channel
set limited [regsub -all {\n( *)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : 320;" text]
if {$limited == 0} {
    error "views: no input pin in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "views: $lib_file, $limited input pins limited to 320 ps"

# The registers' mean clock arrival from the clock port, which the
# level's port budgets count from and the level above balances its own
# registers against. The Liberty view holds only the earliest and latest
# register (min_clock_tree_path, max_clock_tree_path).
set clock_file $view_dir/${design}_$::env(VIEW_CORNER).clock
set out [open $clock_file w]
puts $out "# Mean register clock arrival (ps) of $design at $library_corner, written by flow/views.tcl"
foreach clock [all_clocks] {
    puts $out "[get_name $clock] [format %.2f [mean_clock_arrival [get_name $clock]]]"
}
close $out
puts "views: $clock_file"
