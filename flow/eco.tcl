# Timing ECO on the routed block
set level $::env(LEVEL)
source flow/$level/settings.tcl
# A round reads the database named by ECO_INPUT and writes ECO_OUTPUT,
# both in the level's build folder, so that a second round can follow
# the first on its routed result
set input_db $build_dir/$::env(ECO_INPUT)
set round [file rootname $::env(ECO_OUTPUT)]
set routed_spef $build_dir/${round}_routed.spef

# Find the database instance of a cell named as the timer names it. A clock
# buffer named after a net in a module (clkbuf_1_0__f_u_ctx_mac/_14642_ on
# part-route-13) holds an escaped slash in the database, where findInst
# with the timer's name finds nothing.
proc find_inst {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        return NULL
    }
    return [sta::sta_to_db_inst $cell]
}

# Name the copy that takes a clock buffer's farther loads, without the
# module separator that such a buffer's name can hold
proc split_name {name} {
    return [string map {/ _ \\ {}} $name]_split
}

# Extract the routed wires in a session of their own. Extraction rewrites
# every wire of the database, so the session that repairs and routes
# extracts only after it has written its database.
if {[info exists ::env(ECO_EXTRACT)]} {
    read_db $input_db
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $routed_spef
    exit
}

# List the clock buffers whose register pins break the clock slew limit,
# in a session with the typical corner alone, where sign-off judges clock
# slew. Each such buffer is sized up a step at a time on the extracted
# wires until its pins meet the target. One that is at the largest size
# and still over the limit itself is split in the repair session: a copy
# of it takes the farther half of its loads. On part-route-5 a BUFx8 leaf
# with 16 registers went from 62.8 ps to 57.9 ps as a BUFx12f, but read
# 61.4 ps as a BUFx16f once its net was routed again, and 60.1 ps as a
# BUFx24, so its wire and not its drive sets its slew. The sized buffers
# are written out with the database for the repair session, with the
# wires as extracted.
set upsize_file $build_dir/${round}_clock_upsize.txt
# A split buffer's copy stands beside it, fed from its input, unless the
# level says otherwise. Put behind it on part-route-13, the copy of
# clkbuf_4_11_0_clk_regs delayed five of its leaf buffers by 38.7 ps, and
# the worst path, launched from u_ctx_fetch/_6177_ behind one of them,
# went from -18.5 to -30.4 ps. The split session below puts its buffers
# in front of loads across a partition (slew_split_buffer).
foreach {name default} {clock_split_parallel 1 eco_slew_margin 0 slew_split_buffer BUFx6f_ASAP7_75t_R} {
    if {![info exists $name]} {
        set $name $default
    }
}
set clock_db $build_dir/${round}_clock.odb
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
    set library_corners {TT}
    set clock_tree_built 1
    source flow/load.tcl
    read_spef $routed_spef
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set steps [dict create \
        BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
        BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L \
        ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R]
    proc worst_clock_slews {} {
        set worst [dict create]
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            set slew [get_property $pin slew_max_rise]
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {[llength $driver] != 1} {
                continue
            }
            set inst [get_full_name [get_cells -of_objects $driver]]
            if {![dict exists $worst $inst] || [dict get $worst $inst] < $slew} {
                dict set worst $inst $slew
            }
        }
        return $worst
    }
    # Find the farther half of a buffer's loads and the middle of them,
    # for the repair session to move to a buffer of their own
    proc far_loads {name} {
        set inst [find_inst $name]
        lassign [$inst getLocation] x y
        set loads {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                break
            }
        }
        foreach term [[$output getNet] getITerms] {
            if {[$term getInst] eq $inst} {
                continue
            }
            lassign [[$term getInst] getLocation] load_x load_y
            lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] \
                [[$term getInst] getName]/[[$term getMTerm] getName] $load_x $load_y]
        }
        set loads [lsort -integer -decreasing -index 0 $loads]
        set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
        set x_sum 0
        set y_sum 0
        set pins {}
        foreach load $far {
            lassign $load distance pin load_x load_y
            lappend pins $pin
            incr x_sum $load_x
            incr y_sum $load_y
        }
        puts "eco: clock buffer $name to be split, [llength $far] of [llength $loads] loads to a buffer of their own"
        return [list [ord::dbu_to_microns [expr {$x_sum / [llength $far]}]] \
            [ord::dbu_to_microns [expr {$y_sum / [llength $far]}]] $pins]
    }
    set changed {}
    set split {}
    set splits [dict create]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set over 0
        dict for {inst slew} [worst_clock_slews] {
            if {$slew <= $clock_slew_target || $inst in $split} {
                continue
            }
            incr over
            set master [get_property [get_cells $inst] ref_name]
            if {![dict exists $steps $master]} {
                puts "eco: clock buffer $inst ($master) at [format %.1f $slew] ps has no larger size"
                # A clock gate driving a partition's clock pin has one load
                # and can't be split. A copy put behind the buffer is not
                # split again: split so in each of top-route-24's three
                # rounds, the channel-0 leaf put its first copy behind the
                # second, and the port register
                # u_cfg_bus/u_stage0/out_data[26] 23.8 ps later, 67.0 ps
                # from the port registers' mean at SS. A copy beside the
                # buffer (clock_split_parallel) may be split again.
                set split_before [expr {!$clock_split_parallel && [llength [get_cells -quiet [split_name $inst]*]]}]
                if {$slew > $clock_slew_limit && !$split_before && [llength [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $inst] -filter "direction==output"]] -filter "direction==input"]] > 1} {
                    lappend split $inst
                    dict set splits $inst [far_loads $inst]
                }
                continue
            }
            set bigger [dict get $steps $master]
            puts "eco: clock buffer $inst at [format %.1f $slew] ps, $master to $bigger"
            replace_cell [get_cells $inst] [lindex [get_lib_cells */$bigger] 0]
            lappend changed $inst
        }
        if {$over == 0} {
            break
        }
    }
    # With clock_split_parallel the copy stands beside the buffer, driven
    # from the buffer's own input, so that its loads keep their arrival
    # and a later split makes no chain. It is made here, in the database
    # that the repair session reads: made there after the extracted wires
    # were read, the estimator held the edited nets as pending and the
    # next insert_buffer stopped (EST-0104). Its net takes the buffer's
    # guides, as the incremental global routing wants guides on every net.
    proc make_copy {name x y pins} {
        global block
        set inst [find_inst $name]
        set copy_name [split_name $name]
        for {set suffix 1} {[$block findInst $copy_name] ne "NULL"} {incr suffix} {
            set copy_name [split_name $name]_$suffix
        }
        set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
        $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        set copy_net [odb::dbNet_create $block ${copy_name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm Y] connect $copy_net
        foreach guide [[[$inst findITerm Y] getNet] getGuides] {
            odb::dbGuide_create $copy_net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
        }
        foreach pin $pins {
            set separator [string last / $pin]
            set load [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
            if {$load eq "NULL"} {
                error "eco: load $pin of $name not found"
            }
            set term [$load findITerm [string range $pin [expr {$separator + 1}] end]]
            $term disconnect
            $term connect $copy_net
        }
        puts "eco: clock buffer $name split, [llength $pins] loads to $copy_name beside it"
        return $copy_name
    }
    set out [open $upsize_file w]
    foreach inst [lsort -unique $changed] {
        puts $out [list size $inst]
    }
    dict for {inst split} $splits {
        if {$clock_split_parallel} {
            puts $out [list copy [make_copy $inst {*}$split] $inst]
        } else {
            puts $out [list split $inst {*}$split]
        }
    }
    close $out
    write_db $clock_db
    exit
}

# Give the loads over the slew target that lie across a partition from
# their driver a buffer chain of their own, in a session of its own on the
# clock session's database with the routed wires at SS, for a level with
# its own guides over M7 (route_guides). The global router takes such a
# load round the partition on the low layers, and guides over M7 are
# made for two-pin nets only. A first buffer beside the driver takes
# the net's such loads behind the same partitions; a single load hangs on
# it, a group gets a second buffer among them, so that the net that
# crosses has two pins. The new cells are listed for the repair session,
# which places them with the other new cells and routes their nets. They
# are kept as the port buffers are, so that no setup repair takes them
# out again.
if {[info exists ::env(ECO_SLEW_SPLIT)]} {
    set library_corners {SS}
    set clock_tree_built 1
    set input_db $clock_db
    source flow/load.tcl
    read_spef $routed_spef
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set split_master [[ord::get_db] findMaster $slew_split_buffer]

    # The partitions' spans, and a y that counts a partition's pin at
    # that partition's nearer edge
    set parts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend parts [list [$box yMin] [$box yMax]]
        }
    }
    proc term_point {term} {
        set inst [$term getInst]
        set box [$inst getBBox]
        lassign [$term getAvgXY] found x y
        if {!$found} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[[$inst getMaster] isBlock]} {
            set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] : [$box yMax]}]
        }
        return [list $x $y]
    }
    # The partitions that lie wholly between two heights, as one key
    proc parts_between {y1 y2} {
        global parts
        set low [expr {min($y1, $y2)}]
        set high [expr {max($y1, $y2)}]
        set found {}
        foreach part $parts {
            lassign $part py0 py1
            if {$py0 >= $low && $py1 <= $high} {
                lappend found $py0
            }
        }
        return [lsort -integer $found]
    }
    # A new buffer at a place, on the given input net, driving a new net
    # that takes that net's guides, as incremental global routing wants
    # guides on every net
    proc new_buffer {name x y input_net} {
        global block split_master
        set inst [odb::dbInst_create $block $split_master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input_net
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType SIGNAL
        [$inst findITerm Y] connect $net
        foreach guide [$input_net getGuides] {
            odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
        }
        return $inst
    }
    # A place outside every partition: a point inside one moves to the
    # nearer of its south and north edges, a row's height out
    proc outside_parts {x y} {
        global block
        set row [ord::microns_to_dbu 0.27]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $row : [$box yMax] + $row}]
            }
        }
        return [list $x $y]
    }

    set target [expr {$eco_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
    set_max_transition $target [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 1e6 [current_design]

    # Group the loads over the target by net and by the partitions between
    # them and their driver
    set groups [dict create]
    foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1 || [get_property $found direction] ne "input"} {
            continue
        }
        set load [sta::sta_to_db_pin $found]
        if {$load eq "NULL"} {
            continue
        }
        set net [$load getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
            || [llength [$net getITerms]] < 3} {
            continue
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [term_point $driver] driver_x driver_y
        lassign [term_point $load] load_x load_y
        set between [parts_between $driver_y $load_y]
        if {[llength $between] == 0} {
            continue
        }
        dict lappend groups [list [$net getName] $between] [list $load $load_x $load_y]
    }

    set out [open $upsize_file a]
    set count 0
    dict for {key loads} $groups {
        lassign $key net_name between
        set net [$block findNet $net_name]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        lassign [outside_parts {*}[term_point $driver]] x y
        set name slew_split_${round}_$count
        set first [new_buffer $name $x $y $net]
        puts $out [list new $name]
        set target_net [[$first findITerm Y] getNet]
        if {[llength $loads] > 1} {
            set x_sum 0
            set y_sum 0
            foreach load $loads {
                incr x_sum [lindex $load 1]
                incr y_sum [lindex $load 2]
            }
            lassign [outside_parts [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]] load_x load_y
            set second [new_buffer ${name}_far $load_x $load_y $target_net]
            puts $out [list new ${name}_far]
            set target_net [[$second findITerm Y] getNet]
        }
        set names {}
        foreach load $loads {
            set term [lindex $load 0]
            $term disconnect
            $term connect $target_net
            lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        puts "eco: [llength $loads] loads of $net_name across [llength $between] partitions from its driver [[$driver getInst] getName] to $name: [join $names {, }]"
        incr count
    }
    close $out
    # Kept once connected, since a kept cell's pins can't be connected
    foreach inst [$block getInsts] {
        if {[string match slew_split_${round}_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts "eco: $count nets split for loads across a partition"
    write_db $clock_db
    exit
}

# Report a step with the minutes since the start
set start [clock seconds]
proc progress {text} {
    global start
    puts [format "eco: %4.1f min, %s" [expr {([clock seconds] - $start) / 60.0}] $text]
}
progress "extracting $input_db"
exec env ECO_EXTRACT=1 openroad -exit -no_splash -threads [thread_count] [info script] >@ stdout 2>@ stderr

progress "sizing clock buffers for clock slew at TT"
exec env ECO_CLOCK_SLEW=1 openroad -exit -no_splash -threads [thread_count] [info script] >@ stdout 2>@ stderr
if {[info exists route_guides]} {
    progress "splitting nets for loads across a partition"
    exec env ECO_SLEW_SPLIT=1 openroad -exit -no_splash -threads [thread_count] [info script] >@ stdout 2>@ stderr
}

set input_db $clock_db
set library_corners {SS FF}
set clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Give each corner the extracted wires. A read without -corner leaves the
# fast corner on the placement estimates.
proc read_wires {spef} {
    global library_corners
    foreach corner $library_corners {
        read_spef -corner $corner $spef
    }
}

# Measure the worst setup and hold slack of each corner (ps)
proc worst_slacks {} {
    global library_corners
    set slacks {}
    foreach corner $library_corners {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            dict set slacks "$check $corner" [format %.1f [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]]
        }
    }
    return $slacks
}

read_wires $routed_spef
set before [worst_slacks]
dict for {name slack} $before {
    progress "worst $name slack $slack ps"
}

# Record each cell's master and place, and each signal net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set old_pins [$net getName] [net_pins $net]
    }
}

# Record the routed nets' guides, which the top's routing followed
set old_guides [dict create]
if {$global_router eq "cugr"} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isConnectedToTerm] [$guide isJumper]]
        }
        dict set old_guides [$net getName] $guides
    }
}

