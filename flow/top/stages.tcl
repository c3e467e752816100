# Configuration bus stages

# Move each configuration bus stage and its reset stage into the channel
# under its partition, along the partition's configuration pins. Left to
# the placer, the valid and track flops of stages 3 to 7 and the bus's
# reset stages gathered in channel 1, and stage 7 reached u_part7's
# cfg_valid over 650 um (-307 ps after the tree on top-route-4). Regions
# in the channels left no room for the channels' other cells (DPL-0036).
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster edec_part] getHeight]]
set slot [expr {ceil(($partition_height + $channel_height) / 2.16) * 2.16}]
set cfg_left [ord::microns_to_dbu [expr {$core_left + $west_column + 21.0}]]
set cfg_right [ord::microns_to_dbu [expr {$core_left + $west_column + 122.0}]]

for {set index 0} {$index < 8} {incr index} {
    set y [ord::microns_to_dbu [expr {$core_bottom + $index * $slot + $channel_height / 2}]]
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp "^u_cfg_bus/(u_stage$index/|reset\\W+$index\\W)" [$inst getName]]} {
            continue
        }
        set x [lindex [$inst getLocation] 0]
        $inst setLocation [expr {max($cfg_left, min($cfg_right, $x))}] $y
        incr moved
    }
    if {$moved == 0} {
        error "stages: no cells for configuration stage $index"
    }
    puts "stages: configuration stage $index, $moved cells to channel $index"
}
