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

# clock pins of the flops behind each mux
proc mux_sinks {} {
    set sinks [dict create]
    foreach inst [$::block getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set iterm $pin
        for {set depth 0} {$depth < 24} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} break
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[$source getName] in $::tree_muxes} {
                dict lappend sinks [$source getName] [get_pins "[$inst getName]/CLK"]
                break
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set iterm [$source findITerm A]
            } elseif {[string match ICG* $master]} {
                set iterm [$source findITerm CLK]
            } else {
                break
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

# Pads delay a net by buffers in front of all its loads while the measured arrival stays short
# of the target, and each is sized to come nearest. A pad adds some 13 ps at SS at least, so
# it goes again where the net comes nearer without it, and the size of the net's own driver
# then trims what is left.
proc pad_net {net_name measure target label} {
    set driver [[[[ord::get_db_block] findNet $net_name] getFirstOutput] getInst]
    set pads {}
    set before [uplevel #0 $measure]

    # a tree that came out late loses the buffer that the tree builder put in front of the
    # net's driver, where that brings it nearer
    set source [[[$driver findITerm A] getNet] getFirstOutput]
    if {$before - $target > $::clock_pad_tolerance && $source ne "NULL"
            && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set upstream [[$source getInst] getName]
        unbuffer $upstream
        estimate_parasitics -placement
        set after [uplevel #0 $measure]
        puts [format "clock: %s at %.1f ps without %s, %.1f ps with it" $label $after $upstream $before]
        set before $after
    }
    while {$target - $before > $::clock_pad_tolerance} {
        if {[llength $pads] >= $::clock_pads_most} { error "clock: $label still short after [llength $pads] pads" }
        set pad [get_name [insert_buffer -buffer_cell [lindex $::clock_pad_cells 0] -net [get_nets $net_name] \
            -buffer_name ${label}_pad -net_name ${label}_padded]]
        set best [list [expr {abs($target - $before)}] ""]
        foreach cell $::clock_pad_cells {
            replace_cell $pad $cell
            estimate_parasitics -placement
            set miss [expr {abs($target - [uplevel #0 $measure])}]
            if {$miss < [lindex $best 0]} { set best [list $miss $cell] }
        }
        if {[lindex $best 1] eq ""} {
            unbuffer $pad
            estimate_parasitics -placement
            break
        }
        lappend pads $pad
        replace_cell $pad [lindex $best 1]
        set net_name [get_name [get_nets -of_objects [get_pins $pad/Y]]]
        estimate_parasitics -placement
        set before [uplevel #0 $measure]
    }
    set best [list [expr {abs($target - $before)}] [[$driver getMaster] getName]]
    foreach cell $::clock_trim_cells {
        replace_cell [$driver getName] $cell
        estimate_parasitics -placement
        set miss [expr {abs($target - [uplevel #0 $measure])}]
        if {$miss < [lindex $best 0]} { set best [list $miss $cell] }
    }
    replace_cell [$driver getName] [lindex $best 1]
    estimate_parasitics -placement
    puts [format "clock: %s at %.1f ps against %.1f after %d pads, driven by %s" $label \
        [uplevel #0 $measure] $target [llength $pads] [lindex $best 1]]
}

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

# In capture the scan clocks reach the four muxes alike, while the trees behind them differ
# in depth by what the core clock's way to each mux leaves over. The scan clocks are padded
# in front of their muxes so that the groups capture together; this moves the scan clocks
# alone. Their arrival at the mux is timed on a probe clock of the port.
set sinks [mux_sinks]
proc capture_arrival {group} {
    set mux [lindex $::group_clock_muxes $group]
    set depth [expr {[mean_arrival [dict get $::sinks $mux]] - [late_arrival [get_pins $mux/Y]]}]
    expr {[late_arrival [get_pins $mux/B1]] + $depth}
}
foreach group {0 1 2 3} {
    create_clock -name scan_probe$group -period 5000 [get_ports scan_clk$group]
    set_propagated_clock [get_clocks scan_probe$group]
}
set latest 0.0
foreach group {0 1 2 3} { set latest [expr {max($latest, [capture_arrival $group])}] }
foreach group {0 1 2 3} {
    pad_net [get_name [get_nets -of_objects [get_pins scan_clk${group}_buffer*/Y]]] \
        [list capture_arrival $group] $latest scan_clk$group
}
foreach group {0 1 2 3} { delete_clock [get_clocks scan_probe$group] }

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

# The port budgets and the chip's partners are balanced to the released insertion delays,
# so the functional clocks are padded at their roots, in front of the muxes, up to them as
# this stage's estimate read them on release 1.1.
estimate_parasitics -placement
foreach {clock target} $clock_latency_targets {
    pad_net [get_name [get_nets -of_objects [get_pins ${clock}_buffer*/Y]]] \
        [list mean_clock_arrival $clock slow] $target $clock
}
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
