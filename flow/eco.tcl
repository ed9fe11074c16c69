# The W register delays and hold are set once more on the extracted wires of the routed
# database, because the estimates before routing read the ready ports' paths in capture up
# to 30 ps away from the extraction. The wiring is then laid anew from the global routes on,
# which takes a few minutes at this size.
set design_input $::env(FLOW_BUILD)/5_route.odb
set tree_built 1
source flow/setup.tcl
source flow/steps.tcl
source flow/eco_steps.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
report_stage 5_eco_before

# In capture the four group trees are aligned again on the extracted wires, on the scan
# clocks' way to the group muxes, because the estimates of the clock tree stage left the
# groups up to 40 ps apart there after routing, and a port counts from the mean arrival of
# its own group in capture. Buffers in front of a mux's scan input are added, resized or
# taken out, one at a time, while that brings the groups' mean arrivals at SS, sampled on
# every sixteenth flop, nearer the latest group's. The tree builder balances the groups in
# func itself.
source flow/scan.tcl
set samples [dict create]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[incr count] % 16} continue
    dict lappend samples [clock_group $inst] [get_pins "[get_name [get_cells [string map {\\ {}} [$inst getName]]]]/CLK"]
}

proc group_mean {group scene} {
    set total 0.0
    foreach pin [dict get $::samples $group] {
        with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
        if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "clock: no arrival at [get_full_name $pin]" }
        set total [expr {$total + $late}]
    }
    expr {$total / [llength [dict get $::samples $group]]}
}

# the groups' summed distance below the latest one
proc spread {means} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set sum 0.0
    foreach mean [dict values $means] { set sum [expr {$sum + $latest - $mean}] }
    return $sum
}

# buffers that stand between a mux input pin and the rest of its way, nearest the mux first
proc mux_pads {group pin pattern} {
    set pads {}
    set iterm [[[ord::get_db_block] findInst "u_clock_mux_group$group.u_mux"] findITerm $pin]
    while {1} {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match $pattern [$driver getName]]} break
        lappend pads [$driver getName]
        set iterm [$driver findITerm A]
    }
    return $pads
}

unset_dont_touch [get_cells $clock_muxes]
foreach {mode pin pattern} {capture B1 {scan_clk*_pad*}} {
    set scene ${mode}_slow
    set means [dict create]
    foreach group {0 1 2 3} { dict set means $group [group_mean $group $scene] }
    puts [format "clock: %s group means %s, spread %.1f ps" $mode $means [spread $means]]
    for {set step 0} {$step < 8} {incr step} {
        set best [list [spread $means] ""]
        foreach group {0 1 2 3} {
            set mux "u_clock_mux_group$group.u_mux"
            set net [[[[ord::get_db_block] findInst $mux] findITerm $pin] getNet]
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                get_pins "[get_name [get_cells [string map {\\ {}} [[$iterm getInst] getName]]]]/[[$iterm getMTerm] getName]"
            }]
            set pad [get_name [insert_buffer -buffer_cell [lindex $clock_pad_cells 0] -load_pins $loads \
                -buffer_name align_${mode}$group -net_name align_${mode}$group]]
            foreach cell $clock_pad_cells {
                replace_cell $pad $cell
                set trial [dict replace $means $group [group_mean $group $scene]]
                if {[spread $trial] < [lindex $best 0] - 1.0} { set best [list [spread $trial] [list add $group $cell]] }
            }
            unbuffer $pad
            set pads [mux_pads $group $pin $pattern]
            if {[llength $pads]} {
                set pad [lindex $pads 0]
                set inst [[ord::get_db_block] findInst $pad]
                set kept [[$inst getMaster] getName]
                foreach cell $clock_pad_cells {
                    replace_cell $pad $cell
                    set trial [dict replace $means $group [group_mean $group $scene]]
                    if {[spread $trial] < [lindex $best 0] - 1.0} { set best [list [spread $trial] [list size $group $cell]] }
                }
                replace_cell $pad $kept
                set input [[$inst findITerm A] getNet]
                lassign [$inst getLocation] pad_x pad_y
                set pad_loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    get_pins "[get_name [get_cells [string map {\\ {}} [[$iterm getInst] getName]]]]/[[$iterm getMTerm] getName]"
                }]
                unbuffer $pad
                set trial [dict replace $means $group [group_mean $group $scene]]
                if {[spread $trial] < [lindex $best 0] - 1.0} { set best [list [spread $trial] [list remove $group]] }
                insert_buffer -buffer_cell $kept -load_pins $pad_loads \
                    -location [list [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]] \
                    -buffer_name [regsub {[0-9]+$} $pad {}] -net_name [regsub {[0-9]+$} $pad {}]_net
            }
        }
        set change [lindex $best 1]
        if {$change eq ""} break
        lassign $change action group cell
        set mux "u_clock_mux_group$group.u_mux"
        switch $action {
            add {
                set net [[[[ord::get_db_block] findInst $mux] findITerm $pin] getNet]
                set loads [lmap iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    get_pins "[get_name [get_cells [string map {\\ {}} [[$iterm getInst] getName]]]]/[[$iterm getMTerm] getName]"
                }]
                insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name align_${mode}$group -net_name align_${mode}$group
            }
            size { replace_cell [lindex [mux_pads $group $pin $pattern] 0] $cell }
            remove { unbuffer [lindex [mux_pads $group $pin $pattern] 0] }
        }
        dict set means $group [group_mean $group $scene]
        puts [format "clock: %s %s, group means %s, spread %.1f ps" $mode $change $means [spread $means]]
    }
}
set_dont_touch [get_cells $clock_muxes]

