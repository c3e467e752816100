# Flat timing across the partitions and the top
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
set annotation_limit_pct [expr {[info exists ::env(FLAT_UNANNOTATED_PCT)] ? $::env(FLAT_UNANNOTATED_PCT) : 2.0}]
set part_netlist $::env(FLAT_PART_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_spef [string map [list @corner@ $corner] $::env(FLAT_PART_SPEF)]
set top_spef [string map [list @corner@ $corner] $::env(FLAT_TOP_SPEF)]
set sdc_file [string map [list @mode@ $mode] $::env(FLAT_SDC)]
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

file mkdir $out_dir
set result_file $out_dir/result.tsv
file delete -force $result_file
set problems {}

set start [clock seconds]
proc progress {text} {
    puts [format "flat %s %s: %s (%d s)" $::mode $::corner $text [expr {[clock seconds] - $::start}]]
    flush stdout
}

proc problem {text} {
    lappend ::problems $text
    puts "flat $::mode $::corner: FAIL $text"
}

# Write the result row, which the summary reads
proc finish {values} {
    set row [list $::mode $::corner {*}$values [expr {[llength $::problems] ? "FAIL" : "PASS"}] [join $::problems "; "]]
    set channel [open $::result_file w]
    puts $channel [join $row \t]
    close $channel
    progress [expr {[llength $::problems] ? "FAIL" : "PASS"}]
    exit [expr {[llength $::problems] ? 1 : 0}]
}

# Stop on the first input that is missing
foreach path [list $part_netlist $top_netlist $part_spef $top_spef $sdc_file] {
    if {![file readable $path]} {
        problem "cannot read $path"
        finish {- - - - - - - - -}
    }
}

# Read the kit's Liberty of this corner
source [file dirname [info script]]/flat_liberty.tcl
read_kit_liberty $corner $out_dir/liberty
progress "Liberty read"

# Link the top with the partition netlist under it
foreach netlist [list $part_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
        problem "cannot read $netlist: $message"
        finish {- - - - - - - - -}
    }
}
if {[catch {link_design -no_black_boxes edec_top} message] || ![sta::network_is_linked]} {
    problem "edec_top does not link, see the warnings above"
    finish {- - - - - - - - -}
}
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "edec_part"} {
        problem "$instance is not an instance of edec_part"
    }
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unlinked 0
foreach cell $leaf_cells {
    if {[get_property $cell liberty_cell] eq ""} {
        incr unlinked
    }
}
if {$unlinked} {
    problem "$unlinked leaf instances have no Liberty cell"
}
progress "linked [llength $leaf_cells] leaf instances"

# Read the top's parasitics, then each partition copy's
read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $part_spef
}
progress "parasitics read"

# Read the mode's constraints with the tree built
# clock_tree_built makes the port budgets count from the mean register
# arrival. Flat, that mean takes in the partitions' registers too, so the
# top's port figures here differ slightly from the top's own sign-off run.
# Placed databases have no tree yet, so they are timed with ideal clocks.
set ::clock_tree_built $propagated
read_sdc $sdc_file
if {$propagated} {
    set_propagated_clock [all_clocks]
} else {
    problem "clocks are ideal"
}

# Derate the SRAMs
# The top's constraints carry no SRAM derate, as the top has no SRAM of its
# own. Flat, the partitions' SRAMs get the 10% that their views need.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_64x256/* fakeram_256x64/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_64x256/* fakeram_256x64/*}]
progress "constraints read from $sdc_file"

# Open the clock gates that shift holds open
# In shift, ENA is held at 1 on every gate whose ENA reads 0 while SE reads
# 1. OpenSTA's constant propagation takes GCLK from CLK and ENA alone, so it
# reads such a gate as stopped although SE opens it. The case sits on the
# gate's own pin, leaves the net's other loads at 0 and draws warning 1521
# once per gate. A gate whose clock is stopped still fails below.
set open_gates {}
if {$mode eq "shift"} {
    foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICGx*" *] {
        set name [get_full_name $gate]
        if {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "1"
            && [sta::pin_sim_logic_value [get_pins $name/ENA]] eq "0"} {
            lappend open_gates $name
        }
    }
    foreach name $open_gates {
        set_case_analysis 1 [get_pins $name/ENA]
    }
    progress "[llength $open_gates] clock gates with ENA tied low opened by SE"
}

