# Top level power grid
source flow/top/settings.tcl
set input_db $build_dir/5_taps.odb
source flow/load.tcl

# Supply nets: partitions 4 to 7 on the switched VDD_SW, the rest on VDD.
# The first rule that matches a pin connects it.
add_global_connection -net VDD_SW -inst_pattern {^u_part[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# pdngen draws a grid on one power net and cannot split it by area. The
# whole grid is therefore drawn on VDD, with the switched partitions tied
# to it for the moment, and the straps over them go to VDD_SW afterwards.
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vdd_sw [$block findNet VDD_SW]
set switched_parts [lmap index {4 5 6 7} {$block findInst u_part$index}]
foreach part $switched_parts {
    [$part findITerm VDD] connect $vdd
}

# Cell grid: rails on M1 and M2, M5 and M6 straps, M7 straps, and the M8
# and M9 mesh under the bumps. M8 has two power straps in each pitch. Over
# the switched partitions the first becomes VDD_SW and the second stays
# VDD, so that VDD crosses them to the channels and the east column, which
# have no VDD bump of their own there.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $cell_strap_pitch -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 8.64 -offset 1.0 -nets {VDD VSS}
set through_spacing [expr {floor(($mesh_pitch / 3 - $mesh_width) * 1000) / 1000}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $through_spacing -pitch $mesh_pitch -offset 2.0 -nets {VDD VSS VDD}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default vias stand too close for the rules between M6 and M7 (34 nm
# against 45) and between M8 and M9, so their cut pitch is widened
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 pins tie to the M7 straps above
define_pdn_grid -name partition -macro -cells edec_part -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Switched mesh: M9 over partitions 4 to 7 and the channels between them,
# M7 and M8 over the partitions alone. Channels 5 to 7 keep VDD on their
# M6 straps, on the M7 straps across them and on M8, where it joins the
# through straps at the west and east columns.
set parts [lmap part $switched_parts {
    set box [$part getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
lassign [lindex $parts 0] region_x0 region_y0
set region_x1 [lindex $parts end 2]
set region_y1 [lindex $parts end 3]
set dbu [$block getDbUnitsPerMicron]

# Find the through straps, each the M8 strap just above a VSS strap
set through_step [expr {round(($mesh_width + $through_spacing) * $dbu)}]
set vss_rows {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            dict set vss_rows [expr {([$box yMin] + [$box yMax]) / 2}] 1
        }
    }
}

# Find the stretches of a VDD strap that go to VDD_SW, along its length
proc switched_spans {layer x0 y0 x1 y1} {
    global parts region_x0 region_y0 region_x1 region_y1 vss_rows through_step
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$layer eq "M8"} {
        if {[dict exists $vss_rows [expr {$y - $through_step}]]} {
            return {}
        }
        foreach part $parts {
            lassign $part part_x0 part_y0 part_x1 part_y1
            if {$y > $part_y0 && $y < $part_y1} {
                return [list [list $part_x0 $part_x1]]
            }
        }
        return {}
    }
    if {$x < $region_x0 || $x > $region_x1} {
        return {}
    }
    if {$layer eq "M9"} {
        return [list [list $region_y0 $region_y1]]
    }
    return [lmap part $parts {list [lindex $part 1] [lindex $part 3]}]
}

# Cut a strap into VDD and VDD_SW pieces, with a gap where the net changes
proc split_strap {low high spans half_gap} {
    set pieces {}
    set at $low
    foreach span $spans {
        set from [expr {max($low, [lindex $span 0])}]
        set to [expr {min($high, [lindex $span 1])}]
        if {$from >= $to} {
            continue
        }
        if {$from > $at} {
            lappend pieces [list VDD $at $from]
        }
        lappend pieces [list VDD_SW $from $to]
        set at $to
    }
    if {$at < $high} {
        lappend pieces [list VDD $at $high]
    }
    set result {}
    foreach piece $pieces {
        lassign $piece net start end
        if {$start > $low} {
            incr start $half_gap
        }
        if {$end < $high} {
            incr end -$half_gap
        }
        if {$end > $start} {
            lappend result [list $net $start $end]
        }
    }
    return $result
}

# Split the M7 to M9 straps of VDD over the switched partitions, 0.6 um
# apart where the net changes
set half_gap [expr {round(0.3 * $dbu)}]
set wires(VDD) [odb::dbSWire_create $vdd ROUTED]
set wires(VDD_SW) [odb::dbSWire_create $vdd_sw ROUTED]
set split_straps {}
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            continue
        }
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {$name ni {M7 M8 M9}} {
            continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set spans [switched_spans $name {*}$rect]
        if {$spans eq {}} {
            continue
        }
        lassign $rect x0 y0 x1 y1
        set vertical [expr {$name ne "M8"}]
        set pieces {}
        foreach piece [split_strap [expr {$vertical ? $y0 : $x0}] [expr {$vertical ? $y1 : $x1}] $spans $half_gap] {
            lassign $piece net start end
            set piece_rect [expr {$vertical ? [list $x0 $start $x1 $end] : [list $start $y0 $end $y1]}]
            odb::dbSBox_create $wires($net) $layer {*}$piece_rect STRIPE
            lappend pieces [list $net {*}$piece_rect]
        }
        lappend split_straps [list $name $rect $pieces]
        odb::dbSBox_destroy $box
    }
}

# Find the net of a via's shape on one layer after the split, or NONE in
# a gap. On M6 only the switched partitions' pins are VDD_SW.
proc net_at {layer x0 y0 x1 y1} {
    global split_straps parts
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$layer eq "M6"} {
        foreach part $parts {
            lassign $part part_x0 part_y0 part_x1 part_y1
            if {$x > $part_x0 && $x < $part_x1 && $y > $part_y0 && $y < $part_y1} {
                return VDD_SW
            }
        }
        return VDD
    }
    foreach strap $split_straps {
        lassign $strap name rect pieces
        lassign $rect strap_x0 strap_y0 strap_x1 strap_y1
        if {$name ne $layer || $x < $strap_x0 || $x > $strap_x1 || $y < $strap_y0 || $y > $strap_y1} {
            continue
        }
        foreach piece $pieces {
            lassign $piece net piece_x0 piece_y0 piece_x1 piece_y1
            if {$x0 >= $piece_x0 && $x1 <= $piece_x1 && $y0 >= $piece_y0 && $y1 <= $piece_y1} {
                return $net
            }
        }
        return NONE
    }
    return VDD
}

# Move the vias between two VDD_SW shapes and drop those that would join
# VDD to VDD_SW
set moved 0
set dropped 0
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom ni {M6 M7 M8}} {
            continue
        }
        lassign [$box getViaXY] x y
        set nets {}
        foreach layer [list $bottom $top] {
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getName] eq $layer} {
                    lappend nets [net_at $layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                    break
                }
            }
        }
        if {$nets eq {VDD VDD}} {
            continue
        }
        if {$nets eq {VDD_SW VDD_SW}} {
            odb::dbSBox_create $wires(VDD_SW) $via $x $y [$box getWireShapeType]
            incr moved
        } else {
            incr dropped
        }
        odb::dbSBox_destroy $box
    }
}
puts "pdn: [llength $split_straps] straps split, $moved vias moved to VDD_SW, $dropped dropped between VDD and VDD_SW"