# Take out the fillers, if a filled database was given
remove_fillers

# The clock buffers sized up by the typical corner's session, which the
# list of old cells already shows at their new size, and those to split
set upsized {}
set splits {}
set copies {}
set new_cells {}
set upsize_in [open $upsize_file]
foreach line [split [read $upsize_in] \n] {
    switch -- [lindex $line 0] {
        size { lappend upsized [lindex $line 1] }
        split { lappend splits [lrange $line 1 end] }
        copy { lappend copies [lrange $line 1 2] }
        new { lappend new_cells [lindex $line 1] }
    }
}
close $upsize_in
progress "[llength $upsized] clock buffers sized up for clock slew"

# A copy made beside its buffer by the typical corner's session is new
# here, and so are the nets of both: they are routed again with the
# rest, and the copy is placed with the new cells
foreach pair $copies {
    lassign $pair copy_name name
    dict unset old_cells $copy_name
    foreach inst_name $pair {
        foreach iterm [[find_inst $inst_name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict unset old_pins [$net getName]
            }
        }
    }
    progress "clock buffer $name split, its farther loads to $copy_name beside it"
}

# The buffers that the split session put in front of loads across a
# partition are new here too, and so are the nets of their pins
foreach name $new_cells {
    dict unset old_cells $name
    foreach iterm [[find_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict unset old_pins [$net getName]
        }
    }
}
progress "[llength $new_cells] buffers new from the split session"

