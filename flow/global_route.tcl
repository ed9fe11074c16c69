set design_input $::env(FLOW_BUILD)/3_repair.odb
set tree_built 1
source flow/setup.tcl
source flow/steps.tcl

route_globally $build/reports/global_route.congestion.rpt
estimate_parasitics -global_routing
read_constraints
report_stage global_route
repair_on_global_routes 4_global_route { repair_stage_timing $hold_margin }
report_stage 4_global_route
save_stage 4_global_route