# The choices below move the W register bytes and the B-response registers against the other
# flops of their shift group, so each candidate must leave the moved clock pins within the
# group skew limit of the group's earliest and latest other flop in shift, at SS and at FF.
# The limit is 80 ps less a margin for the sign-off's extraction.
set group_skew_limit 76.0
set moved_flops [dict create]
foreach pin [get_pins {u_write_path.g_lane*.u_combine_lane.wdata*/CLK u_write_path.u_write_arbiter.response_*/CLK}] {
    dict set moved_flops [get_full_name $pin] 1
}
set group_extremes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins "[get_name [get_cells [string map {\\ {}} [$inst getName]]]]/CLK"]
    if {[dict exists $moved_flops [get_full_name $pin]]} continue
    set group [clock_group $inst]
    foreach scene {shift_slow shift_fast} {
        set arrival [clock_arrival $pin $scene]
        if {[dict exists $group_extremes $group $scene]} {
            lassign [dict get $group_extremes $group $scene] earliest latest
            set arrival [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
        } else {
            set arrival [list $arrival $arrival]
        }
        dict set group_extremes $group $scene $arrival
    }
}
dict for {group scenes} $group_extremes {
    dict for {scene extremes} $scenes {
        puts [format "clock: shift group %d in %s, other flops from %.1f to %.1f ps" $group $scene {*}$extremes]
    }
}
proc skew_fits {pins} {
    foreach pin $pins {
        set group [clock_group [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]]
        foreach scene {shift_slow shift_fast} {
            lassign [dict get $::group_extremes $group $scene] earliest latest
            set arrival [clock_arrival $pin $scene]
            if {$arrival - $earliest > $::group_skew_limit || $latest - $arrival > $::group_skew_limit} { return 0 }
        }
    }
    return 1
}

# The sign-off holds the clock of every core_clk port register, the W register bytes aside,
# within 5% of the period of their mean arrival in func; a register that the choices below
# hang up the tree must stay within that bound less a margin for the sign-off's extraction,
# at SS and at FF.
measure_port_clocks
# The W register delays of the clock tree stage rest on estimates, so each group's buffers in
# front of its gate are set again on the extracted wires: one buffer more, one less or one
# of another size, while that raises the lesser of the pin side and the ready side that will
# be left once hold repair has padded the bytes to the margin (at FF a buffer costs the
# ready side about twice what it gives hold).
proc write_pads {group} {
    set pads {}
    set iterm [[ord::get_db_block] findInst "u_write_path.g_group\\\[$group\\\].u_wdata_gate.g_flops.u_cell"]
    set iterm [$iterm findITerm CLK]
    while {1} {
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match write_group${group}_pad* [$driver getName]]} break
        lappend pads [$driver getName]
        set iterm [$driver findITerm A]
    }
    return $pads
}