# Follow the repairs with incremental global routing, and load its routes
# from the guides in the database. The repairs estimate the nets they
# change from those routes, and without them setup repair stopped on the
# first net it changed (RSZ-0074).
global_route -start_incremental
if {![grt::have_routes]} {
    error "eco: $input_db has nets without guides"
}

# Give the farther loads of each buffer to split a copy of it among
# them. insert_buffer puts it behind the buffer, so those loads get one
# buffer's delay more, which the repairs below see.
foreach split $splits {
    lassign $split name x y pins
    set inst [find_inst $name]
    set master [[$inst getMaster] getName]
    set net [get_nets -of_objects [get_pins $name/Y]]

    # Find the pins one by one. Given the list at once, get_pins found
    # none of the escaped names, and top-route-20's split moved one of
    # eight loads (77.7 ps of clock slew at TT stayed).
    set load_pins {}
    foreach pin $pins {
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1} {
            error "eco: load $pin of $name not found"
        }
        lappend load_pins $found
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net $net -load_pins $load_pins \
        -location [list $x $y] -buffer_name [split_name $name] -net_name [split_name $name]_net
    progress "clock buffer $name split, [llength $pins] loads to [split_name $name]"
}

# Trim the top's clock lines on the extracted wires. The tree stage tunes
# each slot's lines on placement estimates so that their registers meet
# the partition's mean register arrival. Routed, they missed it by -81 to
# +58 ps at SS (top-route-18), which the port skew and the paths between
# a slot and its partition pay for. The lines start at the tap without
# delay buffers of their own to take out, so a slot whose latest line is
# late gets delay buffers in front of its partition's clock gate, and
# then each line that is early gets them at its input.
if {$level eq "top" && [$block findInst clock_tap_0] ne "NULL"} {
    source flow/top/partition_clock.tcl
    set insertion [expr {$ocv_late * [partition_clock_arrival slow]}]
    proc line_registers {net} {
        set found {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {DFF|SDF} $master]} {
                lappend found [$inst getName]/CLK
            } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found {*}[line_registers [$output getNet]]
                    }
                }
            }
        }
        return $found
    }
    proc mean_arrival {pins} {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        return [expr {$total / [llength $pins]}]
    }
    set retrims 0
    proc delay_pin {name x y count} {
        global retrims delay_buffer
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_buffer] 0] \
                -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_retrim_$retrims -net_name clock_retrim_net_$retrims
            incr retrims
        }
    }

    # Measure the delay of the tree stage's own delay buffers
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match clock_trim_* [$inst getName]]} {
            set name [$inst getName]
            set total [expr {$total + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
            incr count
        }
    }
    set stage_delay [expr {$total / $count}]
    progress [format "clock lines: %d delay buffers of %.1f ps" $count $stage_delay]

    proc line_leads {index} {
        global block insertion delay_stages
        set target [expr {[get_property [get_pins u_part$index/clk] arrival_max_rise] + $insertion}]
        set leads [dict create]
        foreach kind {west channel east gates_west gates_channel gates_east} {
            set stages [expr {[string match gates* $kind] ? 1 : $delay_stages}]
            set last [$block findInst clock_${kind}_${index}_$stages]
            if {$last eq "NULL"} {
                continue
            }
            set registers [line_registers [[$last findITerm Y] getNet]]
            if {[llength $registers] > 0} {
                dict set leads $kind [expr {$target - [mean_arrival $registers]}]
            }
        }
        return $leads
    }
    proc delay_lines {index leads} {
        global block stage_delay
        dict for {kind lead} $leads {
            set steps [expr {max(0, int(floor($lead / $stage_delay + 0.5)))}]
            set first [$block findInst clock_${kind}_${index}_1]
            lassign [$first getLocation] x y
            delay_pin [$first getName]/A $x $y $steps
            progress [format "clock line %s %d: %.1f ps ahead of u_part%d, %d delay buffers" $kind $index $lead $index $steps]
        }
    }
    for {set index 0} {$index < 8} {incr index} {
        set leads [line_leads $index]
        set latest [tcl::mathfunc::min 0.0 {*}[dict values $leads]]
        set gate_steps [expr {int(floor(-$latest / $stage_delay + 0.5))}]
        set gate [$block findInst u_cg_part$index/u_icg]
        lassign [$gate getLocation] x y
        delay_pin u_cg_part$index/u_icg/CLK $x $y $gate_steps
        progress "clock line gate $index: $gate_steps delay buffers"

        # Measure again after the gate's buffers, whose delay on the gate's
        # pin differs from the lines' own
        delay_lines $index [line_leads $index]
        delay_lines $index [line_leads $index]
    }

    # Then delay the early slots' taps to the latest slot, for the paths
    # between slots (the core reset from slot 3 into slot 5's clock
    # enable was launched 97 ps after its capture on top-route-18)
    set targets {}
    for {set index 0} {$index < 8} {incr index} {
        lappend targets [get_property [get_pins u_part$index/clk] arrival_max_rise]
    }
    set latest [tcl::mathfunc::max {*}$targets]
    for {set index 0} {$index < 8} {incr index} {
        set steps [expr {int(floor(($latest - [lindex $targets $index]) / $stage_delay + 0.5))}]
        set tap [$block findInst clock_tap_$index]
        lassign [$tap getLocation] x y
        delay_pin clock_tap_$index/A $x $y $steps
        progress [format "clock tap %d: %.1f ps ahead of the latest slot, %d delay buffers" $index [expr {$latest - [lindex $targets $index]}] $steps]
    }
    progress "clock lines: $retrims delay buffers added"

    # Read the port budgets again, so that their reference register is
    # the one nearest the mean arrival of the trimmed clocks. Chosen
    # before the trims, it left top-route-20's hold repair measuring the
    # inputs against another register than sign-off's (-24.1 ps at FF on
    # 241 inputs, most of them into slots 1 to 3).
    source constraints/${design}_ports.sdc
    set reference [at_mean_arrival clk]
    progress "port budgets against [get_full_name [lindex $reference 3]]"
}

