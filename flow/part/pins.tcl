# Lane partition pins
source flow/part/settings.tcl
set input_db $build_dir/3_macros.odb
source flow/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

source flow/spread_pins.tcl

# Collect the ports by edge, buses in bit order
set west {}
set east {}
set north {}
set south {}
foreach name [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
    switch -glob $name {
        bs_* - prm_* { lappend west $name }
        lat_* { lappend east $name }
        ga_* { lappend north $name }
        clk { }
        default { lappend south $name }
    }
}

# Parameters and bitstream on the west edge, latents on the east edge,
# both away from the corners
set margin 4.0
spread_pins $west west [list [list $margin [expr {$die_height - $margin}]]]
spread_pins $east east [list [list $margin [expr {$die_height - $margin}]]]

# Gather ports on the north edge between the anchor banks, which block M1
# to M4 up to the core's edge
set spans {}
set low $margin
foreach box [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
}]] {
    if {[lindex $box 0] - $low > 1.0} {
        lappend spans [list $low [lindex $box 0]]
    }
    set low [lindex $box 1]
}
if {$die_width - $margin - $low > 1.0} {
    lappend spans [list $low [expr {$die_width - $margin}]]
}
spread_pins $north north $spans

# Clock at the middle of the south edge, control and test on both sides
set middle [expr {$die_width / 2}]
set half [expr {[llength $south] / 2}]
spread_pins clk south [list [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]]]
spread_pins [lrange $south 0 [expr {$half - 1}]] south [list [list $margin [expr {$middle - 2}]]]
spread_pins [lrange $south $half end] south [list [list [expr {$middle + 2}] [expr {$die_width - $margin}]]]

write_db $build_dir/4_pins.odb
