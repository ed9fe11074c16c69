# Plain flops become their scan twins (SDFH, QN only) with SE on scan_en; SI waits for stitching.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} continue
        if {![dict exists $::scan_flop_map $size]} { error "scan: no scan twin for $master_name" }
        set twin [$db findMaster [dict get $::scan_flop_map $size]_$flavour]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# The shift group of a flop is the group of the clock mux that drives its clock pin, through
# clock gates, buffers and inverters.
proc clock_group {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "scan: [$inst getName] has an open clock pin" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan: clock net [$net getName] of [$inst getName] has no driver" }
        set source [$driver getInst]
        dict for {pattern group} $::group_clock_sources {
            if {[regexp $pattern [$source getName]]} { return $group }
        }
        set master_name [[$source getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set iterm [$source findITerm A]
        } else {
            error "scan: clock of [$inst getName] passes $master_name [$source getName]"
        }
    }
    error "scan: clock of [$inst getName] is deeper than 16 cells"
}

# The patch tracker makes group 1 the longest. Before the first stitching, flops of group 1
# take group 2's clock until the chains are within balance_spread of the shortest. A flop
# qualifies where group 2's tree reaches it, with balance_slack of setup slack in func on
# both sides, on no path from or to a port, outside the excluded units and not in a
# synchronizer. A clock gate moves with all its flops or not at all. The flops with the most
# of group 2's flops around them go first, so the choice depends on the placement alone.
proc balance_shift_groups {} {
    lassign $::balance_groups from to
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # group totals and the count to move
    set totals [dict create 0 0 1 0 2 0 3 0]
    set targets {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set group [clock_group $inst]
        dict incr totals $group
        if {$group == $to} { lappend targets $inst }
    }
    set needed 0
    while {[group_spread $totals $from $to $needed] > $::balance_spread} {
        if {[incr needed] >= [dict get $totals $from]} { error "scan: group $from cannot give enough flops" }
    }
    puts [format "scan: groups hold %s flops, chains within %.1f%%, %d flops of group %d to move" \
        [join [dict values $totals] /] [expr {100 * [group_spread $totals $from $to 0]}] $needed $from]
    if {$needed == 0} return

    # flops of the target group by bin of the reach
    set reach [expr {$::balance_reach * $dbu}]
    set bins {}
    foreach inst $targets {
        lassign [$inst getLocation] x y
        dict lappend bins [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [list $x $y]
    }

    # flops on a path from or to a port
    set port_flops {}
    foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        if {[get_full_name $cell] ne ""} { dict set port_flops [[sta::sta_to_db_inst $cell] getName] 1 }
    }

    # loads of the source group's mux, through buffers: flops alone, and gates with their flops
    set source_net [[[$block findInst [lindex $::group_clock_muxes $from]] findITerm Y] getNet]
    set target_net [[[$block findInst [lindex $::group_clock_muxes $to]] findITerm Y] getNet]
    set items {}
    set nets [list $source_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                lappend items [list $inst $inst]
            } elseif {[string match ICG* $master]} {
                set members [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    $load getInst
                }]
                lappend items [list $inst {*}$members]
            }
        }
    }

    # nearest to the target group's flops first, then the most slack
    estimate_parasitics -placement
    set ranked {}
    foreach item $items {
        set members [lrange $item 1 end]
        if {![llength $members]} continue
        set near inf
        set slack inf
        foreach flop $members {
            set found [movable_flop $flop $port_flops $bins $reach]
            if {![llength $found]} break
            set near [expr {min($near, [lindex $found 0])}]
            set slack [expr {min($slack, [lindex $found 1])}]
        }
        if {[llength $found]} { lappend ranked [list [[lindex $item 0] getName] $near $slack $item] }
    }
    set ranked [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 [lsort -index 0 $ranked]]]

    set moved 0
    foreach entry $ranked {
        if {$moved >= $needed} break
        lassign $entry name near slack item
        set pin [[lindex $item 0] findITerm CLK]
        $pin disconnect
        $pin connect $target_net
        set count [expr {[llength $item] - 1}]
        incr moved $count
        set name [string map {\\ {}} $name]
        if {[llength $item] == 2 && [lindex $item 0] eq [lindex $item 1]} {
            puts [format "scan: %s moves to group %d (%d flops of group %d within reach, %.0f ps of slack)" \
                $name $to $near $to $slack]
        } else {
            puts [format "scan: clock gate %s moves to group %d with %d flops (%d within reach, %.0f ps of slack)" \
                $name $to $count $near $slack]
        }
    }
    if {$moved < $needed} {
        error "scan: only $moved of $needed flops of group $from qualify for group $to"
    }
    dict incr totals $from [expr {-$moved}]
    dict incr totals $to $moved
    puts [format "scan: groups hold %s flops after %d moved, chains within %.1f%%" \
        [join [dict values $totals] /] $moved [expr {100 * [group_spread $totals $from $to 0]}]]
}

# (longest - shortest) / shortest of the chains once count flops have moved
proc group_spread {totals from to count} {
    dict incr totals $from [expr {-$count}]
    dict incr totals $to $count
    set lengths [dict values $totals]
    set longest [expr {int(ceil(double([tcl::mathfunc::max {*}$lengths]) / $::chains_per_group))}]
    set shortest [expr {[tcl::mathfunc::min {*}$lengths] / $::chains_per_group}]
    expr {double($longest - $shortest) / $shortest}
}

