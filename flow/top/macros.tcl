# Top level partition placement
source flow/top/settings.tcl
set input_db $build_dir/2_scan.odb
source flow/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Stack the partitions unflipped, u_part0 at the south, each above its
# channel and east of the west column
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster edec_part] getHeight]]
set slot [expr {ceil(($partition_height + $channel_height) / 2.16) * 2.16}]
set x [expr {$core_left + $west_column}]
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_part$index]
    set y [expr {$core_bottom + $index * $slot + $slot - $partition_height}]
    place_macro -macro_name u_part$index -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

write_db $build_dir/3_macros.odb
