# Test inputs in the flow
#
# Leave scan_en free in the flow, so that repair buffers its net and the
# shift paths get hold repair too. The enable only changes between shift
# and capture, so its paths get the ten core cycles of a shift period.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# Give scan_en the same ten cycles into the APB domain. Bounded there to
# one core cycle as a crossing, its paths into u_apb read about -370 ps
# on top-route-20 and -22, and headed every stage's setup repair at the top.
if {[llength [get_clocks -quiet pclk]]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
}
