# Stage reports
proc stage_report {stage} {
    report_design_area
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "%s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $stage $total \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
    global library_corners
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_clock_skew
    report_clock_min_period
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner [lindex $library_corners end] -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
