# Layout figures of one level at one corner
set level $::env(LAYOUT_LEVEL)
set corner $::env(LAYOUT_CORNER)
set out_dir $::env(LAYOUT_DIR)
source flow/$level/settings.tcl
set db_file [string map [list @level@ $level] $::env(LAYOUT_DB)]
set spef_file [string map [list @level@ $level @corner@ $corner] $::env(LAYOUT_SPEF)]
set sdc_file [string map [list @level@ $level] $::env(LAYOUT_SDC)]

file mkdir $out_dir
set figures_file $out_dir/${level}_$corner.tsv
file delete -force $figures_file
set figures {}

proc progress {text} {
    puts "layout $::level $::corner: $text"
    flush stdout
}

proc figure {name value} {
    lappend ::figures $name $value
}

# Stop on a missing input
foreach path [list $db_file $spef_file $sdc_file] {
    if {![file readable $path]} {
        progress "FAIL cannot read $path"
        exit 1
    }
}

# Read Liberty, the partition views at the top too
source scripts/flat_liberty.tcl
read_kit_liberty $corner $out_dir/liberty_$level$corner
set view_corner [dict get {SS slow FF fast} $corner]
foreach view $macro_libs {
    if {[string match *@corner@* $view]} {
        read_liberty [string map [list @corner@ $view_corner] $view]
    }
}
read_db $db_file
read_spef $spef_file
progress "read $db_file and $spef_file"

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Count standard cells by Vt, leaving out fill, decap and taps
set block [ord::get_db_block]
set to_um2 [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
set counts [dict create L 0 R 0 SL 0 other 0]
set areas [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[string match CORE_SPACER $type] || [string match ENDCAP* $type]} {
        continue
    }
    set vt other
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
}
set cell_count [tcl::mathop::+ {*}[dict values $counts]]
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
figure cells $cell_count
figure cell_area_um2 [format %.1f $cell_area]
foreach vt {L R SL other} {
    figure cells_$vt [dict get $counts $vt]
    figure cell_area_${vt}_um2 [format %.1f [dict get $areas $vt]]
}

# Utilization counts cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $to_um2}]
figure core_area_um2 [format %.1f $core_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
progress "$cell_count standard cells, [dict get $counts SL] SLVT"

# Collect late clock arrivals at the registers, by clock
# Macros' clock pins are listed apart: an SRAM or a partition is no
# register of this level's tree.
set unclocked 0
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $pin
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {$arrival eq "" || abs($arrival) > 1e20 || [llength $clocks] == 0} {
        incr unclocked
        continue
    }
    foreach clock $clocks {
        lappend arrivals([get_name $clock]) $arrival
    }
}
figure unclocked_registers $unclocked
foreach clock [lsort [array names arrivals]] {
    set values $arrivals($clock)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    figure clock:$clock:registers [llength $values]
    figure clock:$clock:arrival_min_ps [format %.1f $low]
    figure clock:$clock:arrival_max_ps [format %.1f $high]
    figure clock:$clock:skew_ps [format %.1f [expr {$high - $low}]]
}

# Report each macro's clock pin
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
    set arrival [get_property $pin arrival_max_rise]
    figure pin:[get_full_name $pin] [expr {$arrival eq "" || abs($arrival) > 1e20 ? "none" : [format %.1f $arrival]}]
}
progress "[llength [array names arrivals]] clocks, [llength $macro_pins] macro clock pins, $unclocked registers without a clock"

# Write the figures
set channel [open $figures_file w]
puts $channel "source\t$db_file $spef_file $sdc_file"
foreach {name value} $figures {
    puts $channel "$name\t$value"
}
close $channel
progress "figures written to $figures_file"
