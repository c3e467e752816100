# Top level, functional mode, partitions 4 to 7 off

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
# While scan_en is low the chains carry no data: the scan flops ignore SI,
# and scan_out only shows the last flop of each chain.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Partitions 4 to 7 off
# Their outputs are clamped to 0 while they are off, so the clamp enables
# are held low and no path leaves a switched partition.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *u_iso_part*] -filter "direction == input && name == B"]
