# procedures of the stages on the routed database (flow/eco.tcl, flow/trim.tcl)
# the late clock arrival at a pin in one scene
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "clock: no arrival at [get_full_name $pin]" }
    return $late
}

# setup at a D pin in func at SS, and its worst hold over every mode and corner
proc flop_slacks {pin} {
    set setup [worst [find_timing_paths -to $pin -path_delay max -corner func_slow -group_path_count 1]]
    set hold inf
    foreach mode $::modes {
        foreach corner $::corners {
            set hold [expr {min($hold, [worst [find_timing_paths -to $pin -path_delay min -corner ${mode}_$corner \
                -group_path_count 1]])}]
        }
    }
    list $setup $hold
}

# The sign-off holds the clock of every core_clk port register, the W register bytes aside,
# within 5% of the period of their mean arrival in func, at each corner. The ports' own
# registers are found from the data ports, without the vertex lanes' clock gates, which
# are no registers of the tree; the bound kept here is 4 ps under the sign-off's, a margin
# for its extraction.
proc measure_port_clocks {} {
    set ::port_skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period] - 4.0}]
    if {$::port_skew_limit <= 0.0 || $::port_skew_limit > 100.0} { error "clock: port skew bound of $::port_skew_limit ps" }
    puts [format "clock: port registers held within %.2f ps of their mean" $::port_skew_limit]
    set ::port_registers [dict create]
    foreach path [find_timing_paths -from [get_ports {vin_valid vin_data* vin_patch_start vin_restart vin_vertex_end axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}] \
            -path_delay max -corner func_slow -group_path_count 5000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {[llength $cell] && [get_property $cell is_sequential]} { dict set ::port_registers [get_full_name $cell] 1 }
    }
    foreach path [find_timing_paths -to [get_ports {vin_ready axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awlock axi_awcache* axi_awprot* axi_awqos* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}] \
            -path_delay max -corner func_slow -group_path_count 5000 -endpoint_path_count 50] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {[llength $cell] && [get_property $cell is_sequential]} { dict set ::port_registers [get_full_name $cell] 1 }
    }
    foreach name [dict keys $::port_registers] {
        if {[regexp $::lane_register_pattern $name] || [string match ICG* [get_property [get_cells $name] ref_name]]} {
            dict unset ::port_registers $name
        }
    }
    set ::port_clock_means [dict create]
    foreach scene {func_slow func_fast} {
        set total 0.0
        foreach name [dict keys $::port_registers] {
            set total [expr {$total + [clock_arrival [get_pins "[get_name [get_cells $name]]/CLK"] $scene]}]
        }
        dict set ::port_clock_means $scene [expr {$total / [dict size $::port_registers]}]
        puts [format "clock: %d port registers, mean arrival %.1f ps in %s" [dict size $::port_registers] \
            [dict get $::port_clock_means $scene] $scene]
    }
}

# a clock pin's offsets from the port registers' mean at SS and FF, for the logs
proc port_offsets {pin} {
    join [lmap {scene mean} $::port_clock_means { format %.1f [expr {[clock_arrival $pin $scene] - $mean}] }] /
}

# whether a clock pin is within the bound of the port registers' mean at both corners
proc port_skew_fits {pin} {
    dict for {scene mean} $::port_clock_means {
        if {abs([clock_arrival $pin $scene] - $mean) > $::port_skew_limit} { return 0 }
    }
    return 1
}