# The bytes' hold must stay at the margin, and hold repair then pads the pins' paths where
# they fall short, which costs the pin side as much at SS and about twice as much at FF.
proc write_score {group} {
    lassign [write_sides $group] ready pins holds pin_holds
    set short 0.0
    foreach {corner hold mode} $holds {
        set short [expr {max($short, $::eco_hold_margin - $hold)}]
    }
    set cost 0.0
    foreach {corner hold} $pin_holds {
        set missing [expr {max(0.0, $::eco_hold_margin - $hold)}]
        if {$corner eq "fast"} { set missing [expr {2 * $missing}] }
        set cost [expr {max($cost, $missing)}]
    }
    set skew [write_port_skew $group]
    set value [expr {min($ready, $pins - $cost) - 100 * max(0.0, $short)}]
    list $value $ready $pins $holds $pin_holds $skew
}

# The W register bytes are clocked apart from the other port registers for the timing of
# their pins, and the sign-off configuration lists them as such; their latest clock arrival
# after the mean of the sampled flops in func at SS is printed for the integration notes.
proc late_clock {pin} {
    with_output_to_variable text { report_arrival -scene func_slow -digits 2 $pin }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "clock: no arrival at [get_full_name $pin]" }
    return $late
}
# every sixteenth flop stands in for the port registers' mean
set port_clock_pins [lmap pin [concat {*}[dict values $samples]] { get_full_name $pin }]
proc write_port_skew {group} {
    set bytes {}
    foreach pin [group_bytes $group] { lappend bytes [get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]] }
    set total 0.0
    set latest -inf
    foreach pin $::port_clock_pins {
        if {$pin in $bytes} {
            set late [late_clock [get_pins $pin]]
            set latest [expr {max($latest, $late)}]
        } else {
            if {![dict exists $::port_clock_cache $pin]} { dict set ::port_clock_cache $pin [late_clock [get_pins $pin]] }
            set late [dict get $::port_clock_cache $pin]
        }
        set total [expr {$total + $late}]
    }
    expr {$latest - $total / [llength $::port_clock_pins]}
}
set port_clock_cache [dict create]

# The earlier hold repairs padded these paths for the delays of that time, so their padding
# is taken out first: hold buffers in front of the bytes and behind them up to the pins' own
# buffers, and a pin's buffer that became a delay cell or a hold buffer turns back into a
# plain buffer.
set port_buffer_cell BUFx4_ASAP7_75t_L
set taken 0
proc take_out_padding {iterm} {
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]]} return
        unbuffer [$inst getName]
        incr ::taken
    }
}
for {set group 0} {$group < 4} {incr group} {
    foreach pin [group_bytes $group] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        take_out_padding [$inst findITerm D]
    }
    foreach port [group_pins $group] {
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        set name [[[$net getFirstOutput] getInst] getName]
        if {[string match HB* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
            replace_cell $name $port_buffer_cell
            incr taken
        }
        take_out_padding [[[ord::get_db_block] findInst $name] findITerm A]
    }
}
puts "clock: $taken hold buffers and delay cells taken out of the W register's port paths"

# Copies of load and its complement are kept whole from synthesis on, so that no two lane
# groups or flop groups share one; a hold buffer in front of one of their flops is allowed.
unset_dont_touch [get_nets {u_write_path.u_write_arbiter.load* u_write_path.u_write_arbiter.hold*}]

# the gate's own size trims what whole buffers leave
set write_gate_cells {}
foreach size {1 2 3 4 5} {
    foreach flavour {L R} { lappend write_gate_cells ICGx${size}_ASAP7_75t_$flavour }
}