# Keep the port buffers, and the buffers of the split session, out of the
# setup repairs. Kept, they stop repair_design
# (RSZ-3006) and hold repair (RSZ-3009) on a net whose load is one of them.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
    }
}
proc keep_port_buffers {keep} {
    global kept
    foreach inst $kept {
        $inst setDoNotTouch $keep
    }
}

# Repair slew and load on the extracted wires. A level may keep a margin
# (eco_slew_margin, percent of the limit): the nets that the round routes
# again come out a little slower than the estimates that repair them, and
# on top-route-24's third round four pins ended up to 18 ps over the limit.
set_max_fanout $max_fanout [current_design]
keep_port_buffers 0
repair_design -slew_margin $eco_slew_margin
keep_port_buffers 1

# Size up, a step at a time, the inverter or buffer that drives a pin
# still over the target on the extracted wires. repair_design finds such
# a pin there but judges its repair on estimated wires: on top-route-24
# and -25 it left INVx1 u_gather0/_155_ driving 84 um of channel wire
# (19.9 fF) into u_part1/ga_wsrv_row[2], 0.337 ns of slew at SS against
# 0.32, in every round.
if {[info exists eco_slew_limit]} {
    set ladders {
        INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
        BUF {x2 x3 x4 x5 x6f x8 x10 x12f x16f x24}
    }
    # The target holds for the search alone, as a design-wide limit
    set target [expr {$eco_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
    set_max_transition $target [current_design]
    for {set pass 1} {$pass <= 4} {incr pass} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set drivers {}
        foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
            set found [get_pins -quiet $pin]
            if {[llength $found] != 1} {
                continue
            }
            set net [get_nets -quiet -of_objects $found]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] == 1 && [get_cells -quiet -of_objects $driver] ne ""} {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set sized 0
        foreach name [dict keys $drivers] {
            set inst [find_inst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(INV|BUF)(x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> family size suffix]} {
                continue
            }
            set ladder [dict get $ladders $family]
            set step [lsearch -exact $ladder $size]
            if {$step < 0 || $step == [llength $ladder] - 1} {
                continue
            }
            set bigger ${family}[lindex $ladder [expr {$step + 1}]]_$suffix
            replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
            puts "eco: $name driving a pin over [format %.0f $target] ps, $master to $bigger"
            incr sized
        }
        if {$sized == 0} {
            break
        }
    }

    # A pin still over the target whose driver is the ladder's largest
    # buffer or inverter gets a buffer of its own beside it, which takes
    # every load over the target off the long net. On top-route-42 the
    # BUFx24 wire11255, sized up to the ladder's end in an earlier round,
    # drove 160 um of wire from channel 0 to three loads in the west
    # column, and two of them read 0.3317 and 0.3299 ns at FF in sign-off
    # after the fourth round, against 0.32.
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set far [dict create]
    foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1 || [get_property $found direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $found]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [get_cells -quiet -of_objects $driver] eq ""} {
            continue
        }
        set inst [find_inst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL"} {
            continue
        }
        set output [$inst findITerm [regsub {.*/} [get_full_name $driver] {}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set db_net [$output getNet]
        if {[$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)(x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> family size suffix]
            || $size ne [lindex [dict get $ladders $family] end]} {
            continue
        }
        set load [find_inst [get_full_name [get_cells -of_objects $found]]]
        if {$load eq "NULL"} {
            continue
        }
        set iterm [$load findITerm [regsub {.*/} [get_full_name $found] {}]]
        if {$iterm ne "NULL"} {
            dict lappend far [$db_net getName] $iterm
        }
    }
    set count 0
    set buffer_master [[ord::get_db] findMaster $slew_split_buffer]
    dict for {name iterms} $far {
        set iterms [lsort -unique $iterms]
        set net [$block findNet $name]
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        incr count
        set inst [odb::dbInst_create $block $buffer_master slew_buffer_${round}_$count]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block slew_buffer_${round}_${count}_net]
        $new_net setSigType SIGNAL
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $new_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $new_net
        }
        $inst setDoNotTouch 1
        lappend kept $inst
        puts "eco: $name: [llength $iterms] loads over [format %.0f $target] ps to [$inst getName] beside them"
    }
    progress "$count buffers for loads over the slew target beyond the largest driver"
    # No design-wide limit is left behind: the kit's pins keep their own,
    # and the ports had none
    set_max_transition 1e6 [current_design]
}

