# Clock tree
set level $::env(LEVEL)
source flow/$level/settings.tcl
set input_db $build_dir/8_place.odb
set library_corners {SS FF}
source flow/load.tcl
source flow/report.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Give every clock gate the drive of the larger gate. The anchor store's
# gated rows, driven by an ICGx1 without a buffer, had 98 ps of clock slew
# against 60.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "cts: $resized clock gates resized to $clock_gate_cell"

# Build the level's tree
source flow/$level/clock.tcl

# Legalize the tree
estimate_parasitics -placement
detailed_placement
write_db $build_dir/9_cts_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
    exit
}

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/test_inputs.tcl
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners with RVT buffers, which give
# more delay per cell than LVT
estimate_parasitics -placement
repair_timing -setup -repair_tns 20
set_dont_use [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]

# Free the kept port buffers for hold repair, which stops with RSZ-3009
# on a port whose only load is a kept buffer
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}

# Hold repair stops with an error at its buffer limit. The stage goes
# on, and what is left shows in its report.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} error]} {
    puts "hold repair stopped: $error"
}
foreach inst $kept {
    $inst setDoNotTouch 1
}
unset_dont_use [get_lib_cells */*_ASAP7_75t_L]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build_dir/9_cts.odb
# A report that fails must not cost the stage its database
if {[catch {stage_report cts} error]} {
    puts "cts: report failed: $error"
}
