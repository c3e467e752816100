# Top level clock distribution

set db [ord::get_db]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set partition_height [ord::dbu_to_microns [[$db findMaster edec_part] getHeight]]
set slot [expr {ceil(($partition_height + $channel_height) / 2.16) * 2.16}]
lassign [[[$block findInst u_part0] findITerm clk] getAvgXY] found gate_x
set gate_x [ord::dbu_to_microns $gate_x]
set east_left [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] xMax]]
set trunk_x [expr {($east_left + [ord::dbu_to_microns [$core xMax]]) / 2}]

# The partitions' registers at SS and FF, at their mean arrival from the
# clock pin. The tree balanced to the latest register (the view's
# max_clock_tree_path, 385.5 ps at SS on top-route-6, against a mean near
# 300) left the slots' registers late on the partitions' outputs, whose
# paths into u_gather and u_lane_out then missed hold by up to 85 ps at SS.
# The top's late arrivals carry the late derate, which the partition's
# arcs get at the top too.
source flow/top/partition_clock.tcl
set insertion [expr {$ocv_late * [partition_clock_arrival slow]}]
puts [format "clock: trunk at x %.3f um, gates at x %.3f um, slot %.2f um, partition registers %.1f ps at SS (derated), %.1f ps at FF" \
    $trunk_x $gate_x $slot $insertion [expr {$ocv_early * [partition_clock_arrival fast]}]]

# Height of a buffer in channel k, one row under the partition above
proc channel_y {index} {
    global core_bottom slot channel_height
    return [expr {$core_bottom + $index * $slot + $channel_height - 0.54}]
}

proc slot_of {inst} {
    global core_bottom slot
    lassign [$inst getLocation] x y
    set index [expr {int(floor(([ord::dbu_to_microns $y] - $core_bottom) / $slot))}]
    return [expr {max(0, min(7, $index))}]
}

# Place a clock buffer on a net and return the net it drives
set clock_buffers 0
proc clock_buffer {name master net x y} {
    global block db clock_buffers
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr clock_buffers
    return $output
}

# Move each partition's clock gate, and the register and gates that drive
# its enable, beside the partition's clock pin. Placed with the control
# block, the enable of u_cg_part7 crossed 800 um in one cycle (-399 ps).
# A cell that feeds several gates (the inverted test_mode) stays put.
proc enable_cone {term depth} {
    set cone {}
    set net [$term getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $cone
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        lappend cone $inst
        if {[regexp {DFF|SDF} [[$inst getMaster] getName]]} {
            continue
        }
        # Count no depth for the placement's buffers. Slot 7's enable
        # passed eleven of them on top-route-19, and at a depth of 12 its
        # register stayed in the control block.
        set next [expr {[string match BUF* [[$inst getMaster] getName]] ? $depth : $depth - 1}]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend cone {*}[enable_cone $input $next]
            }
        }
    }
    return $cone
}
set cones [dict create]
set uses [dict create]
for {set index 0} {$index < 8} {incr index} {
    set gate [$block findInst u_cg_part$index/u_icg]
    set cells [lsort -unique [concat [list $gate] [enable_cone [$gate findITerm ENA] 12]]]
    dict set cones $index $cells
    foreach cell $cells {
        dict incr uses $cell
    }
}