# Repair setup on every failing endpoint, with a margin for the wires
# that the repairs themselves change
set setup_margin [dict get $eco_setup_margin $round]
if {[dict get $eco_setup_repair $round]} {
    # Hold the test inputs at their functional values here. Left free, the
    # top's scan enable paths into the APB registers, which only the flow
    # times, took the whole repair of its first round.
    if {[info exists eco_setup_case]} {
        foreach {port value} $eco_setup_case {
            set_case_analysis $value [get_ports $port]
        }
    }
    # A level routed by FastRoute keeps every buffer after its first round
    # unless its settings say otherwise. On part-route-12's first round's
    # database, the second round's repair removed 5 buffers and the
    # incremental global routing update then stopped with an edge usage of
    # 65,535 (GRT-0228, a count below zero). The same round without buffer
    # removal updated its routes.
    if {![info exists eco_buffer_removal] && $global_router ne "cugr"} {
        set eco_buffer_removal [dict create $round [expr {$::env(ECO_INPUT) eq "11_route.odb"}]]
    }
    set removal {}
    if {[info exists eco_buffer_removal] && ![dict get $eco_buffer_removal $round]} {
        set removal -skip_buffer_removal
    }
    # A net that the repair changes can come back from the incremental
    # global routing without a route to its pins, and the repair then stops
    # (RSZ-0074 in part-route-11's second round, on u_ctx_fetch/_0469_,
    # in its first move). Sizing and swaps keep every net's pins, so the
    # repair is run again with those moves alone.
    set repair_log ""
    if {[catch {tee -variable repair_log [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$removal]} error]} {
        if {![string match *RSZ-0074* $repair_log]} {
            error $error
        }
        puts "eco: setup repair stopped ($error), repeated with sizing and swaps only"
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
            -skip_gate_cloning
    }
    if {[info exists eco_setup_case]} {
        foreach {port value} $eco_setup_case {
            unset_case_analysis [get_ports $port]
        }
    }
}