# Check the parasitic annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach {match count} [regexp -all -inline -line {^Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr unannotated $count
}
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output" *]]
set unannotated_pct [expr {$drivers ? 100.0 * $unannotated / $drivers : 100.0}]
if {$unannotated_pct > $annotation_limit_pct} {
    problem [format "%d of %d drivers unannotated (%.1f%%)" $unannotated $drivers $unannotated_pct]
}
progress [format "%d of %d drivers unannotated (%.2f%%)" $unannotated $drivers $unannotated_pct]

# Count registers that no clock reaches
# In the functional modes a register whose clock is held constant is
# stopped there and only listed. In shift every register must be clocked.
set unclocked {}
set stopped {}
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} {
        continue
    }
    if {$mode ne "shift" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend stopped [get_full_name $pin]
    } else {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    problem "[llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
}
progress "[llength $unclocked] register clock pins without a clock, [llength $stopped] stopped"

# Report the worst slack and TNS
proc ps {value} {
    if {abs($value) > 1e20} {
        return inf
    }
    format %.1f $value
}
set setup_slack [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach {side slack} [list setup $setup_slack hold $hold_slack] {
    if {abs($slack) > 1e20} {
        problem "no $side path is timed"
    } elseif {$slack < 0} {
        problem "$side slack [ps $slack] ps"
    }
}
progress "setup [ps $setup_slack] ps (TNS [ps $setup_tns]), hold [ps $hold_slack] ps (TNS [ps $hold_tns])"

# Write the five worst paths, and those across partition boundaries apart
# Path ends live only until the next search, so each set is reported
# right after it is found.
set report [open $out_dir/paths.txt w]
puts $report "Flat timing, mode $mode, corner $corner\n"
puts $report $annotation
puts $report "Register clock pins without a clock: [llength $unclocked]"
foreach pin [lrange $unclocked 0 199] {
    puts $report "  $pin"
}
puts $report "\nRegister clock pins stopped in this mode: [llength $stopped]"
foreach pin [lrange $stopped 0 199] {
    puts $report "  $pin"
}
if {$mode eq "shift"} {
    puts $report "\nClock gates with ENA tied low, held at 1 as SE opens them: [llength $open_gates]"
    foreach name $open_gates {
        puts $report "  $name"
    }
}
close $report
set boundary_pins [get_pins -quiet [lmap instance $partitions { string cat $instance /* }]]
set report_options {-format full_clock_expanded -fields {hier_pins slew cap fanout} -digits 1}
sta::parse_report_path_options flat_timing report_options full 0
sta::redirect_file_append_begin $out_dir/paths.txt
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    sta::report_line "\n==== Five worst $check paths\n"
    sta::report_path_ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4]
    sta::report_line "\n==== Five worst $check paths across partition boundaries\n"
    set ends [lrange [find_timing_paths -through $boundary_pins -path_delay $side -group_path_count 5 -sort_by_slack] 0 4]
    sta::report_path_ends $ends
    set boundary($check) [expr {[llength $ends] ? [ps [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
}
sta::redirect_file_end
foreach check {setup hold} {
    if {$boundary($check) eq "none"} {
        problem "no $check path crosses a partition boundary"
    }
}
progress "across partition boundaries: setup $boundary(setup) ps, hold $boundary(hold) ps"
progress "paths written to $out_dir/paths.txt"

finish [list [ps $setup_slack] [ps $setup_tns] [ps $hold_slack] [ps $hold_tns] \
    $boundary(setup) $boundary(hold) [format %.2f $unannotated_pct] [llength $unclocked] [llength $leaf_cells]]
