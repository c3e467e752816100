# Layout picture of a database
#
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
#   with PICTURE_DB, PICTURE_PNG, and PICTURE_MAP=congestion for the
#   global route's congestion over the layout
read_db $::env(PICTURE_DB)
set inner [file rootname $::env(PICTURE_PNG)].tcl
set script [open $inner w]
puts $script "gui::set_display_controls {Nets/Power} visible false"
puts $script "gui::set_display_controls {Nets/Ground} visible false"
if {[info exists ::env(PICTURE_MAP)]} {
    puts $script "gui::set_display_controls {Heat Maps/Routing Congestion} visible true"
}
puts $script "gui::fit"
puts $script "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"
puts $script "exit"
close $script
gui::show "source $inner" false