for {set group 0} {$group < 4} {incr group} {
    set gate "u_write_path.g_group\\\[$group\\\].u_wdata_gate.g_flops.u_cell"
    # the earliest and the latest byte in shift at SS stand for the group's bytes
    set byte_clocks [lsort -real -index 1 [lmap pin [group_bytes $group] {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
        list $clock_pin [clock_arrival $clock_pin shift_slow]
    }]]
    set byte_ends [list [lindex $byte_clocks 0 0] [lindex $byte_clocks end 0]]
    set score [write_score $group]
    puts [format "clock: W register group %d on the extracted wires with %d buffers: ready side %.1f ps, pin side %.1f ps, hold %s, at the pins %s" \
        $group [llength [write_pads $group]] {*}[lrange $score 1 4]]
    for {set step 0} {$step < $write_pads_most} {incr step} {
        set best [list [lindex $score 0] ""]
        set pads [write_pads $group]
        # one buffer more
        set pad [get_name [insert_buffer -buffer_cell [lindex $clock_pad_cells 0] -load_pins [get_pins $gate/CLK] \
            -buffer_name write_group${group}_pad -net_name write_group${group}_padded]]
        foreach cell $clock_pad_cells {
            replace_cell $pad $cell
            set value [lindex [write_score $group] 0]
            if {$value > [lindex $best 0] + 0.5 && [skew_fits $byte_ends]} { set best [list $value [list add $cell]] }
        }
        unbuffer $pad
        # another size
        set index 0
        foreach pad $pads {
            set kept [[[[ord::get_db_block] findInst $pad] getMaster] getName]
            foreach cell $clock_pad_cells {
                replace_cell $pad $cell
                set value [lindex [write_score $group] 0]
                if {$value > [lindex $best 0] + 0.5 && [skew_fits $byte_ends]} { set best [list $value [list size $index $cell]] }
            }
            replace_cell $pad $kept
            incr index
        }
        # another gate
        set kept [[[[ord::get_db_block] findInst $gate] getMaster] getName]
        foreach cell $write_gate_cells {
            replace_cell $gate $cell
            set value [lindex [write_score $group] 0]
            if {$value > [lindex $best 0] + 0.5 && [skew_fits $byte_ends]} { set best [list $value [list gate $cell]] }
        }
        replace_cell $gate $kept
        # one buffer less, the one nearest the gate
        if {[llength $pads]} {
            set pad [lindex $pads 0]
            set inst [[ord::get_db_block] findInst $pad]
            set kept [[$inst getMaster] getName]
            lassign [$inst getLocation] pad_x pad_y
            unbuffer $pad
            set value [lindex [write_score $group] 0]
            if {$value > [lindex $best 0] + 0.5 && [skew_fits $byte_ends]} { set best [list $value [list remove]] }
            insert_buffer -buffer_cell $kept -load_pins [get_pins $gate/CLK] \
                -location [list [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]] \
                -buffer_name write_group${group}_pad -net_name write_group${group}_padded
        }
        set change [lindex $best 1]
        if {$change eq ""} break
        switch [lindex $change 0] {
            add {
                set pad [get_name [insert_buffer -buffer_cell [lindex $change 1] -load_pins [get_pins $gate/CLK] \
                    -buffer_name write_group${group}_pad -net_name write_group${group}_padded]]
            }
            size { replace_cell [lindex [write_pads $group] [lindex $change 1]] [lindex $change 2] }
            remove { unbuffer [lindex [write_pads $group] 0] }
            gate { replace_cell $gate [lindex $change 1] }
        }
        set score [write_score $group]
        puts "clock: W register group $group: $change"
    }
    puts [format "clock: W register group %d set with %d buffers and %s: ready side %.1f ps, pin side %.1f ps, hold %s, at the pins %s, latest byte %.1f ps after the port registers' mean" \
        $group [llength [write_pads $group]] [[[[ord::get_db_block] findInst $gate] getMaster] getName] {*}[lrange $score 1 5]]
}

