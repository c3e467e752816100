# Top level settings
set design edec_top
set build_dir build/flow/top
set netlist $build_dir/synth.v
set sdc_file constraints/edec_top_func.sdc
# Keep the scan inputs' hold timed in the flow (their setup stays false).
# Declared false for both, they got no hold repair, and shift mode failed
# hold at scan_in[35] by 83 ps on top-route-27.
set ::flow_scan_hold 1

# Hardened partitions, by their views of record
set macro_lefs [list views/edec_part/edec_part.lef]
set macro_libs [list views/edec_part/edec_part_@corner@.lib]

# Floorplan: one column of partitions with a channel under each, a west
# column for the lane inputs and the control block, an east column for
# the lane outputs
# On run top-route-7, CUGR's guides in channels 2 to 5 took 69 to 90% of
# the M4 tracks across the partitions' width (31,637 of 35,262 um in
# channel 4): gather buses, clamps, and the repair's buffer nets. The
# channels grow from 8.64 to 10.8 um, the widest on the 2.16 um slot grid
# within the specification's 12 um.
set core_margin 2.16
set channel_height 10.8
set west_column 20.736
set east_column 12.096
set macro_halo 1.08
# Gap between the control block and u_part0's west pins
set pin_keepout 3.24
# Routing keep-out at each partition's west edge, outside and inside it
set edge_keepout 0.3
set edge_keepout_inside 0.5
set edge_keepout_layers {M2 M3 M5 M6 M7}
set control_height 50.0

# Pitch of the cells' M5 straps. At 2.16 um, the via stacks from the M2
# rails up to them put an M3 and an M4 pad at every rail under every
# strap, about one M4 track in five across the channels, where the
# top's horizontal routing runs. The channels' cells draw little, and
# the partitions take their supply through M7 to their M6 pins.
set cell_strap_pitch 4.32

# Power mesh on M8 and M9: a VDD and a VSS strap every 8 um, so that each
# 16 um bump covers two straps of its own rail
set mesh_width 1.6
set mesh_pitch 8.0
set bump_pitch 50.0
set bump_size 16.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.60
set max_fanout 32
set vt_return_slack 60.0

# Scan chains of each clock
set scan_chains {clk {32 33 34 35} pclk {36}}

# Clock trunk, taps, and the delay lines that stand for the partitions'
# insertion, which the tree stage lengthens one buffer at a time
set trunk_root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set delay_stages 3
# The late and early derates of the ports' constraints, which the tree
# stage applies to the partitions' mean arrival when it balances against it
set ocv_late 1.05
set ocv_early 0.95

# Clock tree of each slot and hold
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cluster_size 16
set cluster_diameter 24
set clock_gate_cell ICGx3_ASAP7_75t_R
set hold_margin 5.0
# Hold repair stopped at 8% on top-route-3 (RSZ-0060) with 397 scan paths
# between neighboring slots still short by up to 135 ps
set hold_buffer_percent 20

# Routing resources kept back from global routing, the global router's
# passes over congestion and the detailed router's iterations
set layer_adjustment 0.25
set global_router cugr
# CUGR keeps the lowest layer it is given for pin access and routes on the
# layers above it. Given M2, it left M2 empty in the channels (8,248 um of
# M2 in the routed top-route-22 against 159,146 um of M4) and overflowed
# M4 instead. Given M1, it routes from M2 up, and its M1 guides are the
# pins' own patches as before.
set cugr_min_layer M1
set congestion_iterations 10
set route_iterations 12
set clock_spacing_rule 0
set route_repair 1

# Slew and load kept in hand by the repair at global routing, which
# detailed routing then spends (bank selects reached 377 ps against 320)
set slew_margin 20

# Buffer that delays an early gated branch, and the least lead it corrects
set balance_buffer BUFx2_ASAP7_75t_R
set balance_step 20.0

# Timing ECO on the routed top (flow/eco.tcl), four rounds: clock buffers
# sized up until every register's clock slew at TT is within the target,
# slew and load repaired, setup with the scan enable held low, then hold
set eco_database 15_eco.odb
set clock_slew_target 57.0
set clock_slew_limit 60.0
# The third round repairs setup to a 10 ps margin: at 5 ps, sign-off read
# -2.5 ps on bs_valid[4] after top-route-24's third round had routed
set eco_setup_margin {12_eco 5.0 13_eco 5.0 14_eco 10.0 15_eco 5.0}
set eco_setup_repair {12_eco 1 13_eco 1 14_eco 1 15_eco 1}
set eco_capture_delay {12_eco {} 13_eco {} 14_eco {} 15_eco {}}
set capture_delay_room 30.0
set eco_setup_case {scan_en 0}
# The changed nets crowded the old wires at the top while its channels
# overflowed (4,447 violations at 60% of the first pass on top-route-18),
# so the first round routes the whole top again on new guides. The
# later ones route only the nets that they changed.
set eco_route_whole {12_eco 1 13_eco 0 14_eco 0 15_eco 0}
# Only the first round removes buffers in its setup repair. On
# top-route-24 the removals left the repair's own worst path, a scan
# input into u_part6, at -100.0 and -93.7 ps after the first two rounds,
# from -21.3 and -18.4, and on top-route-36 the second round removed 55
# buffers and went from +0.9 to -26.5 ps. The third round repairs hold
# with a margin that covers what the second round's routing took (5 ps
# repaired, -4.7 to -6.9 ps read by sign-off after routing)
set eco_buffer_removal {12_eco 1 13_eco 0 14_eco 0 15_eco 0}
set eco_hold_margin {12_eco 5.0 13_eco 5.0 14_eco 15.0 15_eco 10.0}
# A fourth round takes what the third round's routing left: its repair
# passes rerouted nets beside the new ones, and on top-route-26 one of
# them, ga_wsrv_row[7] from INVx1 u_gather0/_155_, came out at 0.337 ns
# of slew at SS, with setup -0.4 ps on three endpoints. It changes few
# nets, so its hold margin is 10 ps.
# A clock buffer's copy stands beside it, fed from its input, so that a
# leaf split in two rounds makes no chain (flow/eco.tcl)
set clock_split_parallel 1
# Slew repair in the rounds aims 10% under the kit's limit, and then sizes
# up the drivers of the pins that are still over that on the extracted
# wires
set eco_slew_margin 10
set eco_slew_limit 320.0
# Two-pin nets that CUGR takes round a partition get guides over M7
set route_guides flow/top/cross_guides.tcl
