# Test inputs in the flow
#
# Leave scan_en free in the flow, so that repair buffers its net and the
# shift paths get hold repair too. The enable only changes between shift
# and capture, so its paths get the ten core cycles of a shift period.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# test_mode is static, and sign-off holds it by case analysis in each
# mode. Repair leaves a constant net alone, so the flow times it as an
# ordinary input, which covers both of its values.
unset_case_analysis [get_ports test_mode]