# The lane groups' loaded and held flops register load and its complement straight from the
# ready ports' first gates, whose nets are kept, so in capture their hold is short by the
# skew allowed between the scan clocks. Each that falls under the margin takes the flop size
# and flavour, and the buffer in front of D or none, that keep the most setup among those
# that bring its hold to the margin, or else the pair that brings hold nearest; setup repair
# below then takes back what it can. A flop's own hold time moves by a few picoseconds from
# one size or flavour to another, which is often all that is missing, while the least
# buffer costs some 20 ps of setup.
set select_pad_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set select_flop_cells {}
foreach flavour {L R} {
    foreach size {1 2 3 4} { lappend select_flop_cells SDFHx${size}_ASAP7_75t_$flavour }
}
foreach pin_name [lmap pin [get_pins {u_write_path.g_group*.loaded*/D u_write_path.g_group*.held*/D}] { get_full_name $pin }] {
    # a flop of another size or flavour has pins of its own, so the pin is found again by name
    set pin [get_pins $pin_name]
    lassign [flop_slacks $pin] setup hold
    if {$hold >= $eco_hold_margin} continue
    set flop [get_full_name [get_cells -of_objects $pin]]
    set kept_flop [get_property [get_cells $flop] ref_name]
    # the placement can put the flop on a lane buffer's kept net
    unset_dont_touch [get_nets -of_objects $pin]
    set buffer [get_name [insert_buffer -buffer_cell [lindex $select_pad_cells 0] -load_pins $pin \
        -buffer_name select_hold -net_name select_hold]]
    set best {}
    foreach flop_cell [concat [list $kept_flop] [lsearch -all -inline -exact -not $select_flop_cells $kept_flop]] {
        replace_cell $flop $flop_cell
        set pin [get_pins $pin_name]
        foreach cell [concat {{}} $select_pad_cells] {
            if {$cell eq ""} {
                set kept_pad [get_property [get_cells $buffer] ref_name]
                unbuffer $buffer
            } else {
                replace_cell $buffer $cell
            }
            lassign [flop_slacks $pin] new_setup new_hold
            set key [expr {$new_hold >= $eco_hold_margin ? $new_setup : $new_hold - 1000.0}]
            if {![llength $best] || $key > [lindex $best 0] + 0.1} {
                set best [list $key $cell $new_setup $new_hold $flop_cell]
            }
            if {$cell eq ""} {
                set buffer [get_name [insert_buffer -buffer_cell $kept_pad -load_pins $pin \
                    -buffer_name select_hold -net_name select_hold]]
            }
        }
    }
    lassign $best key cell new_setup new_hold flop_cell
    replace_cell $flop $flop_cell
    set pin [get_pins $pin_name]
    if {$cell eq ""} { unbuffer $buffer } else { replace_cell $buffer $cell }
    puts [format "hold: %s from %.1f to %.1f ps with %s and %s in front of D, setup %.1f to %.1f ps" \
        [get_full_name $pin] $hold $new_hold $flop_cell [expr {$cell eq "" ? "nothing" : $cell}] $setup $new_setup]
}

# The earlier hold repairs padded the input ports' paths for the clock arrivals of their
# time, before the trees were aligned again above, and some of that padding is now hold that
# no mode needs while the same path is short of setup. So each input port's path within the
# setup margin in func at SS loses every hold buffer along it, and its input buffer, where it
# became a delay cell, turns back into a plain buffer. The hold repair below pads these paths
# again as far as the extracted wires need.
set padding [dict create]
set input_buffers [dict create]
set trimmed 0
foreach path [find_timing_paths -from [all_inputs] -path_delay max -corner func_slow -slack_max $setup_margin \
        -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match hold* $name]} {
            dict set padding $name 1
        } elseif {[string match input* $name] && [string match HB* $master]} {
            dict set input_buffers $name 1
        }
    }
    incr trimmed
}
foreach name [dict keys $padding] { unbuffer $name }
foreach name [dict keys $input_buffers] { replace_cell $name $port_buffer_cell }
set trimmed_cells [expr {[dict size $padding] + [dict size $input_buffers]}]
puts "hold: [dict size $padding] hold buffers and [dict size $input_buffers] input delay cells taken out of $trimmed input paths within the setup margin"

