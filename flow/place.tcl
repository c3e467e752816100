# Placement
set level $::env(LEVEL)
source flow/$level/settings.tcl
set input_db $build_dir/6_pdn.odb
source flow/load.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Buffer the ports, so that repair also reaches nets driven by an input.
# buffer_ports skips inputs under case analysis (test_mode), so those get
# a buffer of their own.
buffer_ports
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
    }
    if {[get_clocks -quiet [$port getName]] ne ""} {
        continue
    }
    set name [$net getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $name] -buffer_name port_buffer_[regsub -all {\W} [$port getName] _]
    puts "place: [$port getName] buffered"
}

# The partitions' timing views carry their clock insertion in every arc.
# Until the tree exists, the top's registers get the partitions' mean
# register arrival as latency, which the tree will give them when it
# balances them against the partitions.
if {$level eq "top"} {
    source flow/top/partition_clock.tcl
    set insertion [partition_clock_arrival slow]
    set top_registers {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */CLK]] {
        if {![string match u_part* [get_full_name $pin]]} {
            lappend top_registers $pin
        }
    }
    set_clock_latency $insertion $top_registers
    puts "place: [llength $top_registers] top register clock pins at the partitions' $insertion ps"
}

# Place globally, timing driven
global_placement -timing_driven -density $place_density
write_db $build_dir/7_global.odb

# Move the top's configuration bus stages to their channels
if {$level eq "top"} {
    source flow/top/stages.tcl
}

# Stitch the scan chains
source flow/stitch.tcl

# Repair slew, capacitance and fanout, then setup
# test_mode is static and held by case analysis, and repair leaves a
# constant net alone, so it is freed for the slew repair alone
estimate_parasitics -placement
set static_ports [get_ports -quiet test_mode]
if {$level eq "top"} {
    unset_case_analysis $static_ports
}
set_max_fanout $max_fanout [current_design]
repair_design
if {$level eq "top"} {
    set_case_analysis 0 $static_ports
}

# Keep the port buffers from here on. The setup repair removes buffers it
# finds on a path (RSZ-0059) and took scan_in[1]'s on part-route-3, which
# left that port meeting logic directly. repair_design runs before, since
# a kept load stops it (RSZ-3006).
set kept 0
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "place: $kept port buffers kept from removal and resizing"

repair_timing -setup -repair_tns 100

# Return SLVT cells with slack to spare to LVT, then repair again with
# SLVT barred. Repair alone left about 29% SLVT, over the limit of 28%.
set db [ord::get_db]
set returned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
        continue
    }
    set slack 1e9
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$slack > $vt_return_slack && $twin ne "NULL" && [$inst swapMaster $twin]} {
        incr returned
    }
}
puts "place: $returned SLVT cells returned to LVT"
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect

# Let every cell that placement left inside a fence join its group, since
# the legalizer keeps other cells out of it
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]
                && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $group addInst $inst
            }
        }
    }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report at the slow corner
estimate_parasitics -placement
report_design_area
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "place: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/8_place.odb
