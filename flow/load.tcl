# Load a stage's design
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

# Silence the kit's known Liberty warning
suppress_message STA 1212

# Read one corner, the slow one unless the stage names another
if {![info exists library_corner]} {
    set library_corner SS
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_*.lib] 0]
}
foreach view $macro_libs {
    read_liberty $view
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
read_sdc $sdc_file

# Leave scan_en free in the flow, so that repair buffers its net and the
# shift paths get hold repair too. The enable only changes between shift
# and capture, so its paths get the ten core cycles of a shift period.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# Bar the kit's weak cells and the flop without a scan twin
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7*}]

# Wire parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
