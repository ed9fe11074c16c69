# the block's Liberty at one corner, alone in its session, from the driver-free constraints
source flow/handoff_sdc_read.tcl

read_spef $build/final/xfb.spef
write_timing_model -library_name xfb_$::env(FLOW_CORNER) -cell_name xfb $::env(HANDOFF_LIBERTY)
