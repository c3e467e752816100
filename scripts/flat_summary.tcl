# Flat timing summary
set summary_file [lindex $argv 0]
set sessions [lrange $argv 1 end]

set columns {mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps boundary_setup_ps boundary_hold_ps unannotated_pct unclocked leaf_cells result}
set widths {9 6 9 12 8 11 17 16 15 9 10 6}
proc row {values} {
    set cells {}
    foreach value $values width $::widths {
        lappend cells [format "%-*s" $width $value]
    }
    string trimright [join $cells " "]
}

# Read each session's row; a session that wrote none has failed
set lines [list [row $columns]]
set reasons {}
set failed 0
foreach session $sessions {
    set result_file $session/result.tsv
    if {![file exists $result_file]} {
        regexp {^(.*)_([A-Z]+)$} [file tail $session] -> mode corner
        lappend lines [row [list $mode $corner - - - - - - - - - FAIL]]
        lappend reasons "$mode $corner: the session wrote no result, see $session/flat.log"
        incr failed
        continue
    }
    set channel [open $result_file]
    set fields [split [string trimright [read $channel] \n] \t]
    close $channel
    lappend lines [row [lrange $fields 0 11]]
    if {[lindex $fields 11] ne "PASS"} {
        lappend reasons "[lindex $fields 0] [lindex $fields 1]: [lindex $fields 12]"
        incr failed
    }
}

# Write the table, the inputs and the reasons
set channel [open $summary_file w]
puts $channel "Flat timing of edec_top with its eight edec_part copies (times in ps)\n"
puts $channel [join $lines \n]
puts $channel "\nInputs"
foreach name {FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_PART_SPEF FLAT_TOP_SPEF FLAT_SDC} {
    if {[info exists ::env($name)]} {
        puts $channel [format "  %-18s %s" $name $::env($name)]
    }
}
if {[llength $reasons]} {
    puts $channel "\nFailures"
    foreach reason $reasons {
        puts $channel "  $reason"
    }
}
puts $channel "\nPaths: [join [lmap session $sessions { string cat $session /paths.txt }] {, }]"
close $channel

set channel [open $summary_file]
puts -nonewline [read $channel]
close $channel
if {$failed || ![llength $sessions]} {
    puts "flat-timing: FAIL ($failed of [llength $sessions] sessions)"
    exit 1
}
puts "flat-timing: PASS ([llength $sessions] sessions)"
