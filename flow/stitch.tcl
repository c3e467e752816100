# Scan chains by location
#
# Sourced by the placement stage after global placement. The flops of each
# clock share the chains that scan_chains gives that clock. Each chain takes
# one vertical strip with an equal share of them. SDFH has only QN, so every
# stage inverts.

set block [ord::get_db_block]
set db [ord::get_db]
set band_height 5.0

# Trace a clock pin back through clock gates and buffers to its port
proc clock_port {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan flops of each clock and their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFHx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "stitch: [$inst getName] is clocked by '$clock', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
}

dict for {clock chains} $scan_chains {
    set members [lsort -real -index 0 [dict get $flops $clock]]
    # Split the flops into strips whose lengths differ by one at most. A
    # rounded-up share left the last chain of part-route-12 three flops
    # short (1,466, 1,466, 1,466 and 1,463 of 5,861).
    set count [llength $members]
    set total [llength $chains]
    foreach chain $chains index [lsearch -all $chains *] {
        # Run north through the west half of the strip and back south
        # through the east half, band by band in alternating direction,
        # so that both ends of the chain are at the south edge
        set strip [lrange $members [expr {$index * $count / $total}] [expr {($index + 1) * $count / $total - 1}]]
        set half [expr {[llength $strip] / 2}]
        set ordered {}
        foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
            set keyed {}
            foreach flop $part {
                lassign $flop x y inst
                set band [expr {$direction * int($y / $band_height)}]
                lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
            }
            foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
                lappend ordered [lindex $entry 2]
            }
        }

        # End no chain on the first stage of a synchronizer
        if {[llength $ordered] > 1 && [string match *stage1* [[lindex $ordered end] getName]]} {
            set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
        }

        # Chain each scan input to the previous flop's output
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # Free the scan output from its tie cell and drive it from the last flop
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach term [$port_net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set tie [$term getInst]
            $term disconnect
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [lmap other [$tie getITerms] {
                expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}
            }]] == 0} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        set last [[lindex $ordered end] getBBox]
        $buffer setLocation [$last xMin] [$last yMin]
        $buffer setPlacementStatus PLACED
        puts "stitch: chain $chain on $clock has [llength $ordered] flops"
    }
}
