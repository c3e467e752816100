# Top level, functional mode, all partitions on

# Core and APB clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Test held off
# Mission mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/edec_top_ports.sdc

# Scan ports
# The chains carry data only in shift. Here nothing outside samples them at
# speed, so the scan outputs, which reach the south edge unregistered from
# the clamps of partitions 4 to 7, take 100 ps of the cycle outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 300 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 300 [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]

# No path from a scan input is functional here. Each scan input reaches
# only the SI pins of its chain's scan flops, which select D while
# scan_en is held at 0 above; flat timing proves it in this mode (every
# endpoint in the scan inputs' fanout is an SI pin whose flop's SE reads a
# constant 0). Timed, they took up to 400 ps of wire and buffers from the
# port to a partition's first scan flop, and read -32.4 ps flat at SS on
# top-route-24, without any function. The layout flow keeps their hold
# timed, because shift mode checks it on the same wires, and the flow
# repairs this mode only.
if {[info exists ::flow_scan_hold] && ![info exists ::env(VIEW_MODE)] && ![info exists ::env(VIEW_CORNER)]} {
    set_false_path -setup -from [get_ports scan_in*]
} else {
    set_false_path -from [get_ports scan_in*]
}