# Take out the buffers below a net, and their own buffers
proc take_out_buffers {net} {
    set buffers {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    set removed 0
    foreach buffer $buffers {
        set driven [[$buffer findITerm Y] getNet]
        if {[llength [$driven getBTerms]]} {
            continue
        }
        incr removed [take_out_buffers $driven]
        foreach term [$driven getITerms] {
            if {[$term getInst] ne $buffer} {
                $term disconnect
                $term connect $net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $driven
        incr removed
    }
    return $removed
}

# Buffer each scan input that the chains join straight to a flop, since
# buffer_ports ran before the chains were stitched
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {![string match scan_in* [$port getName]] || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![regexp {DFF|SDF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name port_buffer_[regsub -all {\W} [$port getName] _]
    [[lindex [[$port getNet] getITerms] 0] getInst] setDoNotTouch 1
    puts "clock: [$port getName] buffered"
}

# Place a cell beside a partition's clock gate
proc move_beside {cell index} {
    global gate_x
    if {[$cell getGroup] ne "NULL"} {
        [$cell getGroup] removeInst $cell
    }
    $cell setLocation [ord::microns_to_dbu [expr {$gate_x - 2.0}]] [ord::microns_to_dbu [channel_y $index]]
}

# Follow a pin's net back through buffers to its first other driver
proc driver_past_buffers {term} {
    while 1 {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set term [[$driver getInst] findITerm A]
    }
}

# Take out buffers left without loads
proc prune {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return
        }
        set driver $term
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return
    }
    set buffer [$driver getInst]
    set feed [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    prune $feed
}

# Feed a moved gate's reset input from the root of the core reset, which
# leaves the synchronizer in the middle of the column, rather than from
# the control block's branch at the south end. An inverter of the control
# block on the way is copied beside the gate.
set reset_copies 0
proc reset_from_root {gate index} {
    global block db reset_copies
    set root [$block findNet core_reset]
    foreach term [$gate getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set driver [driver_past_buffers $term]
        if {$driver eq ""} {
            continue
        }
        set net [$driver getNet]
        set inst [$driver getInst]
        if {$net eq $root} {
            set old [$term getNet]
            $term disconnect
            $term connect $root
            prune $old
            continue
        }
        if {![string match INV* [[$inst getMaster] getName]] || ![string match u_clock_enable/* [$inst getName]]} {
            continue
        }
        set feed [driver_past_buffers [$inst findITerm A]]
        if {$feed eq "" || [$feed getNet] ne $root} {
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] u_clock_enable/reset_near_$reset_copies]
        set output [odb::dbNet_create $block u_clock_enable/reset_near_net_$reset_copies]
        incr reset_copies
        [$copy findITerm A] connect $root
        [$copy findITerm Y] connect $output
        set old [$term getNet]
        $term disconnect
        $term connect $output
        prune $old
        move_beside $copy $index
        $copy setPlacementStatus PLACED
    }
}

# Move a register's synchronous reset gate along with it, when the gate
# feeds nothing else. Left in the control block, the gate of
# enable_near[7] took its input from the reset synchronizer in the middle
# of the column down to the south end and back up (-282.3 ps at SS after
# the tree's repair on top-route-20).
proc move_reset_gate {register index} {
    set chain {}
    set term [$register findITerm D]
    while 1 {
        set input [$term getNet]
        if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} {
            return {}
        }
        foreach term [$input getITerms] {
            if {[$term isOutputSignal]} {
                break
            }
        }
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend chain $inst
        set term [$inst findITerm A]
    }
    if {![string match u_clock_enable/* [$inst getName]] || [regexp {DFF|SDF} [[$inst getMaster] getName]]} {
        return {}
    }
    foreach buffer $chain {
        set feed [[$buffer findITerm A] getNet]
        set driven [[$buffer findITerm Y] getNet]
        set load [lindex [lsearch -all -inline -not [$driven getITerms] [$buffer findITerm Y]] 0]
        $load disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $driven
        $load connect $feed
    }
    move_beside $inst $index
    reset_from_root $inst $index
    return [list [$inst getName]]
}

dict for {index cells} $cones {
    set names {}
    foreach cell $cells {
        if {[dict get $uses $cell] > 1} {
            continue
        }
        # Take out the repair's buffers, which served the old places
        if {[string match BUF* [[$cell getMaster] getName]]} {
            set feed [[$cell findITerm A] getNet]
            set driven [[$cell findITerm Y] getNet]
            foreach term [$driven getITerms] {
                if {[$term getInst] ne $cell} {
                    $term disconnect
                    $term connect $feed
                }
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $driven
            continue
        }
        move_beside $cell $index
        lappend names [$cell getName]
        if {[regexp {DFF|SDF} [[$cell getMaster] getName]]} {
            lappend names {*}[move_reset_gate $cell $index]
        }
    }
    puts "clock: [join $names {, }] beside u_part$index/clk"
}

# Move each partition's clocked flag, and the inverter on its output,
# beside the gate too. The flag follows the gate's enable and goes to that
# slot's control link and the gather routers on either side. From the
# control block, part_clocked[4] reached u_gather4 500 um away in one
# cycle (-62.3 ps at SS on top-route-20). The placement's buffers on its
# old wires are taken out, and the repair below buffers the new ones.
for {set index 0} {$index < 8} {incr index} {
    set flags {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_clock_enable/part_clocked\\\\?\\\[$index\\\\?\\\]" [$inst getName]]} {
            lappend flags $inst
        }
    }
    if {[llength $flags] != 1} {
        error "clock: [llength $flags] registers for part_clocked\[$index\]"
    }
    set flag [lindex $flags 0]
    move_beside $flag $index
    set names [list [$flag getName] {*}[move_reset_gate $flag $index]]
    set output [[$flag findITerm QN] getNet]
    set removed [take_out_buffers $output]
    foreach term [$output getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match INV* [[$inst getMaster] getName]] \
                && [string match u_clock_enable/* [$inst getName]]} {
            move_beside $inst $index
            incr removed [take_out_buffers [[$inst findITerm Y] getNet]]
            lappend names [$inst getName]
        }
    }
    puts "clock: [join $names {, }] beside u_part$index/clk, $removed buffers taken out"
}
puts "clock: $reset_copies reset inverters copied beside the gates"

# Buffer the enables' new wires. test_mode is held by case analysis and
# repair leaves a constant net alone, so it is freed for this repair.
# The kept port buffers are freed for it, since a kept load stops
# repair_design (RSZ-3006).
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
repair_design
foreach inst $kept {
    $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports test_mode]

# Take every sink off the clock port's net
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach term [$port_net getITerms] {
    if {![$term isOutputSignal]} {
        lappend sinks $term
    }
}
foreach term $sinks {
    $term disconnect
}
puts "clock: [llength $sinks] sinks taken off [$port_net getName]"

# Trunk: a root beside the pin in channel 4, a spine buffer at the east
# column, then a binary tree up and down the east column with a repeater
# in every channel it passes, so that every tap sees six buffers and the
# same wire but for its last slot. Over the partitions, where M7 is the
# only vertical layer, the global router took the trunk's nets through
# the east column anyway, 100 um out of their way and 200 ps late.
set pin_y [channel_y 4]
set root [clock_buffer clock_root $trunk_root_buffer $port_net [expr {$core_left + 1.0}] $pin_y]
set spine [clock_buffer clock_spine $trunk_root_buffer $root $trunk_x $pin_y]
set lower [clock_buffer clock_trunk_3 $trunk_buffer $spine $trunk_x [channel_y 3]]
set upper [clock_buffer clock_trunk_5 $trunk_buffer $spine $trunk_x [channel_y 5]]
set lower [clock_buffer clock_trunk_2 $trunk_buffer $lower $trunk_x [channel_y 2]]
set upper [clock_buffer clock_trunk_6 $trunk_buffer $upper $trunk_x [channel_y 6]]
set branch [dict create]
dict set branch 1 [clock_buffer clock_branch_1 $trunk_buffer $lower $trunk_x [channel_y 1]]
dict set branch 3 [clock_buffer clock_branch_3 $trunk_buffer $lower $trunk_x [channel_y 3]]
dict set branch 5 [clock_buffer clock_branch_5 $trunk_buffer $upper $trunk_x [channel_y 5]]
dict set branch 7 [clock_buffer clock_branch_7 $trunk_buffer $upper $trunk_x [channel_y 7]]

# Taps: one per slot, from the branch in its own channel or the one above
set taps [dict create]
for {set index 0} {$index < 8} {incr index} {
    set feed [dict get $branch [expr {$index | 1}]]
    dict set taps $index [clock_buffer clock_tap_$index $tap_buffer $feed [expr {$gate_x + 1.0}] [channel_y $index]]
}

# At each tap the partition's clock gate, and delay lines that stand for
# the partition's insertion. The free registers of the west column, the
# channel and the east column each get a line that ends among them and
# roots their tree. On one line for the slot they spread over 117 ps.
# A further line roots the trees of the slot's clock gates, each of which
# then gets its own delay. On one line with the free registers the gated
# ones spread over 400 ps.
set east_edge [ord::dbu_to_microns [[[$block findInst u_part0] getBBox] xMax]]
proc region_of {inst} {
    global core_left west_column east_edge
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    if {$x < $core_left + $west_column} {
        return west
    } elseif {$x >= $east_edge} {
        return east
    }
    return channel
}
proc gated_registers {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] && [regexp {DFF|SDF} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]/CLK
        }
    }
    return $found
}

# Sort the sinks by slot and region
set members [dict create]
for {set index 0} {$index < 8} {incr index} {
    [[$block findInst u_cg_part$index/u_icg] findITerm CLK] connect [dict get $taps $index]
}
foreach term $sinks {
    set inst [$term getInst]
    if {[string match u_cg_part* [$inst getName]]} {
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend members "[slot_of $inst] gates_[region_of $inst]" $term
    } else {
        dict lappend members "[slot_of $inst] [region_of $inst]" $term
    }
}

# Run each line from its tap to the middle of its sinks
set lines [dict create]
set groups [dict create]
set roots {}
dict for {key terms} $members {
    lassign $key index kind
    set x_sum 0.0
    set y_sum 0.0
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        set x_sum [expr {$x_sum + [ord::dbu_to_microns $x]}]
        set y_sum [expr {$y_sum + [ord::dbu_to_microns $y]}]
    }
    set tap_x [expr {$gate_x + 1.0}]
    set tap_y [channel_y $index]
    set end_x [expr {$x_sum / [llength $terms]}]
    set end_y [expr {$y_sum / [llength $terms]}]
    # The gates sit in both columns, so their line stays at the tap
    if {[string match gates* $kind]} {
        set end_x $tap_x
        set end_y $tap_y
    }
    set gates [string match gates* $kind]
    set stages [expr {$gates ? 1 : $delay_stages}]
    set net [dict get $taps $index]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set net [clock_buffer clock_${kind}_${index}_$stage $delay_buffer $net \
            [expr {$tap_x + $share * ($end_x - $tap_x)}] [expr {$tap_y + $share * ($end_y - $tap_y)}]]
    }
    dict set lines $index $kind $net
    lappend roots [$net getName]
    set registers {}
    foreach term $terms {
        $term connect $net
        set inst [$term getInst]
        if {$gates} {
            set gated [[$inst findITerm GCLK] getNet]
            set gated_pins [gated_registers $gated]
            if {[llength $gated_pins]} {
                dict set groups [$inst getName] [list $index $gated_pins $kind]
                lappend roots [$gated getName]
            }
        } elseif {[regexp {DFF|SDF} [[$inst getMaster] getName]]} {
            lappend registers [$inst getName]/CLK
        }
    }
    if {!$gates} {
        dict set groups line_${index}_$kind [list $index $registers $kind]
    }
    puts [format "clock: slot %d, %s line to (%.1f, %.1f) um, %d sinks" $index $kind $end_x $end_y [llength $terms]]
}

# The slots' trees, the gates' trees and the APB clock's, by the tree
# builder
set pclk_net [[$block findBTerm pclk] getNet]
lappend roots [$pclk_net getName]

# The APB clock's gated nets too, since a net that is not listed gets no
# tree: the 43 registers behind one gate in u_apb reached 107.7 ps of
# clock slew at TT on top-route-3
foreach term [$pclk_net getITerms] {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend roots [$gated getName]
            puts "clock: [$inst getName]'s APB clock branch gets a tree"
        }
    }
}
# Legalize the cells moved beside the gates first. Left on one point, a
# few of them lost their clock pin's net in the tree builder without a
# message (enable_near[0], [3] and [4] on top-route-27).
detailed_placement

clock_tree_synthesis -clk_nets $roots \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stop on a clock pin that the tree left without a net
set unclocked {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
        lappend unclocked [$inst getName]
    }
}
if {[llength $unclocked]} {
    error "clock: [llength $unclocked] clock pins without a net after the tree: [join [lrange $unclocked 0 9] {, }]"
}

# Delay each line and gate until its registers meet the partition's, in
# passes that insert the buffers that the lead asks for at once
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
proc group_lead {name} {
    global insertion groups
    lassign [dict get $groups $name] index registers
    set gate [get_property [get_pins u_part$index/clk] arrival_max_rise]
    return [expr {$gate + $insertion - [mean_arrival $registers]}]
}
set stage_delay [expr {([get_property [get_pins clock_channel_0_$delay_stages/Y] arrival_max_rise] \
    - [get_property [get_pins clock_channel_0_1/A] arrival_max_rise]) / $delay_stages}]
proc insert_delay {input} {
    global block db delay_buffer added trims
    set feed [$input getNet]
    set delayed [odb::dbNet_create $block clock_trim_net_$added]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    set trim [odb::dbInst_create $block [$db findMaster $delay_buffer] clock_trim_$added]
    [$trim findITerm A] connect $feed
    [$trim findITerm Y] connect $delayed
    lassign [[$input getInst] getLocation] x y
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    lappend trims clock_trim_$added
    incr added
}
proc line_input {index kind} {
    global lines
    foreach term [[dict get $lines $index $kind] getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] findITerm A]
        }
    }
}
set added 0
set trims {}

# Delay the early taps to the latest partition. The odd taps sit beside
# their branch buffer and lead the even ones by about 25 ps.
set latest 0.0
for {set index 0} {$index < 8} {incr index} {
    set latest [expr {max($latest, [get_property [get_pins u_part$index/clk] arrival_max_rise])}]
}
for {set index 0} {$index < 8} {incr index} {
    set lead [expr {$latest - [get_property [get_pins u_part$index/clk] arrival_max_rise]}]
    set count [expr {int(floor($lead / $stage_delay + 0.5))}]
    for {set step 0} {$step < $count} {incr step} {
        insert_delay [[$block findInst clock_tap_$index] findITerm A]
    }
    puts [format "clock: tap %d, %.1f ps ahead of the latest, %d buffers" $index $lead $count]
}
estimate_parasitics -placement

set leads [dict create]
dict for {name group} $groups {
    dict set leads $name [group_lead $name]
}

# Lengthen each gate line by what all its gates lead by
set gate_leads [dict create]
dict for {name group} $groups {
    if {![string match line_* $name]} {
        dict lappend gate_leads [list [lindex $group 0] [lindex $group 2]] [dict get $leads $name]
    }
}
dict for {key line_leads} $gate_leads {
    set count [expr {int(floor([tcl::mathfunc::min {*}$line_leads] / $stage_delay))}]
    for {set step 0} {$step < $count} {incr step} {
        insert_delay [line_input {*}$key]
    }
    puts "clock: slot [lindex $key 0], [lindex $key 1] line lengthened by $count buffers"
}
estimate_parasitics -placement

# Then each register line and gate on its own, the buffers' delay measured
# after each pass
for {set pass 0} {$pass < 5} {incr pass} {
    set inserted 0
    dict for {name group} $groups {
        set count [expr {int(floor([group_lead $name] / $stage_delay + 0.5))}]
        for {set step 0} {$step < $count} {incr step} {
            if {[string match line_* $name]} {
                insert_delay [line_input [lindex $group 0] [lindex $group 2]]
            } else {
                insert_delay [[$block findInst $name] findITerm CLK]
            }
            incr inserted
        }
    }
    estimate_parasitics -placement
    if {[llength $trims]} {
        set total 0.0
        foreach trim $trims {
            set total [expr {$total + [get_property [get_pins $trim/Y] arrival_max_rise] - [get_property [get_pins $trim/A] arrival_max_rise]}]
        }
        set stage_delay [expr {$total / [llength $trims]}]
    }
    puts [format "clock: pass %d, %d delay buffers, %.1f ps each" $pass $inserted $stage_delay]
    if {$inserted == 0} {
        break
    }
}
dict for {name group} $groups {
    puts [format "clock: %s, slot %d, %d registers, %.1f ps ahead of the partition, then %.1f ps" \
        $name [lindex $group 0] [llength [lindex $group 1]] [dict get $leads $name] [group_lead $name]]
}
puts "clock: $clock_buffers trunk and line buffers, $added delay buffers"

# Report each slot's arrivals at SS and FF against its partition's
set insertion_fast [expr {$ocv_early * [partition_clock_arrival fast]}]
for {set index 0} {$index < 8} {incr index} {
    set late {}
    set early {}
    set pins {}
    dict for {name group} $groups {
        if {[lindex $group 0] == $index} {
            lappend pins {*}[lindex $group 1]
        }
    }
    foreach pin $pins {
        lappend late [get_property [get_pins $pin] arrival_max_rise]
        lappend early [get_property [get_pins $pin] arrival_min_rise]
    }
    set gate [get_pins u_part$index/clk]
    set tap [get_pins clock_tap_$index/Y]
    puts [format "clock: slot %d, tap %.1f/%.1f ps, partition registers %.1f/%.1f ps, slot registers %.1f to %.1f (mean %.1f) at SS, %.1f to %.1f (mean %.1f) at FF" \
        $index [get_property $tap arrival_max_rise] [get_property $tap arrival_min_rise] \
        [expr {[get_property $gate arrival_max_rise] + $insertion}] [expr {[get_property $gate arrival_min_rise] + $insertion_fast}] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}
