# The block's Liberty at the one corner of FLOW_CORNER, alone in its session: with several
# corners loaded every view would take the slow clock-to-output. The constraints leave out the
# port driver, which would otherwise be counted into every arc.
set design_input $::env(FLOW_BUILD)/6_final.odb
set timing_view_constraints 1
set tree_built 1
set constraints_later 1
source flow/setup.tcl

# Port budgets follow the routed clock tree, so the parasitics are read before the constraints.
read_spef $build/final/xfb.spef
read_constraints
write_timing_model -library_name xfb_$::env(FLOW_CORNER) -cell_name xfb $build/final/xfb_$::env(FLOW_CORNER).lib
