# Delay cells serve hold repair alone; as fanout buffers they would slow wide nets.
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# Design rules and setup on the placement's wires. Buffers that an earlier session put in for
# another mode's hold stay.
proc repair_setup {} {
    estimate_parasitics -placement
    read_constraints
    repair_design
    repair_timing -setup -setup_margin $::setup_margin -skip_buffer_removal
}

# Timing repair at the slow and fast corners together: setup first, then hold with margin.
proc repair_stage_timing {hold_margin} {
    repair_design
    repair_timing -setup -setup_margin $::setup_margin -skip_buffer_removal
    repair_hold $hold_margin
}

# Port budgets count from the mean arrival at the registers, which the tree has just set, so the
# constraints are read again once it stands, on the placement's wires.
proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_constraints
}

# The north band carries the input broadcast and the W select, so the lower layers keep room
# for pin access. The router lists the gcells at or over capacity, and writes no file where
# none is.
proc route_globally {report} {
    foreach {layer share} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    file delete $report
    global_route -congestion_report_file $report -congestion_iterations $::route_congestion_iterations
    report_overflow $report
}

proc report_overflow {report} {
    set overflow 0
    set gcells 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
            if {$usage <= $capacity} continue
            incr overflow [expr {$usage - $capacity}]
            incr gcells
        }
        close $channel
    }
    puts "route: overflow $overflow in $gcells gcells"
}

# Repair between incremental global routes, so that only the changed nets are routed again.
proc repair_on_global_routes {stage script} {
    global_route -start_incremental
    uplevel #0 $script
    detailed_placement
    set report $::build/reports/$stage.congestion.rpt
    file delete $report
    global_route -end_incremental -congestion_report_file $report
    report_overflow $report
    estimate_parasitics -global_routing
}

# setup slack at the worst output pin of an instance, empty for a clock driver or a cell with
# no timed output
proc output_slack {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { return "" }
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    if {$worst == inf} { return "" }
    return $worst
}

# LVT cells off the clock network become RVT where setup slack allows, in rounds from the most
# slack down. Slacks are read before a round's swaps; a swapped cell whose slack then falls
# under the floor goes back.
proc swap_vt_by_slack {thresholds floor} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped [dict create]
    foreach threshold $thresholds {
        set chosen {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $name] || [dict exists $swapped [$inst getName]]} continue
            set base [string range $name 0 end-12]
            if {$base in $::vt_swap_kept} continue
            set slow [$db findMaster [string range $name 0 end-1]R]
            if {$slow eq "NULL"} continue
            set slack [output_slack $inst]
            if {$slack eq "" || $slack < $threshold} continue
            lappend chosen [$inst getName] $name [$slow getName]
        }
        foreach {inst_name original slow} $chosen {
            replace_cell $inst_name $slow
            dict set swapped $inst_name $original
        }
        set reverted 0
        for {set pass 0} {$pass < 4} {incr pass} {
            set back {}
            foreach {inst_name original slow} $chosen {
                if {![dict exists $swapped $inst_name]} continue
                set slack [output_slack [$block findInst $inst_name]]
                if {$slack ne "" && $slack < $floor} { lappend back $inst_name }
            }
            if {![llength $back]} break
            foreach inst_name $back {
                replace_cell $inst_name [dict get $swapped $inst_name]
                dict unset swapped $inst_name
            }
            incr reverted [llength $back]
        }
        puts [format "vt: %d cells over %s ps to RVT, %d back, %d RVT in all, worst setup %.1f ps" \
            [expr {[llength $chosen] / 3}] $threshold $reverted [dict size $swapped] [worst_slack -max]]
    }
}

# takes a buffer of the clock network out and joins its loads to its input's net; the
# resizer refuses buffers on a clock's root, and the muxes stay untouched but for the pin
proc unbuffer {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    foreach iterm $loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# W register groups: the ready side, the pin side and the worst hold at the bytes

proc group_bytes {group} {
    set pins {}
    for {set lane [expr {8 * $group}]} {$lane < 8 * $group + 8} {incr lane} {
        lappend pins {*}[get_pins "u_write_path.g_lane\\\[$lane\\\].u_combine_lane.wdata*/D"]
    }
    return $pins
}

proc group_pins {group} {
    set names {}
    for {set bit [expr {64 * $group}]} {$bit < 64 * $group + 64} {incr bit} { lappend names "axi_wdata\[$bit\]" }
    get_ports $names
}

proc worst {paths} {
    set slack inf
    foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }
    return $slack
}

# ready side and pin side (setup in func at SS), the worst hold at the bytes over the modes
# at each corner, and at the pins: {ready pins {corner hold mode ...} {corner hold ...}}
proc write_sides {group} {
    set bytes [group_bytes $group]
    set ready [worst [find_timing_paths -from [get_ports {axi_awready axi_wready}] -to $bytes -path_delay max \
        -corner func_slow -group_path_count 1 -endpoint_path_count 1]]
    set pins [worst [find_timing_paths -to [group_pins $group] -path_delay max -corner func_slow \
        -group_path_count 1 -endpoint_path_count 1]]
    set holds {}
    foreach corner $::corners {
        set hold inf
        set hold_mode ""
        foreach mode $::modes {
            set slack [worst [find_timing_paths -to $bytes -path_delay min -corner ${mode}_$corner \
                -group_path_count 1 -endpoint_path_count 1]]
            if {$slack < $hold} {
                set hold $slack
                set hold_mode $mode
            }
        }
        lappend holds $corner $hold $hold_mode
    }
    set pin_holds {}
    foreach corner $::corners {
        set hold inf
        foreach mode $::modes {
            set hold [expr {min($hold, [worst [find_timing_paths -to [group_pins $group] -path_delay min \
                -corner ${mode}_$corner -group_path_count 1 -endpoint_path_count 1]])}]
        }
        lappend pin_holds $corner $hold
    }
    list $ready $pins $holds $pin_holds
}

# the least hold of write_sides, with its mode and corner
proc least_hold {holds} {
    set least [list inf ""]
    foreach {corner hold mode} $holds {
        if {$hold < [lindex $least 0]} { set least [list $hold "$mode at $corner"] }
    }
    return $least
}