# Return the switched partitions to VDD_SW
foreach part $switched_parts {
    [$part findITerm VDD] connect $vdd_sw
}

# Make pins of the M9 straps of both power nets again, since pdngen's VDD
# pins include straps that are now VDD_SW
foreach net [list $vdd $vdd_sw] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType POWER
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr count
            }
        }
    }
    puts "pdn: $count $name pins on M9"
}

# Keep the wires that reach each partition's west pins on M4 at its edge,
# from a little west of it to a little inside it, on every layer but M4.
# top-route-10 ended with 7 router markers at that edge, M6 shorts with
# u_part0's obstruction and M2 and M4 spacing to it. With the keep-out
# west of the edge alone, top-route-18 ended with 19, every one a via
# stack up from M4 that the router put inside the partition, past the
# 0.12 um pin. With it inside too, top-route-19 ended with 10, each a
# net that climbs from M4 to an M7 track just inside the edge to run over
# the partition, so M7 is kept out there as well. The keep-out stops short
# of the grid's wires that cross it.
set strap_gap [ord::microns_to_dbu 0.1]
set parts_west [lmap index {0 1 2 3 4 5 6 7} {[$block findInst u_part$index] getBBox}]
set x_edge [[lindex $parts_west 0] xMin]
set x_keep [expr {$x_edge - [ord::microns_to_dbu $edge_keepout]}]
set x_end [expr {$x_edge + [ord::microns_to_dbu $edge_keepout_inside]}]

# Find the grid's shapes that cross the keep-out's column
foreach layer_name $edge_keepout_layers {
    set edge_spans($layer_name) {}
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                lassign [$shape getViaXY] via_x via_y
                foreach cut [$via getBoxes] {
                    lappend boxes [list [[$cut getTechLayer] getName] [expr {$via_x + [$cut xMin]}] [expr {$via_y + [$cut yMin]}] \
                        [expr {$via_x + [$cut xMax]}] [expr {$via_y + [$cut yMax]}]]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach rect $boxes {
                lassign $rect layer_name x0 y0 x1 y1
                if {[info exists edge_spans($layer_name)] && $x1 > $x_keep && $x0 < $x_end} {
                    lappend edge_spans($layer_name) [list $y0 $y1]
                }
            }
        }
    }
}

# Block the column beside each partition between those shapes
set keepouts 0
foreach box $parts_west {
    foreach layer_name $edge_keepout_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set low [$box yMin]
        foreach span [lsort -integer -index 0 $edge_spans($layer_name)] {
            lassign $span span_low span_high
            if {$span_high < [$box yMin] || $span_low > [$box yMax]} {
                continue
            }
            if {$span_low - $strap_gap > $low} {
                odb::dbObstruction_create $block $layer $x_keep $low $x_end [expr {$span_low - $strap_gap}]
                incr keepouts
            }
            set low [expr {max($low, $span_high + $strap_gap)}]
        }
        if {$low < [$box yMax]} {
            odb::dbObstruction_create $block $layer $x_keep $low $x_end [$box yMax]
            incr keepouts
        }
    }
}
puts "pdn: $keepouts keep-out boxes on $edge_keepout_layers, $edge_keepout um west and $edge_keepout_inside um inside the partitions' west edge"

write_db $build_dir/6_pdn.odb
