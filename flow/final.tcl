# Fill, final database and extraction
set level $::env(LEVEL)
source flow/$level/settings.tcl
set input_db $build_dir/11_route.odb

# A level with ECO rounds finishes from the last round's database
if {[info exists eco_database]} {
    set input_db $build_dir/$eco_database
}

# FINAL_FROM names an earlier stage's database instead, so that sign-off
# can see a level before its detailed routing exists
if {[info exists ::env(FINAL_FROM)]} {
    set input_db $build_dir/$::env(FINAL_FROM)
    puts "final: from $input_db, without detailed routing"
}
set library_corners {SS FF}
set clock_tree_built 1
source flow/load.tcl
source flow/report.tcl

# Fill every empty site, decaps first
set fill_cells {}
foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells

# Release the kept port buffers, which global_connect leaves without
# supply connections (838 pins of part-route-4)
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extract, then report both corners on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
# Each corner reads the wires: a read without -corner left the fast
# corner's hold off from sign-off's
foreach corner $library_corners {
    read_spef -corner $corner $build_dir/final.spef
}
set_propagated_clock [all_clocks]
# A report that fails must not cost the stage its database
if {[catch {stage_report final} error]} {
    puts "final: report failed: $error"
}
report_clock_latency -include_internal_latency