# The B-response registers take axi_bvalid, axi_bid and axi_bresp through a short decode,
# and their window between setup at SS and hold at FF is the narrowest of the ports': the
# deep leaves of the arbiter's group tree put them late at FF, where hold repair pads the
# decode, and the padding costs about twice as much at SS. With the hold buffers on its D
# path taken out, each register's clock pin is hung on its leaf net, on the net above it or
# on a buffer of its own from that net, whichever gives the most setup once hold is padded
# to the margin (at about 2.3 ps of setup for each picosecond of hold) and keeps the port
# skew; the hold repair below pads it again.
proc response_score {d_pin} {
    lassign [flop_slacks $d_pin] setup hold
    list [expr {$setup - 2.3 * max(0.0, $::eco_hold_margin - $hold)}] $setup $hold
}
set response_flops {}
foreach path [find_timing_paths -from [get_ports {axi_bvalid axi_bid* axi_bresp*}] -path_delay min -corner func_fast \
        -group_path_count 1000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cell] && [get_property $cell is_sequential]} { dict set response_flops [get_full_name $cell] 1 }
}
# the hold buffers on a D pin's paths come out; their count
proc padding_out {d_pin} {
    set padding {}
    foreach path [find_timing_paths -to $d_pin -path_delay min -corner func_fast -group_path_count 20 -endpoint_path_count 20] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell_name [get_full_name [get_cells -of_objects $pin]]
            if {[string match hold* $cell_name] && $cell_name ni $padding} { lappend padding $cell_name }
        }
    }
    foreach cell_name $padding { unbuffer $cell_name }
    llength $padding
}

# a clock pin's leaf net and the net above it
proc clock_ways {clock_iterm} {
    set net [$clock_iterm getNet]
    set ways [list $net]
    for {set level 0} {$level < 2} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        lappend ways $net
    }
    return $ways
}

foreach name [dict keys $response_flops] {
    set d_pin [get_pins "[get_name [get_cells $name]]/D"]
    set inst [[ord::get_db_block] findInst $name]
    # the hold buffers on its D path
    set taken_out [padding_out $d_pin]
    # its way up the tree
    set clock_iterm [$inst findITerm CLK]
    set leaf [$clock_iterm getNet]
    set ways [clock_ways $clock_iterm]
    set clock_pin [get_pins "[get_name [get_cells $name]]/CLK"]
    set before [response_score $d_pin]
    set best [list [lindex $before 0] $leaf {}]
    foreach net [lrange $ways 1 end] {
        foreach tap [concat {{}} $clock_pad_cells] {
            $clock_iterm disconnect
            $clock_iterm connect $net
            if {$tap ne ""} {
                set buffer [get_name [insert_buffer -buffer_cell $tap -load_pins $clock_pin -buffer_name response_clock \
                    -net_name response_clock]]
            }
            set score [response_score $d_pin]
            if {[lindex $score 0] > [lindex $best 0] + 1.0 && [skew_fits $clock_pin] && [port_skew_fits $clock_pin]} {
                set best [list [lindex $score 0] $net $tap]
            }
            if {$tap ne ""} { unbuffer $buffer }
        }
    }
    lassign $best score net tap
    $clock_iterm disconnect
    $clock_iterm connect $net
    if {$tap ne ""} {
        insert_buffer -buffer_cell $tap -load_pins $clock_pin -buffer_name response_clock -net_name response_clock
    }
    set after [response_score $d_pin]
    puts [format "clock: %s on %s (%d up)%s after %d hold buffers out: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s ps off the port registers' mean" $name \
        [$net getName] [lsearch $ways $net] [expr {$tap eq "" ? "" : " through $tap"}] $taken_out [lindex $before 1] \
        [lindex $after 1] [lindex $before 2] [lindex $after 2] [port_offsets [get_pins "[get_name [get_cells $name]]/CLK"]]]
}

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold $eco_hold_margin

