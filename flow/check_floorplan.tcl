# Floorplan and scan check of a placed partition
set level $::env(LEVEL)
source flow/$level/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Read the synthesized area, macros included, from the synthesis report
set report [glob $build_dir/orfs/reports/asap7/$design/base/synth_stat.txt]
set stream [open $report]
regexp {Chip area for top module '[^']*': ([0-9.]+)} [read $stream] -> synthesized_area
close $stream

# Utilization at the start, and after placement
set start_utilization [expr {$synthesized_area / $core_area}]
verdict [expr {abs($start_utilization - $core_utilization) <= 0.02}] \
    [format "starting utilization %.3f, target %.2f" $start_utilization $core_utilization]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set placed_utilization [expr {$placed_area / $core_area}]
verdict [expr {$placed_utilization <= 0.70}] [format "placed utilization %.3f, at most 0.70" $placed_utilization]

# Aspect ratio
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $core_aspect) <= 0.1 * $core_aspect}] \
    [format "aspect %.2f (%.2f x %.2f um), target %.1f" $aspect $die_width $die_height $core_aspect]

# Pin sides and layers
set wrong {}
set signal_ports 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$port getName]
    switch -glob $name {
        prm_* - bs_* { set expected west }
        lat_* { set expected east }
        ga_* { set expected north }
        default { set expected south }
    }
    set side none
    set layer ""
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} { set side west }
            if {[$box xMax] == [$die xMax]} { set side east }
            if {[$box yMin] == [$die yMin]} { set side south }
            if {[$box yMax] == [$die yMax]} { set side north }
        }
    }
    set expected_layer [expr {$expected in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$side ne $expected || $layer ne $expected_layer} {
        lappend wrong "$name ($side $layer)"
    }
}
verdict [expr {[llength $wrong] == 0}] "pin sides and layers: $signal_ports ports, [llength $wrong] wrong [lrange $wrong 0 4]"

# SRAM positions and orientations
set cdf {}
set anchors {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend cdf $inst }
        fakeram_256x64 { lappend anchors [list [um [[$inst getBBox] xMin]] $inst] }
    }
}
verdict [expr {[llength $cdf] == 1 && [llength $anchors] == 4}] "one CDF SRAM and four anchor banks"
set macros $cdf
foreach entry [lsort -real -index 0 $anchors] {
    lappend macros [lindex $entry 1]
}
foreach inst $macros {
    set box [$inst getBBox]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed"
    verdict [expr {[$box xMin] % [ord::microns_to_dbu 0.432] == 0 && [$box yMin] % [ord::microns_to_dbu 0.048] == 0}] \
        "[$inst getName] on the site and track grid"
}
if {[llength $cdf] == 1} {
    set box [[lindex $cdf 0] getBBox]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    verdict [expr {$centre < $die_width / 2 && [[lindex $cdf 0] getOrient] eq "MY"}] \
        [format "CDF SRAM west of centre (x %.1f um) with its pins east (%s)" $centre [[lindex $cdf 0] getOrient]]
}
if {[llength $anchors] == 4} {
    set core_top [um [$core yMax]]
    set orients {}
    foreach inst [lrange $macros 1 4] {
        lappend orients [$inst getOrient]
        verdict [expr {$core_top - [um [[$inst getBBox] yMax]] < 2.16}] \
            [format "[$inst getName] along the north edge (top %.2f um, core %.2f um)" [um [[$inst getBBox] yMax]] $core_top]
    }
    verdict [expr {$orients eq {MY R0 MY R0}}] "anchor pairs face their channels ($orients)"
    foreach {first second} [lrange $macros 1 4] {
        set channel [expr {[um [[$second getBBox] xMin]] - [um [[$first getBBox] xMax]]}]
        verdict [expr {abs($channel - $anchor_channel) < 0.5}] \
            [format "channel between [$first getName] and [$second getName] %.2f um" $channel]
    }
}

# Keep-outs: no row and no cell within the halo of a macro
set intruders 0
set rows_inside 0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            incr rows_inside
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            incr intruders
        }
    }
}
verdict [expr {$rows_inside == 0 && $intruders == 0}] "keep-outs of $macro_halo um: $rows_inside rows and $intruders cells inside"

# Routing layers: settings, ports and supply pins
verdict [expr {$max_routing_layer eq ($level eq "part" ? "M6" : "M7")}] "signal routing $min_routing_layer to $max_routing_layer"
set high 0
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]} {
                incr high
            }
        }
    }
}
verdict [expr {$high == 0}] "no pin above $max_routing_layer ($high)"

# Taps: every cell within 30 um of a tap in its row
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [um [$box xMin]]
    }
}
set far 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set nearest 1e9
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            set nearest [expr {min($nearest, abs($x - [um [$box xMin]]))}]
        }
    }
    if {$nearest > 30.0} {
        incr far
    }
}
verdict [expr {[dict size $taps] > 0 && $far == 0}] "taps in [dict size $taps] rows, $far cells beyond 30 um"

# Scan: no plain flop left, and each chain runs from its scan_in to its
# scan_out through every scan flop once
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} { incr plain }
    if {[string match SDFH* $name]} { incr scan_flops }
}
verdict [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops"
# Loads of a net, looking through the buffers that repair inserted
proc loads_through_buffers {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match BUFx* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[loads_through_buffers $output]
            }
        } else {
            lappend loads $term
        }
    }
    foreach port [$net getBTerms] {
        lappend loads $port
    }
    return $loads
}

set chained 0
set lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                set reached [expr {[$load getName] eq "scan_out\[$chain\]"}]
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set next [[[$load getInst] findITerm QN] getNet]
                incr length
            }
        }
        if {$next eq ""} break
        set net $next
    }
    verdict $reached "chain $chain: $length flops to scan_out\[$chain\]"
    lappend lengths $length
    incr chained $length
}
verdict [expr {$chained == $scan_flops && [llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chains hold $chained of $scan_flops scan flops, lengths $lengths"

if {$failures} {
    puts "check: $failures FAILED"
    exit 1
}
puts "check: all passed"
