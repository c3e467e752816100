# Guides over M7 for the two-pin nets that CUGR takes round a partition
#
# A net whose pins lie in two channels with a partition between them can
# cross it on M7, the one vertical layer above a partition. CUGR took a few
# such nets round the partition instead, through the next channel and the
# east or west column on M2 to M4: on top-route-24's third round, net10214
# ran 342 um of M2, M3 and M4 for 129 um between its pins, and its load
# wire10213/A read 0.661 ns of slew at SS against 0.32 (four of the eight
# slew pins were such nets). Those nets get new guides here: a via stack
# at one pin up to M7, M7 across the partition in that pin's column, and at
# the other pin's channel an M6 jog to it and a via stack down. The guides
# are five global routing cells wide (2.85 um), so that the detailed
# router finds an M7 track beside the grid's straps: one cell wide, as
# CUGR's are, two of the seven nets of top-route-25's third round had
# their M7 cell under a VDD strap pair (1.25 um of the 8.64 um pitch),
# dropped to M6 over the partition, and ended with 45 shorts and spacing
# violations against its obstruction and the strap.

# Longest detour kept: guide length beyond the pins' distance (um)
set cross_detour_limit 40.0

# Give each detoured net new guides; return the nets changed
proc cross_guides {} {
    global cross_detour_limit edge_keepout edge_keepout_inside
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set layers {}
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        lappend layers [$tech findLayer $name]
    }
    set m6 [lindex $layers 5]
    set m7 [lindex $layers 6]

    # The partitions' spans, and the column kept out of M7 at their west
    # edge (flow/top/pdn.tcl)
    set parts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend parts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set west_edge [tcl::mathfunc::min {*}[lmap part $parts {lindex $part 0}]]
    set keep_x0 [expr {$west_edge - [ord::microns_to_dbu [expr {$edge_keepout + 1.0}]]}]
    set keep_x1 [expr {$west_edge + [ord::microns_to_dbu [expr {$edge_keepout_inside + 1.0}]]}]
    set limit [ord::microns_to_dbu $cross_detour_limit]

    # The global routing cell of a coordinate
    proc cell_index {edges value} {
        set low 0
        set high [expr {[llength $edges] - 1}]
        while {$high - $low > 1} {
            set middle [expr {($low + $high) / 2}]
            if {[lindex $edges $middle] <= $value} {
                set low $middle
            } else {
                set high $middle
            }
        }
        return $low
    }
    proc cell_box {grid_x grid_y i0 j0 i1 j1} {
        if {$i0 > $i1} { lassign [list $i1 $i0] i0 i1 }
        if {$j0 > $j1} { lassign [list $j1 $j0] j0 j1 }
        # Two cells more on each side, within the grid
        set i0 [expr {max(0, $i0 - 2)}]
        set j0 [expr {max(0, $j0 - 2)}]
        set i1 [expr {min([llength $grid_x] - 2, $i1 + 2)}]
        set j1 [expr {min([llength $grid_y] - 2, $j1 + 2)}]
        return [odb::new_Rect [lindex $grid_x $i0] [lindex $grid_y $j0] [lindex $grid_x [expr {$i1 + 1}]] [lindex $grid_y [expr {$j1 + 1}]]]
    }

    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set terms [$net getITerms]
        if {[llength $terms] != 2 || [llength [$net getBTerms]] != 0} {
            continue
        }
        set points {}
        foreach term $terms {
            lassign [$term getAvgXY] found x y
            if {!$found} {
                set box [[$term getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend points [list $x $y [[[$term getInst] getMaster] isBlock]]
        }
        lassign $points first second
        lassign $first x1 y1
        lassign $second x2 y2
        set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]

        # Guide length: each wire guide's span less the one cell it
        # shares with the next
        set length 0
        foreach guide [$net getGuides] {
            if {[$guide getLayer] eq [$guide getViaLayer]} {
                set box [$guide getBox]
                set cell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
                incr length [expr {max(0, max([$box dx], [$box dy]) - $cell)}]
            }
        }
        if {$length - $distance <= $limit} {
            continue
        }

        # A partition must lie between the two pins' channels. A
        # partition's pin counts at its partition's nearer edge, so that a
        # net from a channel to a pin on the far edge of that pin's own
        # partition crosses that partition.
        set edge_ys {}
        foreach term $terms point $points {
            lassign $point x y block
            if {$block} {
                set box [[$term getInst] getBBox]
                set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] : [$box yMax]}]
            }
            lappend edge_ys $y
        }
        set y_low [tcl::mathfunc::min {*}$edge_ys]
        set y_high [tcl::mathfunc::max {*}$edge_ys]
        set between 0
        foreach part $parts {
            lassign $part px0 py0 px1 py1
            if {$py0 >= $y_low && $py1 <= $y_high} {
                set between 1
            }
        }
        if {!$between} {
            continue
        }

        # Cross in the column of one pin, outside the M7 keep-out, and jog
        # on M6 in the other pin's channel. A partition's pin takes the
        # column, so that the jog runs at the cell: along a partition's
        # edge it crosses the via stacks of that partition's other pins, and
        # on top-route-36 the 13.7 um jog of ga_esrv_rsp_data[47] there kept
        # 11 router violations through every ECO round.
        set order {}
        foreach point [list $first $second] other [list $second $first] {
            set x [lindex $point 0]
            if {$x < $keep_x0 || $x > $keep_x1} {
                lappend order [list $point $other]
            }
        }
        set order [lsort -integer -decreasing -index {0 2} $order]
        if {[llength $order] == 0} {
            puts "cross_guides: [$net getName] detours [ord::dbu_to_microns [expr {$length - $distance}]] um, both pins in the M7 keep-out, left"
            continue
        }
        lassign [lindex $order 0] column_pin jog_pin
        set ic [cell_index $grid_x [lindex $column_pin 0]]
        set jc [cell_index $grid_y [lindex $column_pin 1]]
        set ij [cell_index $grid_x [lindex $jog_pin 0]]
        set jj [cell_index $grid_y [lindex $jog_pin 1]]

        $net clearGuides
        # Via stacks at both pins, and at the jog's corner from M6 to M7
        for {set k 0} {$k < 6} {incr k} {
            odb::dbGuide_create $net [lindex $layers $k] [lindex $layers [expr {$k + 1}]] [cell_box $grid_x $grid_y $ic $jc $ic $jc] 0
        }
        for {set k 0} {$k < 5} {incr k} {
            odb::dbGuide_create $net [lindex $layers $k] [lindex $layers [expr {$k + 1}]] [cell_box $grid_x $grid_y $ij $jj $ij $jj] 0
        }
        odb::dbGuide_create $net $m6 $m7 [cell_box $grid_x $grid_y $ic $jj $ic $jj] 0
        # M7 across, M6 along the channel
        odb::dbGuide_create $net $m7 $m7 [cell_box $grid_x $grid_y $ic $jc $ic $jj] 0
        if {$ic != $ij} {
            odb::dbGuide_create $net $m6 $m6 [cell_box $grid_x $grid_y $ic $jj $ij $jj] 0
        }
        puts [format "cross_guides: %s over M7, %.1f um of guide for %.1f um between its pins" \
            [$net getName] [ord::dbu_to_microns $length] [ord::dbu_to_microns $distance]]
        lappend changed $net
    }
    puts "cross_guides: [llength $changed] nets given guides over M7"
    return $changed
}
