# The partitions' mean register clock arrival at a corner (ps), from the
# file that the partition's views stage writes beside each timing view.
# The partition's port budgets count from that mean, so the top's
# registers that meet the partition's are balanced against it.
proc partition_clock_arrival {corner} {
    global macro_libs
    set name [string map [list @corner@ $corner .lib .clock] [lindex $macro_libs 0]]
    set in [open $name]
    set arrival ""
    foreach line [split [read $in] \n] {
        if {[lindex $line 0] eq "clk"} {
            set arrival [lindex $line 1]
        }
    }
    close $in
    if {![string is double -strict $arrival]} {
        error "partition_clock_arrival: no arrival of clk in $name"
    }
    return $arrival
}
