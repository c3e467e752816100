# Lane partition clock tree

# Take the SRAM clock pins off the clock net. The tree builder would give
# them a tree of their own, clocked well ahead of the registers that feed
# them, and hold repair would then pay for the gap at every input.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set term [$inst findITerm clk]
        lappend sram_clocks [list $term [$term getNet]]
        $term disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins detached"

# Build the tree, wire estimates on M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Hang each SRAM on the nearest leaf buffer of the ungated register tree.
# A clock net is ungated when buffers alone lead back to its port.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] || [[$term getMTerm] getName] eq "Y"} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Mean clock arrival of a list of pins, and the registers behind a
# gated net
proc clock_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
proc gated_registers {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[$term isOutputSignal] || [[$term getMTerm] getName] eq "Y"} {
            continue
        }
        set output [$inst findITerm Y]
        if {[string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[gated_registers [$output getNet]]
        } elseif {[regexp {DFF|SDF} $master]} {
            lappend found [get_pins [$inst getName]/CLK]
        }
    }
    return $found
}
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer, so that it is clocked with the
# registers of that leaf. Hung on the leaf itself, two SRAM clock pins
# and their wire gave u_dequant/u_queue's leaf 87.2 ps of clock slew at
# TT on part-route-4.
set sram_buffers 0
foreach pair $sram_clocks {
    lassign $pair term root
    lassign [$term getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match clkbuf* [$inst getName]] || ![string match BUF* [$master getName]]} {
            continue
        }
        set leaf 0
        set output [$inst findITerm Y]
        foreach sink [[$output getNet] getITerms] {
            if {[[$sink getMTerm] getName] eq "CLK" && [regexp {DFF|SDF} [[[$sink getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        if {!$leaf || [clock_root [$output getNet]] eq ""} {
            continue
        }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} {
        puts "cts: no leaf buffer found, SRAM [[$term getInst] getName] stays on [$root getName]"
        $term connect $root
        continue
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$sram_buffers]
    set net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $term connect $net
    # Beside the pin, outside the SRAM's halo; legalized below
    $buffer setLocation [expr {int($x) - [ord::microns_to_dbu 4.0]}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
    puts [format "cts: [[$term getInst] getName] on a buffer of its own beside leaf %s, %.1f um away" \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}
puts "cts: $sram_buffers SRAM clock buffers"

# Hang each clock gate on the register tree. The tree builder gives the
# gates a tree of their own from the clock port, so that a gated register
# and a free one share no clock path below the port, and the derates of
# sign-off count against each whole branch: on part-route-4 the context
# MAC array's first feature stage missed by 27.5 ps behind such a branch,
# after a fetch register whose clock path went its own way from the port.
# Each gate goes on the latest register-tree net near it whose arrival,
# with the gate's own branch, does not pass the free registers' mean;
# the balancing below makes up the rest.
if {$gate_feed_buffer ne ""} {
estimate_parasitics -placement
proc pin_arrival {inst term} {
    return [get_property [get_pins [$inst getName]/$term] arrival_max_rise]
}
proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [[$term getMTerm] getName] eq "Y"} {
            return [$term getInst]
        }
    }
    return ""
}
set register_nets [dict create]
set free_total 0.0
set free_count 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![regexp {DFF|SDF} [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {[clock_root $net] eq ""} {
        continue
    }
    set free_total [expr {$free_total + [pin_arrival $inst CLK]}]
    incr free_count
    while {[llength [$net getBTerms]] == 0} {
        if {[dict exists $register_nets [$net getName]]} {
            break
        }
        set driver [clock_driver $net]
        dict set register_nets [$net getName] [list $net $driver [pin_arrival $driver Y]]
        set net [[$driver findITerm A] getNet]
    }
}
set free_mean [expr {$free_total / $free_count}]
puts [format "cts: %d register-tree nets, free registers at %.1f ps on average" [dict size $register_nets] $free_mean]
proc gated_mean {inst} {
    set pins [gated_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $pins] == 0} {
        return ""
    }
    return [clock_arrival $pins]
}
set gate_feed_master [[ord::get_db] findMaster $gate_feed_buffer]

# Count the wire from the feed buffer to its gate into the feed's delay.
# On part-route-13, u_pass_ctrl/_401_ hung on a net 143 um away, and its
# feed's wire made the gate's delay 121 ps at SS: its 14 port registers
# were clocked 72 ps after the port registers' mean, where sign-off allows
# 50 ps. An earlier net is chosen for a far gate, and the balancing below
# delays its branch if it is then early.
if {![info exists gate_feed_wire_delay]} {
    set gate_feed_wire_delay 0.5
}
set rehung 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    # A gate behind another gate stays where it is
    if {[clock_root [[$inst findITerm CLK] getNet]] eq ""} {
        continue
    }
    set registers_at [gated_mean $inst]
    if {$registers_at eq ""} {
        continue
    }
    set branch [expr {$registers_at - [pin_arrival $inst CLK]}]
    set wanted [expr {$free_mean - $branch}]
    lassign [$inst getLocation] gx gy
    set best ""
    foreach reach {50 100 200} {
        set best_arrival -1e9
        dict for {name entry} $register_nets {
            lassign $entry net driver arrival
            lassign [$driver getLocation] dx dy
            set distance [ord::dbu_to_microns [expr {abs($dx - $gx) + abs($dy - $gy)}]]
            set feed_delay [expr {$gate_feed_delay + $gate_feed_wire_delay * $distance}]
            if {$distance > $reach || $arrival > $wanted - $feed_delay || $arrival <= $best_arrival} {
                continue
            }
            set best $net
            set best_arrival $arrival
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        puts "cts: [$inst getName] stays on its own branch"
        continue
    }
    # A feed buffer of its own beside the net's driver, so that the tree
    # above carries one buffer input more and no long wire. Hung directly,
    # the gates' wires slowed the free registers from 360.6 to 419.0 ps,
    # and one feed buffer shared by the gates of a net left them up to
    # 163 ps late.
    set driver [lindex [dict get $register_nets [$best getName]] 1]
    lassign [$driver getLocation] dx dy
    set buffer [odb::dbInst_create $block $gate_feed_master clock_gate_feed_$rehung]
    set feed [odb::dbNet_create $block clock_gate_feed_net_$rehung]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $feed
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $feed
    incr rehung
    puts [format "cts: %s on %s at %.1f ps through a buffer, its branch %.1f ps, wanted %.1f ps" \
        [$inst getName] [$best getName] $best_arrival $branch $wanted]
}
puts "cts: $rehung clock gates hung on the register tree"

# Take out the gates' old branches, now without loads: each clock buffer
# that drives nothing but the tree builder's dummy loads
set removed 1
set dead_total 0
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term getInst] ne $inst && ![string match clkload* [[$term getInst] getName]]} {
                    incr loads
                }
            }
            incr loads [llength [$net getBTerms]]
        }
        if {$loads > 0} {
            continue
        }
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term getInst] ne $inst} {
                    odb::dbInst_destroy [$term getInst]
                }
            }
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        incr dead_total
    }
}
puts "cts: $dead_total clock cells of the gates' old branches removed"
}

