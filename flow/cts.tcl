set design_input $::env(FLOW_BUILD)/2_place.odb
source flow/setup.tcl
source flow/steps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each SRAM macro is clocked through its own gate (x4), placed at the macro's clock pin. The
# gates' clock pins leave the tree builder, which would give them a tree of their own clocked
# well ahead of the flops; they are hung on the register tree afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gclk [[$inst findITerm clk] getNet]
    set driver [$gclk getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "clock: the clock pin of [$inst getName] is not driven by its gate"
    }
    set gate [$driver getInst]
    set pin [$gate findITerm CLK]
    dict set macro_gates [$inst getName] [list $gate [$pin getNet]]
    $pin disconnect
}

# one tree behind each group's clock mux, and one for the fabric flops
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter \
    {*}[expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
read_constraints_with_tree

proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 2 $pin }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return inf }
    return $late
}

# In shift and capture the fabric flops share scan_clk0 with group 0, whose tree is far
# deeper, so buffers at the root of the fabric tree bring its depth behind its mux up to that
# of group 0's tree behind its own.
proc tree_depth {clock mux} {
    expr {[mean_clock_arrival $clock slow] - [late_arrival [get_pins $mux/Y]]}
}
estimate_parasitics -placement
set fabric_root [[[$block findInst $fabric_clock_mux] findITerm Y] getNet]
set fabric_buffers 0
while {[tree_depth core_clk $group0_clock_mux] - [tree_depth fabric_clk $fabric_clock_mux] > $fabric_latency_tolerance} {
    if {[incr fabric_buffers] > $fabric_latency_buffers} {
        error "clock: the fabric tree stays short after $fabric_latency_buffers buffers"
    }
    set loads [lmap iterm [$fabric_root getITerms] {
        if {[$iterm isOutputSignal]} continue
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell $fabric_latency_buffer -load_pins $loads \
        -buffer_name fabric_latency_buffer -net_name fabric_latency
    estimate_parasitics -placement
}
puts [format "clock: fabric tree %.1f ps deep after %d buffers, group 0 tree %.1f ps" \
    [tree_depth fabric_clk $fabric_clock_mux] $fabric_buffers [tree_depth core_clk $group0_clock_mux]]

# Each macro's gate is hung on the net of its tree whose arrival, with the gate's delay, puts
# the macro pin a set lead ahead of the mean of the flops: the macro's inputs need 50 ps of
# hold, and its read path gains the time. The gate's enable loses the lead and the gate's
# delay from its budget. Nearer nets win where arrivals are close. The gate moves to the
# macro's clock pin, and detailed placement below makes it legal.
proc tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend pending [$out getNet] }
            }
        }
    }
    return $nets
}
proc nearest_load {net x y} {
    set distance inf
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {min($distance, abs($load_x - $x) + abs($load_y - $y))}]
    }
    return [expr {$distance / double($::dbu)}]
}
set flop_mean [mean_clock_arrival core_clk slow]
set wanted [expr {$flop_mean - $macro_clock_lead - $macro_gate_delay}]
dict for {name entry} $macro_gates {
    lassign $entry gate root
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best $root
    set best_score inf
    foreach net [tree_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [late_arrival [get_pins [$driver getName]]]
        set score [expr {abs($arrival - $wanted) + $macro_clock_wire_cost * [nearest_load $net $x $y]}]
        if {$score < $best_score} {
            set best_score $score
            set best $net
        }
    }
    [$gate findITerm CLK] connect $best
    # beside the pin, on the side of the macro's edge that carries it
    set macro_box [[$block findInst $name] getBBox]
    set offset [expr {int($macro_gate_offset * $dbu)}]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set gate_x [expr {[$macro_box xMax] + $offset}]
    } else {
        set gate_x [expr {[$macro_box xMin] - $offset - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $gate_x [expr {int($y)}]
    $gate setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
dict for {name entry} $macro_gates {
    set gate [[lindex $entry 0] getName]
    set gate_arrival [late_arrival [get_pins $gate/CLK]]
    set macro_arrival [late_arrival [get_pins "$name/clk"]]
    puts [format "clock: %s at %.1f ps through its gate %s (%.1f ps), flops at %.1f ps on average" \
        $name $macro_arrival $gate [expr {$macro_arrival - $gate_arrival}] $flop_mean]
}
repair_clock_nets
detailed_placement

# chains again, now by clock net
source flow/scan.tcl
set chains [stitch_scan_chains $scan_band_height 1]
write_scan_definitions $chains $build/3_cts.scan

estimate_parasitics -placement
report_clock_skew -setup > $build/reports/cts.skew.rpt
report_clock_latency > $build/reports/cts.latency.rpt
report_stage 3_cts
save_stage 3_cts
