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

# The power state's isolation enable serves the clamps of partitions 4 to
# 7, and goes north with the high restart resets (below). It reaches the
# clamps through an inverter and the test-mode gate, which go with it: the
# cells from the enable's register to the net clamp_enable.
proc isolation_cells {block} {
    set start {}
    foreach inst [$block getInsts] {
        if {[string match u_power/isolation* [$inst getName]]} {
            lappend start $inst
        }
    }
    if {[llength $start] != 1} {
        error "macros: [llength $start] isolation enable registers in u_power"
    }
    set clamp [$block findNet clamp_enable]
    if {$clamp eq "NULL"} {
        error "macros: no net clamp_enable"
    }
    set cells [lsort -unique [cells_to_net [lindex $start 0] $clamp 0]]
    if {[llength $cells] == 0} {
        error "macros: clamp_enable is not driven from [[lindex $start 0] getName]"
    }
    return $cells
}

# The cells on the combinational paths from an instance's outputs to a net,
# the instance included, through at most three gates
proc cells_to_net {inst target depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[$net getName] eq [$target getName]} {
            lappend found [$inst getName]
            continue
        }
        if {$depth >= 3} {
            continue
        }
        foreach load [$net getITerms] {
            set next [$load getInst]
            if {![$load isInputSignal] || [[$next getMaster] isSequential]} {
                continue
            }
            set below [cells_to_net $next $target [expr {$depth + 1}]]
            if {[llength $below] > 0} {
                lappend found [$inst getName] {*}$below
            }
        }
    }
    return $found
}
set isolation_names [isolation_cells $block]

# The core reset's inverter after its synchronizer stays in the control
# block with the synchronizer. Left to the placer, it went to the middle
# of the column among its loads (y 338 um on a trial placement), and the
# reset ran from the synchronizer up to it and down again to the control
# block's next-state logic: 540 ps from the synchronizer to u_power's
# reset gate, 20 um away.
set sync_stage [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_sync_rst_core/stage2*]
set core_reset [$block findNet core_reset]
if {[llength $sync_stage] != 1 || $core_reset eq "NULL"} {
    error "macros: no core reset synchronizer or no net core_reset"
}
set reset_names [lsort -unique [cells_to_net [$block findInst [lindex $sync_stage 0]] $core_reset 0]]
if {[llength $reset_names] == 0} {
    error "macros: core_reset is not driven from [lindex $sync_stage 0]"
}
puts "macros: core reset cells [join $reset_names {, }]"

set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([regexp {^(u_regs|u_apb|u_power|u_bist|u_tile|u_clock_enable|u_sync_)} $name]
            || [lsearch -exact $reset_names $name] >= 0)
        && [lsearch -exact $isolation_names $name] < 0} {
        $group addInst $inst
        incr members
    }
}
puts "macros: $members control cells in the south end of the west column"

# Place the restart resets up the west column, each among the slots it
# serves. Synthesis merges the eight near registers into one for slots 0
# to 3 and one for slots 4 to 7, and from the control block they crossed
# 800 um in one cycle to slots 5 to 7 (-235 ps on top-route-3). The
# restart logic that feeds them is left to the placer. The core reset's
# synchronizer and the power state's port flag for lanes 4 to 7 stay in
# the control block with the next-state logic that they feed and that
# feeds them: from the middle of the column, the core reset ran down to
# that logic and its result up again into the port flag at the high
# resets (-85.6 ps on top-route-31), and there the flag's input still
# came up from the control block and its output inverter, which stays
# there, took it down and up again to the lanes. The isolation enable
# goes with the high resets, with its gates, so that it reaches the
# clamps from among them.
set reset_places [dict create \
    reset_low [list {^u_part_reset/(held_n|part_rst_n_near)\W+3\W} 2 {}] \
    reset_high [list {^u_part_reset/(held_n|part_rst_n_near)\W+4\W} 6 $isolation_names]]
dict for {place entry} $reset_places {
    lassign $entry pattern boundary extra
    set middle [expr {$core_bottom + $boundary * $slot}]
    set region [odb::dbRegion_create $block $place]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [ord::microns_to_dbu [expr {$middle - 10.0}]] \
        [ord::microns_to_dbu [expr {$core_left + $west_column - $macro_halo - $pin_keepout}]] \
        [ord::microns_to_dbu [expr {$middle + 10.0}]]
    set group [odb::dbGroup_create $region $place]
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] || [lsearch -exact $extra [$inst getName]] >= 0} {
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