# The input trim above can take out padding that also served registers behind the ready
# ports' first gates, whose nets are kept, so the hold repair cannot pad them again. Where
# it took anything out, each register whose hold from a ready port is under the margin once
# the repairs are done takes the cell in front of D that keeps the most setup among those
# that reach the margin without leaving setup under its own margin. A register that no
# cell brings there buys its hold with its clock: its clock pin is tried on its leaf net,
# on the net above it and on a buffer of its own from that net, each trial padded at D
# with the least cell that reaches the margin, and the trial with the most setup among
# those at the margin is kept.
set hold_ladder_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set response_pads [concat {{}} $hold_ladder_cells]
proc response_trial {d_pin} {
    set best {}
    foreach cell $::response_pads {
        if {$cell ne ""} {
            set pad [get_name [insert_buffer -buffer_cell $cell -load_pins $d_pin -buffer_name hold_hang \
                -net_name hold_hang]]
        }
        lassign [flop_slacks $d_pin] setup hold
        if {$cell ne ""} { unbuffer $pad }
        set key [expr {$hold >= $::eco_hold_margin ? $setup : $hold - 1000.0}]
        if {![llength $best] || $key > [lindex $best 0]} { set best [list $key $cell $setup $hold] }
        if {$hold >= $::eco_hold_margin} break
    }
    return $best
}

