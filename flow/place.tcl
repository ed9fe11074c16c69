set design_input $::env(FLOW_BUILD)/1_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
source flow/port_regions.tcl

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1 -keep_resize_below_overflow $place_keep_repair

# chains by location, inside their shift groups
set chains [stitch_scan_chains $scan_band_height 0]
write_scan_definitions $chains $build/2_place.scan
foreach entry $chains {
    lassign $entry chain group members
    puts "scan: chain $chain in group $group holds [llength $members] flops"
}

source flow/port_fanout.tcl

# Every port gets a buffer and the wide nets a tree. The test inputs are released from their
# case values meanwhile, since each of them switches in some mode.
set held_ports [get_ports {test_mode scan_en bist_mode scan_in[*]}]
unset_case_analysis $held_ports
buffer_ports
# buffer_ports leaves the clock inputs out
foreach port $clock_ports {
    insert_buffer -buffer_cell $clock_port_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}
# The ready inputs drive their first gates, which stand beside their pins, through an input
# buffer of set size. Their nets stay open to hold repair, since every later net of these
# short paths is kept.
foreach port $ready_ports {
    set port_net [[$block findBTerm $port] getNet]
    replace_cell [plain_name [[lindex [$port_net getITerms] 0] getInst]] $ready_input_buffer
}
# The scan inputs' hold in shift and capture is counted from the mean arrival of their
# group, and the flow's estimate of these port paths read up to 15.6 ps better than the
# extracted sign-off in release 1.1, more than the hold margin. A delay cell behind each
# port buffer covers it; these paths have over 1 ns of setup slack.
# The vertex data inputs had the same fault in func at FF (+2.2 ps in release 1.2), so they
# get a smaller delay cell, since their setup at SS is counted from 400 ps of input delay.
set block [ord::get_db_block]
foreach {pattern cell name} [list scan_in* $scan_in_delay_cell scan_in vin_data* $vin_data_delay_cell vin_data] {
    foreach port [get_ports $pattern] {
        set port_net [[$block findBTerm [get_name $port]] getNet]
        foreach iterm [$port_net getITerms] {
            set buffered [[[$iterm getInst] findITerm Y] getNet]
            insert_buffer -buffer_cell $cell -net [get_nets [$buffered getName]] \
                -buffer_name ${name}_delay -net_name ${name}_delayed
        }
    }
}
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
set_case_analysis 0 $held_ports

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage place
save_stage 2_place
