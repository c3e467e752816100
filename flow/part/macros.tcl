# Lane partition SRAM placement
source flow/part/settings.tcl
set input_db $build_dir/2_scan.odb
source flow/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the SRAMs
set cdf ""
set anchors {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { set cdf $inst }
        fakeram_256x64 { lappend anchors [list [$inst getName] $inst] }
    }
}
set anchors [lmap entry [lsort -index 0 $anchors] {lindex $entry 1}]
if {$cdf eq "" || [llength $anchors] != 4} {
    error "macros: expected one CDF SRAM and four anchor banks"
}

# Snap x to sites and M5 tracks (0.432 um) and y to rows and M4 tracks
# (2.16 um), so that every SRAM pin sits on an M4 track
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# Place the CDF SRAM west of centre, mid height, with its pins facing east
# toward the lane. The strip to its west holds the input registers.
set cdf_width [ord::dbu_to_microns [[$cdf getMaster] getWidth]]
set cdf_height [ord::dbu_to_microns [[$cdf getMaster] getHeight]]
set cdf_x [snap [expr {$core_left + $cdf_west_strip}] 0.432]
set cdf_y [snap [expr {($core_bottom + $core_top - $cdf_height) / 2}] 2.16]
place_macro -macro_name [$cdf getName] -location [list $cdf_x $cdf_y] -orientation MY -exact

# Place the anchor banks along the north edge in two pairs. Within a pair
# the pins face each other across a shared channel, so the first bank is
# mirrored. The east pair sits at the core's east edge, the west pair
# after a channel east of the CDF SRAM.
set bank_width [ord::dbu_to_microns [[[lindex $anchors 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $anchors 0] getMaster] getHeight]]
set bank_y [snap [expr {$core_top - $bank_height}] 2.16]
set pair_width [expr {2 * $bank_width + $anchor_channel}]
set east_pair_x [snap [expr {$core_right - $pair_width}] 0.432]
set west_pair_x [snap [expr {$cdf_x + $cdf_width + $cdf_channel}] 0.432]
if {$west_pair_x + $pair_width + $cdf_channel > $east_pair_x} {
    error "macros: the anchor pairs do not fit east of the CDF SRAM"
}
foreach {first second} $anchors pair_x [list $west_pair_x $east_pair_x] {
    place_macro -macro_name [$first getName] -location [list $pair_x $bank_y] -orientation MY -exact
    set second_x [snap [expr {$pair_x + $bank_width + $anchor_channel}] 0.432]
    place_macro -macro_name [$second getName] -location [list $second_x $bank_y] -orientation R0 -exact
}

# Fix the SRAMs and report them
foreach inst [concat [list $cdf] $anchors] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-16s %-4s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

write_db $build_dir/3_macros.odb
