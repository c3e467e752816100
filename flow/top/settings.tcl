# Top level settings
set design edec_top
set build_dir build/flow/top
set netlist $build_dir/synth.v
set sdc_file constraints/edec_top_func.sdc

# Hardened partitions, by their placed views
set macro_lefs [list build/flow/part/edec_part.lef]
set macro_libs [list build/flow/part/edec_part_slow.lib]

# Floorplan: one column of partitions with a channel under each, a west
# column for the lane inputs and the control block, an east column for
# the lane outputs
set core_margin 2.16
set channel_height 8.64
set west_column 20.736
set east_column 12.096
set macro_halo 1.08
set control_height 50.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.60
set vt_return_slack 60.0

# Scan chains of each clock
set scan_chains {clk {32 33 34 35} pclk {36}}