proc hang_clock {name} {
    set d_pin [get_pins "[get_name [get_cells $name]]/D"]
    set clock_pin [get_pins "[get_name [get_cells $name]]/CLK"]
    set inst [[ord::get_db_block] findInst $name]
    set taken_out [padding_out $d_pin]
    set before [flop_slacks $d_pin]
    # its way up the tree
    set clock_iterm [$inst findITerm CLK]
    set leaf [$clock_iterm getNet]
    set ways [clock_ways $clock_iterm]
    set best {}
    foreach net $ways {
        foreach tap [concat {{}} [expr {$net eq $leaf ? {} : $::clock_pad_cells}]] {
            $clock_iterm disconnect
            $clock_iterm connect $net
            if {$tap ne ""} {
                set buffer [get_name [insert_buffer -buffer_cell $tap -load_pins $clock_pin -buffer_name hang_clock \
                    -net_name hang_clock]]
            }
            lassign [response_trial $d_pin] key pad setup hold
            if {(![llength $best] || $key > [lindex $best 0] + 0.5) && [skew_fits $clock_pin] && [port_skew_fits $clock_pin]} {
                set best [list $key $net $tap $pad $setup $hold]
            }
            if {$tap ne ""} { unbuffer $buffer }
        }
    }
    lassign $best key net tap pad setup hold
    $clock_iterm disconnect
    $clock_iterm connect $net
    if {$tap ne ""} {
        insert_buffer -buffer_cell $tap -load_pins $clock_pin -buffer_name hang_clock -net_name hang_clock
    }
    if {$pad ne ""} {
        insert_buffer -buffer_cell $pad -load_pins $d_pin -buffer_name hold_hang -net_name hold_hang
    }
    set after [flop_slacks $d_pin]
    puts [format "clock: %s on %s (%d up)%s, D padded with %s, after %d hold buffers out: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $name [$net getName] [lsearch $ways $net] [expr {$tap eq "" ? "" : " through $tap"}] \
        [expr {$pad eq "" ? "nothing" : $pad}] $taken_out [lindex $before 0] [lindex $after 0] \
        [lindex $before 1] [lindex $after 1]]
}

if {$trimmed_cells > 0} {
    set ready_short [dict create]
    foreach timed $modes {
        foreach corner $corners {
            foreach path [find_timing_paths -from [get_ports $ready_ports] -path_delay min -corner ${timed}_$corner \
                    -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
                set endpoint [get_property $path endpoint]
                if {[get_property $endpoint is_port]} continue
                # the W register bytes' hold is set by their clock above
                if {[regexp $lane_register_pattern [get_full_name $endpoint]]} continue
                dict set ready_short [get_full_name $endpoint] 1
            }
        }
    }
    set still_short {}
    foreach pin [get_pins [dict keys $ready_short]] {
        lassign [flop_slacks $pin] setup hold
        if {$hold >= $eco_hold_margin} continue
        unset_dont_touch [get_nets -of_objects $pin]
        set buffer [get_name [insert_buffer -buffer_cell [lindex $select_pad_cells 0] -load_pins $pin \
            -buffer_name select_hold -net_name select_hold]]
        set best [list [expr {$hold - 1000.0}] "" $setup $hold]
        foreach cell $select_pad_cells {
            replace_cell $buffer $cell
            lassign [flop_slacks $pin] new_setup new_hold
            if {$new_setup < $setup_margin} continue
            set key [expr {$new_hold >= $eco_hold_margin ? $new_setup : $new_hold - 1000.0}]
            if {$key > [lindex $best 0]} { set best [list $key $cell $new_setup $new_hold] }
        }
        if {[lindex $best 1] eq ""} {
            unbuffer $buffer
        } else {
            replace_cell $buffer [lindex $best 1]
        }
        puts [format "hold: %s from %.1f to %.1f ps with %s, setup %.1f to %.1f ps" [get_full_name $pin] $hold \
            [lindex $best 3] [expr {[lindex $best 1] eq "" ? "nothing" : [lindex $best 1]}] $setup [lindex $best 2]]
        if {[lindex $best 3] < $eco_hold_margin} { lappend still_short [get_full_name [get_cells -of_objects $pin]] }
    }
    foreach name $still_short { hang_clock $name }
    # A register hung earlier on its tree launches earlier too, so the hold of the paths it
    # starts is repaired again.
    if {[llength $still_short]} { repair_hold $eco_hold_margin }
}

# Hold repair pads a path in whole delay cells, so a path that it leaves short of the setup
# margin may carry more delay than its hold needs. Each hold buffer on such a path in func
# at SS takes the smallest cell of the ladder below that keeps the worst hold through it, in
# every mode and at both corners, at the margin.
set hold_ladder {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc hold_through {name} {
    set hold inf
    foreach mode $::modes {
        foreach corner $::corners {
            set hold [expr {min($hold, [worst [find_timing_paths -through [get_pins $name/Y] -path_delay min \
                -corner ${mode}_$corner -group_path_count 1]])}]
        }
    }
    return $hold
}
set padding {}
foreach path [find_timing_paths -path_delay max -corner func_slow -slack_max $setup_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match hold* $name] && $name ni $padding} { lappend padding $name }
    }
}
set smaller 0
foreach name $padding {
    set kept [get_property [get_cells $name] ref_name]
    set rank [lsearch $hold_ladder $kept]
    if {$rank <= 0} continue
    foreach cell [lrange $hold_ladder 0 [expr {$rank - 1}]] {
        replace_cell $name $cell
        if {[hold_through $name] >= $eco_hold_margin} break
        set cell $kept
    }
    replace_cell $name $cell
    if {$cell ne $kept} { incr smaller }
}
puts "hold: [llength $padding] hold buffers on paths within the setup margin, $smaller of them made smaller"
detailed_placement

# the banks' M7 straps joined to the M8 straps beside them, where the outline asks for it,
# before the wiring is laid again around them
if {$bank_strap_reach > 0} {
    source flow/bank_straps.tcl
    puts "power: [join_bank_straps $descriptor_macro_master $bank_strap_reach] bank straps joined"
}

# wiring again
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
route_globally $build/reports/eco.congestion.rpt
detailed_route -output_drc $build/reports/eco.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -droute_end_iter $detail_route_iterations
save_stage 5_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
report_stage 5_eco
