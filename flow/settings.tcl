# setup
set corners {slow fast}
set modes {func shift capture bist}
set corner_grades {slow SS fast FF}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* ICG* SDF* *_ASAP7_75t_R}
set clock_wire_layer M5
set clock_muxes {u_clock_mux_group*.u_mux u_clock_mux_group*.u_select u_clock_mux_fabric.*}
set threads 8

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set chains_per_group 4
set chain_length_tolerance 0.05
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_band_height 8.64
set group_clock_sources {
    {^u_clock_mux_group0\.} 0 {^u_clock_mux_group1\.} 1 {^u_clock_mux_group2\.} 2
    {^u_clock_mux_group3\.} 3 {^u_clock_mux_fabric\.} 0
}
set synchronizer_stage_pattern {sync[^.]*\.stage}

# placement
set clock_ports {core_clk fabric_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set clock_port_buffer BUFx4_ASAP7_75t_L
set place_density 0.62
# the placer's own buffering is left out; repair after it buffers what timing needs
set place_keep_repair 0
set max_fanout 48
set scan_in_delay_cell HB4xp67_ASAP7_75t_R
set vin_data_delay_cell HB2xp67_ASAP7_75t_R

# port registers and the ready fan-out
set port_region_fill 0.4
set port_region_least_rows 4
set lane_register_pattern {^u_write_path\.g_lane\[(\d+)\]\.u_combine_lane\.wdata\[}
set control_register_pattern {^u_write_path\.(u_write_arbiter\.(select_|grant|round_robin|axi_|aw_|response_|outstanding)|g_group\[\d\]\.(loaded|held|entry_choice|beat_choice))|^u_vertex_input\.(ready|skid_valid|skid_select|receiving|discarding|skid_end|skid_restart|skid_patch_start|skid_forced|port_closed|stream|first_restart|first_patch_start|beat_valid|beat_stream|vertex_close|link_error)}
set ready_gate_net_pattern {^u_write_path\.u_write_arbiter\.(w_open|aw_open|load|hold)\[\d+\]$}
set ready_ports {axi_awready axi_wready vin_valid}
set ready_input_buffer BUFx6f_ASAP7_75t_L
set lane_load_copy 8
set lane_load_buffer BUFx4_ASAP7_75t_L
set lane_trunk_buffer BUFx12f_ASAP7_75t_L

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_sink_cluster 30
set clock_sink_diameter 50
set fabric_clock_mux u_clock_mux_fabric.u_mux
set group_clock_muxes {u_clock_mux_group0.u_mux u_clock_mux_group1.u_mux u_clock_mux_group2.u_mux u_clock_mux_group3.u_mux}
set tree_muxes [concat $group_clock_muxes $fabric_clock_mux]
set clock_pad_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_pad_tolerance 2.0
set clock_pads_most 8
# the speed grade's insertion delays are new, so the functional clocks get no padding at
# their roots
set clock_latency_targets {}
set group0_clock_mux u_clock_mux_group0.u_mux
set fabric_latency_buffer BUFx4_ASAP7_75t_L
set fabric_latency_buffers 40
set fabric_latency_tolerance 10
set macro_clock_lead 90
set macro_gate_delay 60
set macro_gate_offset 1.0
set macro_clock_wire_cost 0.5

# W register clocks
set write_hold_floor 10
set write_pads_most 6

# timing repair
set setup_margin 10
set clock_tree_hold_margin 0
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# RVT where setup slack allows; the fast RVT views lack some XOR arcs
set vt_swap_thresholds {400 250 150 100}
set vt_swap_floor 30
set vt_swap_kept {XOR2x1 XOR2x2 XNOR2x1 XNOR2x2}

# routing
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.1 M6 0.05 M7 0.05}
set route_congestion_iterations 50
set detail_route_iterations 64

# hold on the routed database: the target of +5 ps, and the 2 to 4 ps by which the flow's
# extraction read hold in capture better than the sign-off did
set eco_hold_margin 10

# the last setup on the routed database by flavour twins: the sign-off's target of +10 ps
# and 4 ps for the sign-off's extraction, a swap at a time on the worst path of each
# endpoint under it, for at most so many rounds and endpoints
set trim_setup_target 14
set trim_rounds_most 12
set trim_endpoints_most 200
set trim_least_gain 0.3

# finish
set view_grades {slow SS typical TT fast FF}
set fill_cells {}
foreach flavour {L SL R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