# Delay the clock of each register that is still short of the margin,
# where the paths that it launches have room for the buffer's delay. On
# part-route-6 the last endpoint (u_ctx_mac/fs1_low[51]) was clocked 93 ps
# ahead of the fetch register that launches its path, with its cells
# already SLVT, and every round of repair lost its gain to the new wires.
set skew_buffer [dict get $eco_capture_delay $round]
if {$skew_buffer ne ""} {
    # Read the endpoints off the paths first: the path objects go stale
    # once timing is queried or changed
    set short {}
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
        lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set chosen {}
    foreach {endpoint_name slack} $short {
        set endpoint [get_pins $endpoint_name]
        set register [get_full_name [get_cells -of_objects $endpoint]]
        set clock_pin [get_pins -quiet $register/CLK]
        if {[llength $clock_pin] != 1} {
            continue
        }
        set launch_slack 1e6
        foreach pin [get_pins -quiet [list $register/Q $register/QN]] {
            set launch_slack [expr {min($launch_slack, [get_property $pin slack_max])}]
        }
        if {$launch_slack < $setup_margin + $capture_delay_room} {
            puts "eco: $register short by [format %.1f [expr {$setup_margin - $slack}]] ps, its own paths have [format %.1f $launch_slack] ps, left"
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getLocation] x y
        lappend chosen [list $register [get_full_name $clock_pin] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $launch_slack]
    }
    set delayed 0
    foreach register $chosen {
        lassign $register name clock_pin x y launch_slack
        set clock_pin [get_pins $clock_pin]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$skew_buffer] 0] \
            -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -location [list $x $y] \
            -buffer_name clock_skew_$delayed -net_name clock_skew_net_$delayed
        puts "eco: $name clocked later through clock_skew_$delayed, its own paths had [format %.1f $launch_slack] ps"
        incr delayed
    }
    progress "$delayed registers clocked later"
}

