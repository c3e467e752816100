# Test inputs in the flow
#
# Leave scan_en free in the flow, so that repair buffers its net and the
# shift paths get hold repair too. The enable only changes between shift
# and capture, so its paths get the ten core cycles of a shift period.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
