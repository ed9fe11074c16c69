set design_input $::env(FLOW_BUILD)/5_trim.odb
set tree_built 1
source flow/setup.tcl

# fill, supplies and a last look at the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final

# hand-off views that one session can write; Liberty needs a session a corner (views.tcl)
set final $build/final
file mkdir $final
file copy -force $build/6_final.def $final/xfb.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final/xfb.v
write_abstract_lef -bloat_occupied_layers $final/xfb.lef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
write_spef $final/xfb.spef
write_sdc -no_timestamp $final/xfb.sdc
file delete -force $final/scan
file copy $build/3_cts.scan $final/scan
report_stage 6_final
