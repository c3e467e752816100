# Lane partition, derates and port budgets

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a single typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_64x256/* fakeram_256x64/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_64x256/* fakeram_256x64/*}]

# Port drivers and loads
# The timing views are written without drivers, because write_timing_model
# would add the clock port's driver to every arc of the view.
if {![info exists ::env(EDEC_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
#
# Every partition input is driven by a top register next to the matching
# edge, on the same balanced tree: the lane input pipeline in the west
# column (prm, bs), the lane output pipeline in the east column (lat_ready),
# the gather router in the channel above (ga responses and serve requests)
# and the parameter bus stage in the channel below (cfg, ctl, bist, rst_n).
# At SS that register spends about 60 ps from clock to output, up to 100 um
# of buffered wire about 70 ps, and the balance against the partition's
# registers up to 30 ps. 300 ps covers that with margin and leaves 700 ps
# to the partition's own port registers.
#
# Every partition output is registered and feeds top logic before a top
# register. The worst case is prm_ready and bs_ready, which pass the
# clock-on AND and then select the 32 data bits and the skid entry of the
# top's last input stage: about 250 ps, plus 20 ps for the isolation clamp,
# 40 ps of wire and 30 ps of balance. 400 ps covers it and leaves the
# partition 600 ps from its output register to the pin.
#
# Minimum delays are 0 on both sides: the top's registers sit on the same
# balanced tree, and its hold repair works against the partition's view.

# West edge: parameters and bitstream
set west_inputs [get_ports {prm_valid prm_data* bs_valid bs_data*}]
set west_outputs [get_ports {prm_ready bs_ready}]
set_input_delay {*}$outside -max 300 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East edge: latents
set east_inputs [get_ports lat_ready]
set east_outputs [get_ports {lat_valid lat_data*}]
set_input_delay {*}$outside -max 300 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 400 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# North edge: gather requests, responses and serving
set gather_inputs [get_ports {ga_wrsp_* ga_ersp_* ga_wsrv_valid ga_wsrv_row* ga_esrv_valid ga_esrv_row*}]
set gather_outputs [get_ports {ga_wreq_* ga_ereq_* ga_wsrv_rsp_* ga_esrv_rsp_*}]
set_input_delay {*}$outside -max 300 $gather_inputs
set_input_delay {*}$outside -min 0 $gather_inputs
set_output_delay {*}$outside -max 400 $gather_outputs
set_output_delay {*}$outside -min 0 $gather_outputs

# South edge: reset, parameter bus, tile control and BIST
set control_inputs [get_ports {rst_n cfg_* ctl_start ctl_pass ctl_rows* ctl_cols* ctl_west_edge ctl_east_edge bist_start}]
set control_outputs [get_ports {ctl_done ctl_loaded ctl_stream_err bist_done bist_fail*}]
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 400 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# South edge: test controls
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