# {near slack} of a flop that may move, or nothing: the flops of the target group within
# reach of it, and the worse setup slack of its input and output in ps.
proc movable_flop {flop port_flops bins reach} {
    set name [$flop getName]
    if {![string match SDFH* [[$flop getMaster] getName]]} return
    if {[dict exists $port_flops $name] || [regexp $::synchronizer_stage_pattern $name]} return
    foreach pattern $::balance_excluded {
        if {[regexp $pattern $name]} return
    }

    lassign [$flop getLocation] x y
    set column [expr {int($x / $reach)}]
    set row [expr {int($y / $reach)}]
    set near 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {![dict exists $bins $key]} continue
            foreach point [dict get $bins $key] {
                lassign $point other_x other_y
                if {hypot($other_x - $x, $other_y - $y) <= $reach} { incr near }
            }
        }
    }
    if {$near < $::balance_neighbours} return

    set slack [expr {min([get_property [get_pins $name/D] slack_max], [get_property [get_pins $name/QN] slack_max])}]
    if {$slack < $::balance_slack} return
    list $near $slack
}

# Flops of each group are ordered along a serpentine over bands of the stripe and cut into
# equal chains. Once the clock tree stands, the flops of one clock net follow each other, so
# that most links share their clock path and need no hold buffers. A synchronizer's first
# stage is followed by its own second stage, so that it feeds no other flop.
proc stitch_scan_chains {band_height by_clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend flops [clock_group $inst] $inst
    }

    set follower {}
    foreach flop [concat {*}[dict values $flops]] {
        if {[regexp $::synchronizer_stage_pattern [$flop getName]]} {
            dict set follower [$flop getName] [next_stage $flop]
        }
    }
    set followers [lmap inst [dict values $follower] { $inst getName }]

    set test_mode [[$block findBTerm test_mode] getNet]
    set chains {}
    set chain 0
    foreach group [lsort -integer [dict keys $flops]] {
        set keyed {}
        foreach flop [dict get $flops $group] {
            if {[$flop getName] in $followers} continue
            set anchor $flop
            set cluster [$flop getName]
            if {$by_clock} {
                set clock_net [[$flop findITerm CLK] getNet]
                set anchor [[$clock_net getFirstOutput] getInst]
                set cluster [$clock_net getName]
            }
            lappend keyed [concat [serpentine $anchor $band_height] [list $cluster] \
                [serpentine $flop $band_height] [list $flop]]
        }
        set order {}
        set keyed [lsort -real -index 4 $keyed]
        set keyed [lsort -integer -index 3 $keyed]
        set keyed [lsort -index 2 $keyed]
        set keyed [lsort -real -index 1 $keyed]
        foreach item [lsort -integer -index 0 $keyed] {
            set flop [lindex $item 5]
            lappend order $flop
            if {[dict exists $follower [$flop getName]]} { lappend order [dict get $follower [$flop getName]] }
        }

        set total [llength $order]
        set start 0
        for {set part 0} {$part < $::chains_per_group} {incr part} {
            set end [expr {($part + 1) * $total / $::chains_per_group}]
            # a synchronizer pair stays together
            if {$end < $total && [[lindex $order [expr {$end - 1}]] getName] in [dict keys $follower]} { incr end }
            set members [lrange $order $start [expr {$end - 1}]]
            set start $end

            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            foreach flop $members {
                set input [$flop findITerm SI]
                if {[$input getNet] ne "NULL"} { $input disconnect }
                $input connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block [$block makeNewNetName]]
                    [$flop findITerm QN] connect $previous
                }
            }
            gate_scan_output $block $chain $previous $test_mode
            lappend chains [list $chain $group $members]
            incr chain
        }
    }
    return $chains
}

# {band along} of an instance on a serpentine over horizontal bands
proc serpentine {inst band_height} {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    list $band [expr {double($band % 2 ? -$x : $x)}]
}

# The flop whose D a synchronizer stage drives, through gates that nothing else reads.
proc next_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads [lmap load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
            set load
        }]
        if {[llength $loads] != 1} { error "scan: synchronizer stage [$flop getName] feeds [llength $loads] pins" }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} { return $inst }
        if {[[$inst getMaster] isSequential]} {
            error "scan: synchronizer stage [$flop getName] feeds [$inst getName]"
        }
        set net [[lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getNet]
    }
    error "scan: synchronizer stage [$flop getName] reaches no flop"
}

# scan_out is tied low in the RTL: its driver goes, and test_mode gates the chain's last flop.
proc gate_scan_output {block chain last test_mode} {
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate ne "NULL"} {
        set input [$gate findITerm B]
        $input disconnect
        $input connect $last
        return
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { error "scan: scan_out\[$chain\] also feeds [[$iterm getInst] getName]" }
        set driver [$iterm getInst]
        $iterm disconnect
        set dangling 1
        foreach pin [$driver getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set dangling 0 }
        }
        if {$dangling} {
            set input [lindex [lmap pin [$driver getITerms] { if {[$pin isInputSignal]} { set pin } else continue }] 0]
            set input_net [expr {$input eq "" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $driver
            if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
                set tie [[lindex [$input_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input_net
            }
        }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] "scan_out_gate_$chain"]
    set flop [[lindex [lmap pin [$last getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getInst]
    $gate setLocation {*}[$flop getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $last
    [$gate findITerm Y] connect $net
}

# One row per flop in shift order, and one per chain with its group and ports.
proc write_scan_definitions {chains folder} {
    file mkdir $folder
    set flops [open $folder/chains.csv w]
    puts $flops "chain,position,instance"
    set groups [open $folder/groups.csv w]
    puts $groups "chain,group,scan_clock,length,scan_in,scan_out"
    foreach entry $chains {
        lassign $entry chain group members
        set position 0
        foreach flop $members {
            puts $flops "$chain,$position,[string map {\\ {}} [$flop getName]]"
            incr position
        }
        puts $groups "$chain,$group,scan_clk$group,[llength $members],scan_in\[$chain\],scan_out\[$chain\]"
    }
    close $flops
    close $groups
}