# Repair hold at both corners with RVT buffers. Hold repair stops with an
# error at its buffer limit, and what it leaves shows in the report below.
set_dont_use [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]
keep_port_buffers 0
set round_hold_margin [expr {[info exists eco_hold_margin] ? [dict get $eco_hold_margin $round] : $hold_margin}]
if {[catch {repair_timing -hold -hold_margin $round_hold_margin -max_buffer_percent $hold_buffer_percent} error]} {
    puts "eco: hold repair stopped: $error"
}
keep_port_buffers 1
unset_dont_use [get_lib_cells */*_ASAP7_75t_L]

# Sort the cells into added, resized and unchanged. A change of Vt keeps
# the footprint and pins, so such a cell counts as unchanged.
proc footprint {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set added {}
set resized {}
set vt_swapped 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
        lappend added $inst
        continue
    }
    set old_master [lindex [dict get $old_cells $name] 0]
    set master [[$inst getMaster] getName]
    if {[footprint $master] ne [footprint $old_master]} {
        lappend resized $inst
        continue
    }
    if {$master ne $old_master} {
        incr vt_swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}
foreach name $upsized {
    set inst [find_inst $name]
    if {[lsearch -exact $resized $inst] < 0} {
        lappend resized $inst
        set index [lsearch -exact $locked $inst]
        if {$index >= 0} {
            set locked [lreplace $locked $index $index]
        }
    }
}
set removed [expr {[dict size $old_cells] + [llength $added] - [llength [$block getInsts]]}]
progress "[llength $added] cells added, [llength $resized] resized, $vt_swapped changed in Vt only, $removed removed"

# Legalize the new and resized cells around the locked old ones
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets to route again: new nets, nets whose pins changed, and the
# nets of every cell that moved or changed its footprint
set changed [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net])} {
        dict set changed $name $net
    }
}
set moved [concat $added $resized]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [lrange [dict get $old_cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        lappend moved $inst
    }
}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
progress "[dict size $changed] nets with changed or moved pins"

# Route the changed nets globally
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/${round}_congestion.rpt
progress "global routes updated"

# A level routed by CUGR takes its guides from CUGR again, every net's.
# FastRoute's incremental routes put the top's nets across the partitions
# on their blocked layers, and the first round's routing of 766 nets stood
# at 1,502 violations after 35 minutes.
set access_found 0
if {$global_router eq "cugr"} {
    pin_access
    set access_found 1
    set_routing_layers -signal $cugr_min_layer-$max_routing_layer -clock M4-$max_routing_layer
    global_route -use_cugr -verbose -allow_congestion
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    progress "guides of every net from CUGR"

    # Give the nets that the round left alone their old guides back, so
    # that they keep the routes on which the repairs measured them. On
    # top-route-20's routed database the first routing pass then left
    # 2,341 violations instead of 2,856, and the round took 66 minutes
    # instead of 80.
    set restored 0
    dict for {name guides} $old_guides {
        if {[dict exists $changed $name] || [llength $guides] == 0} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer box congested connected jumper
            set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $new setIsConnectedToTerm $connected
            $new setIsJumper $jumper
        }
        incr restored
    }
    progress "$restored unchanged nets keep their old guides"

    # A level's own guides for nets that CUGR routes badly, changed or
    # not, which are then routed again
    if {[info exists route_guides]} {
        source $route_guides
        foreach net [cross_guides] {
            dict set changed [$net getName] $net
        }
    }
}

# Take the clock nets' spacing rule off while routing. Read back from the
# database, the routed clock nets broke their double spacing 428 times on
# M1 and M2 in the router's view (430 on the unchanged block), and the
# router would move the clock nets to clear them. The rules go back on
# after routing.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend rules $net $rule
        $net setNonDefaultRule NULL
    }
}

# Find the access points of every pin, the new ones included
if {!$access_found} {
    pin_access
    progress "access points found"
}

# Take the wires off the changed nets. This follows the global routing
# update: with wires taken off and access points found before it, the
# global router's edge usage went below zero (GRT-0228).
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires [dict values $changed]

# A level whose changed nets crowd its old wires is routed again whole, on
# the new guides. The clock nets that kept their pins keep their wires,
# on which the clock buffers were sized for clock slew above.
set route_whole [expr {[info exists eco_route_whole] && [dict get $eco_route_whole $round]}]
if {$route_whole} {
    set signal_nets {}
    set clock_kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]]} {
            incr clock_kept
            continue
        }
        lappend signal_nets $net
    }
    destroy_wires $signal_nets
    progress "$clock_kept unchanged clock nets keep their wires"
}

# List the signal nets without wires
proc open_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && ![$net isConnectedByAbutment]
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}
set rerouted [llength [open_nets]]
set unguided 0
foreach net [open_nets] {
    if {[llength [$net getGuides]] == 0} {
        incr unguided
    }
}
progress "$rerouted nets to route in detail, $unguided of them without guides"

# Route in detail, pass by pass. The router's own schedule starts with
# three passes over the whole block (15 to 26 min each on 4 threads) that
# route only the nets without wires and never move an old one, so the
# second and third can't clear a violation against an old wire. Here one such pass
# routes the new nets, and then the schedule's repair passes follow, which
# may move any net near a violation and work only where violations are.
# The columns are the tile size and offset in gcells, the search effort and
# the factors of the shape, marker and fixed-shape costs.
set shape_cost 8
set marker_cost 32
set repair_passes {
    {7 0 8 1 1 2} {7 -1 8 1 1 2} {7 -2 8 1 1 2} {7 -3 8 1 1 2} {7 -4 8 1 1 2}
    {7 -5 8 1 1 2} {7 -6 8 1 1 2} {7 0 8 2 1 3} {7 -1 8 2 1 3} {7 -2 8 2 1 3}
    {7 -3 8 2 1 3} {7 -4 8 2 1 3} {7 -5 8 2 1 4} {7 -6 8 2 1 4} {7 0 8 4 1 4}
    {7 -1 8 4 1 4} {7 -2 8 4 1 10} {7 -3 8 4 1 10} {7 -4 8 4 1 10} {7 -6 8 4 1 10}
}
proc route_passes {} {
    global build_dir round shape_cost marker_cost repair_passes
    detailed_route -single_step_dr -no_pin_access -output_drc $build_dir/${round}_drc.rpt -verbose 1
    drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1
    progress "new nets routed, [drt::detailed_route_num_drvs] violations"
    foreach pass $repair_passes {
        if {[drt::detailed_route_num_drvs] == 0} {
            break
        }
        lassign $pass size offset effort drc marker fixed
        drt::step_dr $size $offset $effort [expr {$drc * $shape_cost}] [expr {$marker * $marker_cost}] \
            [expr {$fixed * $shape_cost}] 0.95 0 0
        progress "repair pass, [drt::detailed_route_num_drvs] violations"
    }
    drt::step_end
}

# Should an old wire meet a pin without an access point in a tile
# (DRT-1231), that net loses its wire too and the routing starts again
set routed 0
if {$route_whole} {
    detailed_route -no_pin_access -output_drc $build_dir/${round}_drc.rpt -verbose 1 -droute_end_iter $route_iterations
    set routed 1
}
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log route_passes} error]} {
        set routed 1
        break
    }
    puts "eco: detailed routing stopped: $error"
    set nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
        set separator [string last / $pin]
        set inst_name [string range $pin 0 [expr {$separator - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
        lappend nets $net
        puts "eco: $pin has no access point in its tile, [$net getName] is routed again"
    }
    if {[llength $nets] == 0} {
        break
    }
    destroy_wires $nets
}
foreach {net rule} $rules {
    $net setNonDefaultRule $rule
}
set violations [expr {$routed ? [drt::detailed_route_num_drvs] : "unknown"}]
set unrouted [llength [open_nets]]
progress "$violations routing violations, $unrouted nets without wires"
if {!$routed || $unrouted > 0} {
    puts "eco: ERROR detailed routing did not finish, no database written"
    exit 1
}
write_db $build_dir/$::env(ECO_OUTPUT)

# Time the new wires
set eco_spef $build_dir/${round}.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_spef
read_wires $eco_spef
set after [worst_slacks]

# The pins over their slew limit on the round's own wires, which the next
# round or sign-off will find
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set over [regexp -all -inline -line {^\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text]
progress "[llength $over] pins over their slew limit on the new wires"
foreach line [lrange $over 0 19] {
    puts "eco: over the slew limit: $line"
}

# Report before and after
puts [format "eco: %-18s %8s %8s" "worst slack (ps)" before after]
dict for {name slack} $before {
    puts [format "eco: %-18s %8s %8s" $name $slack [dict get $after $name]]
}
puts "eco: [llength $added] cells added, [llength $resized] resized, $vt_swapped changed in Vt only, $removed removed"
puts "eco: $rerouted nets routed again, $violations routing violations"
progress done
