set design_input $::env(FLOW_BUILD)/3_skew.odb
set tree_built 1
source flow/setup.tcl
source flow/steps.tcl

# every mode at both corners: functional setup and test-mode hold are repaired together
repair_setup
swap_vt_by_slack $vt_swap_thresholds $vt_swap_floor
repair_hold $clock_tree_hold_margin
detailed_placement
estimate_parasitics -placement
report_stage 3_repair
save_stage 3_repair
