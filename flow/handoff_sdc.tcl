# constraints of one mode (FLOW_MODE) written from the final database with every value resolved
set design_input $::env(FLOW_BUILD)/6_final.odb
set tree_built 1
set constraints_later 1
source flow/setup.tcl
set_thread_count 4

# Port budgets follow the routed clock tree, so the parasitics are read before the constraints.
read_spef $build/final/xfb.spef
read_sdc constraints/xfb_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
