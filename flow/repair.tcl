set design_input $::env(FLOW_BUILD)/3_cts.odb
set tree_built 1
source flow/setup.tcl
source flow/steps.tcl

# every mode at both corners: functional setup and test-mode hold are repaired together
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
swap_vt_by_slack $vt_swap_thresholds $vt_swap_floor
repair_hold $clock_tree_hold_margin
detailed_placement
estimate_parasitics -placement
report_stage 3_repair
save_stage 3_repair
