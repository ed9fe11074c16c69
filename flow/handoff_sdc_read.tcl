# a hand-off SDC read alone at one corner (FLOW_CORNER) and written back for comparison
set design_input $::env(FLOW_BUILD)/6_final.odb
set constraints_later 1
source flow/setup.tcl
set_thread_count 4

read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC_BACK)
