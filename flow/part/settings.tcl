# Lane partition settings
set design edec_part
set build_dir build/flow/part
set netlist $build_dir/synth.v
set sdc_file constraints/edec_part_func.sdc

# SRAMs
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set macro_lefs [list $kit_dir/lef/fakeram7_64x256.lef $kit_dir/lef/fakeram_256x64.lef]
set macro_libs [list $kit_dir/lib/NLDM/fakeram7_64x256.lib $kit_dir/lib/NLDM/fakeram_256x64.lib]

# Floorplan: the frozen outline, and the starting utilization and aspect
# that the floorplan check holds it to
set die_size {195.696 99.36}
set core_utilization 0.54
set core_aspect 2.0
set core_margin 1.08
set macro_halo 2.0
# The SRAM grid's halo, inside the rows' halo, so that the core straps
# reach the rails of the first row beside each SRAM
set grid_halo 1.0
set cdf_west_strip 12.0
set cdf_channel 12.0
set anchor_channel 12.0

# Routing
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.60
# A BUFx10 driving 96 register selects in u_regs reached 335 ps of slew
set max_fanout 32
set vt_return_slack 60.0

# Scan chains of each clock
set scan_chains {clk {0 1 2 3}}

# Clock tree, and the hold margin that flat timing and the routed
# extraction need inside a partition. A scan path missed by 1.2 ps at 5,
# and 10 left 3.6 ps at FF, which flat timing reads 4 to 6 ps lower.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
# A 40 um cluster left a BUFx8 leaf with 22 registers over 29 by 40 um at
# 98 ps of clock slew against 60
set cluster_size 16
set cluster_diameter 20
set clock_gate_cell ICGx3_ASAP7_75t_R
set hold_margin 13.0
set hold_buffer_percent 25

# Routing resources kept back from global routing, the global router's
# passes over congestion and the detailed router's iterations
set layer_adjustment 0.25
set global_router fastroute
set congestion_iterations 50
set route_iterations 30
set clock_spacing_rule 1
set route_repair 1

# Timing ECO on the routed block (flow/eco.tcl), in three rounds, the
# final stage reading the last one's database: clock buffers sized up
# until every register's clock slew at TT is within the target, and split
# where the largest size still breaks the limit, and setup repaired with
# each round's margin (ps). With 3 ps, the first round on part-route-5
# reached +3.3 ps on its estimates and -4.6 ps once routed, and the
# second, with 8 ps, +4.4 ps and -1.1 ps. On that, a third repair took
# the estimate to -7.1 ps, so the third round instead delays the clock of
# each register still short of the margin by one buffer, where the paths
# that the register launches keep this room (ps) to spare.
set eco_database 14_eco.odb
set clock_slew_target 57.0
set clock_slew_limit 60.0
set eco_setup_margin {12_eco 3.0 13_eco 8.0 14_eco 8.0}
set eco_setup_repair {12_eco 1 13_eco 1 14_eco 0}
set eco_capture_delay {12_eco {} 13_eco {} 14_eco BUFx2_ASAP7_75t_SL}
set capture_delay_room 30.0

# Slew and load kept in hand by the repair at global routing, which
# detailed routing then spends (bank selects reached 377 ps against 320)
set slew_margin 20

# Buffer that delays an early gated branch, and the least lead it corrects.
# Behind BUFx2 balancing buffers, 15 registers of u_dequant/u_queue had
# 88.9 ps of clock slew at TT on part-route-3
set balance_buffer BUFx4_ASAP7_75t_R
set balance_step 20.0

# Buffer that feeds each clock gate from the register tree, and the delay
# it is reckoned to add
set gate_feed_buffer BUFx8_ASAP7_75t_L
set gate_feed_delay 45.0

# Buffers that may delay a gate whose registers miss setup, and the
# output slack each such gate keeps
set useful_skew_buffers 6
set useful_skew_margin 20.0
# How far past their mean useful skew may take registers on port paths,
# against sign-off's 50 ps
set useful_skew_port_limit 30.0
