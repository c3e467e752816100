# Lane partition, scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift held
# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/edec_part_ports.sdc

# Scan ports
# Chains reach the top's south pins over up to 800 um without a register,
# so the top takes 30% of the shift period on each side.
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
