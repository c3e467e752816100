# Detailed route
set level $::env(LEVEL)
source flow/$level/settings.tcl
set input_db $build_dir/10_grt.odb
set clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc $build_dir/11_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $route_iterations
write_db $build_dir/11_route.odb
