# Layout figures table
lassign $argv level slvt_max_pct table_file
set corners {SS FF}
set failures {}

# Read the figures of each corner, and the partition's beside the top's
proc read_figures {path prefix} {
    set channel [open $path]
    foreach line [split [string trimright [read $channel] \n] \n] {
        lassign [split $line \t] name value
        set ::figure($prefix$name) $value
    }
    close $channel
}
set figure_dir [file dirname $table_file]/layout
foreach corner $corners {
    set path $figure_dir/${level}_$corner.tsv
    if {![file exists $path]} {
        lappend failures "no figures at $corner, see $figure_dir/${level}_$corner.log"
        continue
    }
    read_figures $path $corner,
    if {$level eq "top" && [file exists $figure_dir/part_$corner.tsv]} {
        read_figures $figure_dir/part_$corner.tsv part$corner,
    }
}

proc value {corner name} {
    if {[info exists ::figure($corner,$name)]} {
        return $::figure($corner,$name)
    }
    return -
}

proc share {part whole} {
    if {![string is double -strict $part] || ![string is double -strict $whole] || $whole == 0} {
        return -
    }
    format %.1f [expr {100.0 * $part / $whole}]
}

set lines {}
if {[info exists figure(SS,cells)]} {
    set slvt_count_pct [share [value SS cells_SL] [value SS cells]]
    set slvt_area_pct [share [value SS cell_area_SL_um2] [value SS cell_area_um2]]

    # Cells and Vt share
    lappend lines "Cells" [format "  %-34s %12s %12s" "" count "area (um2)"]
    lappend lines [format "  %-34s %12s %12s" "standard cells" [value SS cells] [value SS cell_area_um2]]
    foreach {vt label} {L LVT R RVT SL SLVT other "other"} {
        lappend lines [format "  %-34s %12s %12s" $label [value SS cells_$vt] [value SS cell_area_${vt}_um2]]
    }
    lappend lines [format "  %-34s %11s%% %11s%%" "SLVT share (at most $slvt_max_pct%)" $slvt_count_pct $slvt_area_pct]
    lappend lines "" [format "  %-34s %12s" "core area (um2)" [value SS core_area_um2]]
    lappend lines [format "  %-34s %12s" "macro area (um2)" [value SS macro_area_um2]]
    lappend lines [format "  %-34s %11s%%" "utilization (cells, taps, macros)" [value SS utilization_pct]]
    foreach pct [list $slvt_count_pct $slvt_area_pct] kind {count area} {
        if {$pct eq "-" || $pct > $slvt_max_pct} {
            lappend failures "SLVT share by $kind is $pct%, above $slvt_max_pct%"
        }
    }
}

# Clock arrivals at both corners
set clock_rows {}
foreach key [lsort [array names figure SS,*]] {
    set name [lindex [split $key ,] 1]
    if {[regexp {^clock:(\w+):registers$} $name -> clock]} {
        lappend clock_rows [list "$clock registers" clock:$clock:registers]
        lappend clock_rows [list "$clock arrival min (ps)" clock:$clock:arrival_min_ps]
        lappend clock_rows [list "$clock arrival max (ps)" clock:$clock:arrival_max_ps]
        lappend clock_rows [list "$clock skew, max - min (ps)" clock:$clock:skew_ps]
    }
}
foreach key [lsort -dictionary [array names figure SS,pin:*]] {
    set name [lindex [split $key ,] 1]
    lappend clock_rows [list "[string range $name 4 end] (ps)" $name]
}
lappend clock_rows [list "registers without a clock" unclocked_registers]

# Add the partition's own insertion to its clock pins at the top
foreach corner $corners {
    set pins [lmap key [array names figure $corner,pin:u_part*/clk] { set figure($key) }]
    set low [value part$corner clock:clk:arrival_min_ps]
    set high [value part$corner clock:clk:arrival_max_ps]
    if {$level ne "top" || ![llength $pins] || $low eq "-"} {
        continue
    }
    set figure($corner,partition_min) [format %.1f [expr {[tcl::mathfunc::min {*}$pins] + $low}]]
    set figure($corner,partition_max) [format %.1f [expr {[tcl::mathfunc::max {*}$pins] + $high}]]
    set top_low [value $corner clock:clk:arrival_min_ps]
    set top_high [value $corner clock:clk:arrival_max_ps]
    if {$top_low ne "-"} {
        set figure($corner,all_skew) [format %.1f [expr {max($top_high, $figure($corner,partition_max)) - min($top_low, $figure($corner,partition_min))}]]
    }
}
if {[info exists figure(SS,partition_min)]} {
    lappend clock_rows [list "partition registers min (ps)" partition_min]
    lappend clock_rows [list "partition registers max (ps)" partition_max]
    lappend clock_rows [list "clk skew with partitions (ps)" all_skew]
}
lappend lines "" "Clock, late arrival from the clock port" [format "  %-34s %12s %12s" "" SS FF]
foreach row $clock_rows {
    lassign $row label name
    lappend lines [format "  %-34s %12s %12s" $label [value SS $name] [value FF $name]]
}
foreach corner $corners {
    set count [value $corner unclocked_registers]
    if {$count ne "-" && $count > 0} {
        lappend failures "$count registers have no clock at $corner"
    }
}

# Write the table and the verdict
set channel [open $table_file w]
puts $channel "Layout figures of edec_$level ([lindex [value SS source] 0])\n"
puts $channel [join $lines \n]
if {[llength $failures]} {
    puts $channel "\nFailures"
    foreach failure $failures {
        puts $channel "  $failure"
    }
}
close $channel
set channel [open $table_file]
puts -nonewline [read $channel]
close $channel
if {[llength $failures]} {
    puts "layout-figures $level: FAIL"
    exit 1
}
puts "layout-figures $level: PASS"