# Delay the early gated branches. The tree builder balances the clock
# gates' branches against the free registers only coarsely, and left
# branches at the context MAC array up to 100 ps ahead of the registers
# that feed them. Each gate whose registers arrive early by more than
# one buffer's delay gets buffers in front of its clock pin, one at a time.
estimate_parasitics -placement
set free [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![regexp {DFF|SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_root [$clock getNet]]
    if {$port ne ""} {
        dict lappend free $port [get_pins [$inst getName]/CLK]
    }
}
set targets [dict create]
dict for {port pins} $free {
    dict set targets $port [clock_arrival $pins]
    puts [format "cts: free registers of %s arrive at %.1f ps on average" $port [dict get $targets $port]]
}
set inserted 0
set balance_master [[ord::get_db] findMaster $balance_buffer]
proc delay_gate {inst {pin CLK}} {
    global block balance_master inserted
    set clock [$inst findITerm $pin]
    set feed [$clock getNet]
    set buffer [odb::dbInst_create $block $balance_master clock_balance_$inserted]
    set delayed [odb::dbNet_create $block clock_balance_net_$inserted]
    $delayed setSigType CLOCK
    $clock disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delayed
    $clock connect $delayed
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr inserted
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set registers [gated_registers $gated]
    set port [clock_root [[$inst findITerm CLK] getNet]]
    if {[llength $registers] == 0 || ![dict exists $targets $port]} {
        continue
    }
    set target [dict get $targets $port]
    for {set count 0} {$count < 8} {incr count} {
        set early [expr {$target - [clock_arrival $registers]}]
        if {$early < $balance_step} {
            break
        }
        delay_gate $inst
    }
    puts [format "cts: %s, %d registers, %d buffers, %.1f ps early" [$inst getName] [llength $registers] $count \
        [expr {$target - [clock_arrival $registers]}]]
}
puts "cts: $inserted balancing buffers"


# Delay the gates and leaf buffers whose registers miss setup at their
# inputs and have slack to spare at their outputs. Balanced to the mean,
# the context MAC array's first feature stage still missed by 84 ps after
# the fetch registers that feed it, and had 450 ps to spare after it.
proc register_slack {registers direction} {
    set worst 1e9
    foreach clock_pin $registers {
        set inst [get_cells -of_objects $clock_pin]
        foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

# Registers on port paths stay within the port-skew limit of their mean
# arrival. On part-route-4 a leaf delayed for its other registers took
# u_ctx_fetch/east_hold[18] 64.9 ps past that mean at SS, against 50.
# The test and scan enables reach every scan flop and are held by case
# analysis in sign-off's functional mode, so they mark no port path.
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[get_clocks -quiet $name] eq "" && $name ni {scan_en test_mode}} {
        lappend data_inputs $port
    }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
             [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[catch {get_cells -of_objects $pin}]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
        dict set port_registers [get_full_name $cell] $clock_pin
    }
}
set port_mean [clock_arrival [dict values $port_registers]]
set port_ceiling [expr {$port_mean + $useful_skew_port_limit}]
puts [format "cts: %d registers on port paths at %.1f ps on average, delayed to %.1f ps at most" \
    [dict size $port_registers] $port_mean $port_ceiling]
proc latest_port_register {registers} {
    global port_registers
    set latest -1e9
    foreach pin $registers {
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

set skewed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set input CLK
        set output GCLK
    } elseif {[string match clkbuf* [$inst getName]] && [string match BUF* $master]} {
        set input A
        set output Y
    } else {
        continue
    }
    set driven [[$inst findITerm $output] getNet]
    if {$driven eq "NULL"} {
        continue
    }
    set registers [gated_registers $driven]
    if {[llength $registers] == 0} {
        continue
    }
    set before [register_slack $registers input]
    for {set count 0} {$count < $useful_skew_buffers} {incr count} {
        set input_slack [register_slack $registers input]
        set output_slack [register_slack $registers output]
        if {$input_slack >= 0 || $output_slack - $balance_step < $useful_skew_margin
            || [latest_port_register $registers] + $balance_step > $port_ceiling} {
            break
        }
        delay_gate $inst $input
        incr skewed
    }
    if {$count > 0} {
        puts [format "cts: %s skewed by %d buffers, input slack %.1f to %.1f ps, output slack %.1f ps" \
            [$inst getName] $count $before [register_slack $registers input] [register_slack $registers output]]
    }
}
puts "cts: $skewed useful skew buffers"

