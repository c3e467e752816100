# Even pin spreading

# Spread pins evenly over the spans of one edge, in the order given, each
# on a routing track: M4 (0.048 um from 0.012) on the side edges, M5 (the
# same grid) on the north and south edges
proc spread_pins {names edge spans} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical
    set length 0.0
    foreach span $spans {
        set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
    }
    set step [expr {$length / [llength $names]}]
    set span_index 0
    set offset [expr {$step / 2}]
    foreach name $names {
        lassign [lindex $spans $span_index] low high
        while {$low + $offset > $high} {
            set offset [expr {$offset - ($high - $low)}]
            incr span_index
            lassign [lindex $spans $span_index] low high
        }
        set track [expr {round(($low + $offset - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            west  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0.06 $track] -pin_size {0.12 0.024} }
            east  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_width - 0.06}] $track] -pin_size {0.12 0.024} }
            north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track [expr {$die_height - 0.06}]] -pin_size {0.024 0.12} }
            south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track 0.06] -pin_size {0.024 0.12} }
        }
        set offset [expr {$offset + $step}]
    }
    puts [format "pins: %3d on the %s edge, %.2f um apart" [llength $names] $edge $step]
}
