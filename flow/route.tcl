set design_input $::env(FLOW_BUILD)/4_global_route.odb
set tree_built 1
source flow/setup.tcl
source flow/steps.tcl

# the global routes of the stage before, kept in its database as guides
detailed_route -output_drc $build/reports/route.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -droute_end_iter $detail_route_iterations
save_stage 5_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
report_stage 5_route
