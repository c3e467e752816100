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

# Keep the register block, power, BIST and tile control at the south end
# of the west column, beside partition 0. The region is inclusive, so the
# lane 0 pipeline may share it. It stops short of the partition's pins,
# since the control block's nets and u_part0's bitstream pins met in 33
# router violations at that edge when it reached the rows' end.
set region [odb::dbRegion_create $block control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
    [ord::microns_to_dbu [expr {$core_left + $west_column - $macro_halo - $pin_keepout}]] \
    [ord::microns_to_dbu [expr {$core_bottom + $control_height}]]
set group [odb::dbGroup_create $region control]
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_regs|u_apb|u_power|u_bist|u_tile|u_clock_enable|u_sync_)} $name]
        && ![string match u_sync_rst_core/* $name] && ![string match u_power/ports_open* $name]} {
        $group addInst $inst
        incr members
    }
}
puts "macros: $members control cells in the south end of the west column"

# Place the restart resets up the west column, each among the slots it
# serves. Synthesis merges the eight near registers into one for slots 0
# to 3 and one for slots 4 to 7, and from the control block they crossed
# 800 um in one cycle to slots 5 to 7 (-235 ps on top-route-3). The core
# reset's synchronizer goes to the middle, between the two, and the
# restart logic that feeds them is left to the placer. The power state's
# port flag for lanes 4 to 7 goes with the high ones, so that it reaches
# the four lanes' port flops in one cycle.
set reset_places [dict create \
    reset_low {{^u_part_reset/(held_n|part_rst_n_near)\W+3\W} 2} \
    reset_sync {{^u_sync_rst_core/} 4} \
    reset_high {{^(u_part_reset/(held_n|part_rst_n_near)\W+4\W|u_power/ports_open\W)} 6}]
dict for {place entry} $reset_places {
    lassign $entry pattern boundary
    set middle [expr {$core_bottom + $boundary * $slot}]
    set region [odb::dbRegion_create $block $place]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [ord::microns_to_dbu [expr {$middle - 10.0}]] \
        [ord::microns_to_dbu [expr {$core_left + $west_column - $macro_halo - $pin_keepout}]] \
        [ord::microns_to_dbu [expr {$middle + 10.0}]]
    set group [odb::dbGroup_create $region $place]
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            lappend names [$inst getName]
        }
    }
    if {[llength $names] == 0} {
        error "macros: no cells for $place"
    }
    puts [format "macros: %s at y %.1f um: %s" $place $middle [join $names {, }]]
}

write_db $build_dir/3_macros.odb
