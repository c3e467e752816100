# Load a stage's design
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

# Silence the kit's known Liberty warning
suppress_message STA 1212

# Read the slow corner, or each corner that the stage lists. A macro view
# named with @corner@ has one file per corner.
if {![info exists library_corners]} {
    set library_corners [expr {[info exists library_corner] ? $library_corner : "SS"}]
}
set corner_flag {}
if {[llength $library_corners] > 1} {
    define_corners {*}$library_corners
}
foreach corner $library_corners {
    if {[llength $library_corners] > 1} {
        set corner_flag [list -corner $corner]
    }
    # The first release of each file, as sign-off reads
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$corner_flag [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty {*}$corner_flag [lindex [lsort [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
    }
    set view_corner [dict get {SS slow TT typical FF fast} $corner]
    foreach view $macro_libs {
        read_liberty {*}$corner_flag [string map [list @corner@ $view_corner] $view]
    }
}

# Read the previous stage, or the netlist for the first one
if {$input_db ne ""} {
    read_db $input_db
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach view $macro_lefs {
        read_lef $view
    }
    read_verilog $netlist
    link_design $design
}

# Wire parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# After the tree, port budgets count from the registers' mean clock
# arrival, which needs the tree's wires estimated first
if {[info exists clock_tree_built]} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
}
read_sdc $sdc_file
source flow/test_inputs.tcl

# Bar the kit's weak cells and the flop without a scan twin
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7*}]
