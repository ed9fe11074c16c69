# usage: CAUSES_STEP=netlist|timing|estimate CAUSES_DATABASE=ODB CAUSES_TABLE=FILE
#        [CAUSES_MODE=MODE CAUSES_GRADE=SS|FF CAUSES_SPEF=FILE] $(PNR_RUN) scripts/buffer_causes.tcl
set_thread_count 4
source scripts/views.tcl
source flow/settings.tcl

set step $::env(CAUSES_STEP)
set table [open $::env(CAUSES_TABLE).new w]
proc emit {args} { puts $::table [join $args \t] }

# hold paths up to this slack in ps are listed for every endpoint
set endpoint_slack_limit 200
set paths_per_buffer 20

proc scene_names {} { lmap scene [sta::scenes] { $scene name } }

proc early_endpoints {scene} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 \
            -endpoint_path_count 1 -slack_max $::endpoint_slack_limit] {
        emit endpoint $scene [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] [format %.3f [get_property $end slack]]
    }
}

# A run of hold buffers on a path adds the arrival from its first input to its last output.
proc chain_delay {end} {
    set delay 0.0
    set buffers 0
    set first ""
    set last ""
    foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^hold\d+/(A|Y)$} $pin -> side]} {
            if {$side eq "A" && $first eq ""} { set first $arrival }
            if {$side eq "Y"} {
                set last $arrival
                incr buffers
            }
            continue
        }
        if {$first ne ""} {
            set delay [expr {$delay + $last - $first}]
            set first ""
        }
    }
    list [format %.3f $delay] $buffers
}

if {$step eq "netlist"} {
    # cells, nets and the group of each clock mux
    read_db $::env(CAUSES_DATABASE)
    foreach {pattern group} $group_clock_sources { emit group $pattern $group }
    emit setting hold_margin $hold_margin
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        emit cell [$inst getName] [$master getName]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} { lappend drivers $pin } else { lappend loads $pin }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend drivers [$bterm getName] } else { lappend loads [$bterm getName] }
        }
        emit net [$net getName] [join $drivers " "] [join $loads " "]
    }

} elseif {$step eq "timing"} {
    # one mode at one grade with the sign-off's parasitics
    set mode $::env(CAUSES_MODE)
    read_views $::env(CAUSES_GRADE)
    read_db $::env(CAUSES_DATABASE)
    read_spef $::env(CAUSES_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/xfb_$mode.sdc
    set_propagated_clock [all_clocks]
    set scene [lindex [scene_names] 0]
    emit scene $mode $::env(CAUSES_GRADE) [format %.3f [worst_slack -min]] [format %.3f [worst_slack -max]]

    # early paths through each hold buffer
    foreach cell [get_cells hold*] {
        set name [get_full_name $cell]
        if {![regexp {^hold\d+$} $name]} continue
        set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene \
            -group_path_count $paths_per_buffer -endpoint_path_count 1]
        if {![llength $ends]} { emit unreached $name }
        foreach end $ends {
            emit hold $name [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
                [format %.3f [get_property $end slack]] {*}[chain_delay $end]
        }
    }

    # each macro: worst early and late slack at its inputs, worst late slack of its reads
    foreach macro [get_cells -filter "is_memory == true" *] {
        set name [get_full_name $macro]
        set inputs [get_pins -of_objects $macro -filter "direction == input"]
        set figures {}
        foreach {side through} [list min [list -to $inputs] max [list -to $inputs] max [list -from [get_pins $name/clk]]] {
            set ends [find_timing_paths -path_delay $side {*}$through -scenes $scene -group_path_count 1 -endpoint_path_count 1]
            lappend figures [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
        }
        emit macro $name {*}$figures
    }

    # register, macro and clock mux pins, early and late rising arrival
    set clock_pins [all_registers -edge_triggered -clock_pins]
    foreach macro [get_cells -filter "is_memory == true" *] {
        lappend clock_pins [get_pins [get_full_name $macro]/clk]
    }
    foreach mux [get_cells $clock_muxes] {
        lappend clock_pins {*}[get_pins -of_objects $mux -filter "direction == output"]
    }
    foreach pin $clock_pins {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {![llength $clocks]} continue
        emit clock [get_full_name $pin] [join $clocks ,] \
            [format %.3f [get_property $pin arrival_min_rise]] [format %.3f [get_property $pin arrival_max_rise]]
    }

} elseif {$step eq "estimate"} {
    # every mode at both corners in one session on the global routes, as the hold repair saw them
    foreach grade {SS FF} { read_views $grade }
    read_db $::env(CAUSES_DATABASE)
    set macro_views [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
        $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib]
    set ::clock_tree_built 1
    foreach mode $modes {
        set_mode $mode
        foreach {corner grade} $corner_grades {
            set views [concat [lmap lib [get_libs *_${grade}_*] { get_name $lib }] $macro_views]
            define_scene ${mode}_$corner -mode $mode -liberty $views
        }
        read_sdc -mode $mode constraints/xfb_$mode.sdc
        set_propagated_clock [all_clocks]
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -global_routing
    foreach scene [scene_names] { early_endpoints $scene }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        emit cell [$inst getName] [[$inst getMaster] getName]
    }

} else {
    error "buffer_causes: unknown CAUSES_STEP $step"
}

close $table
file rename -force $::env(CAUSES_TABLE).new $::env(CAUSES_TABLE)
