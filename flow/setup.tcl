set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
source flow/settings.tcl
source floorplan/floorplan.tcl
set_thread_count $threads

# A session for one corner's views loads that corner alone.
if {[info exists ::env(FLOW_CORNER)]} {
    set corners [list $::env(FLOW_CORNER)]
    set corner_grades [list $::env(FLOW_CORNER) [dict get $view_grades $::env(FLOW_CORNER)]]
}

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_32x46.lef

# The views of a corner: every flavour in use and the macros, whose views are typical only.
proc corner_views {grade} {
    set lib $::platform/lib/NLDM
    set views {}
    foreach flavour {LVT SLVT RVT} {
        foreach view [list INVBUF_${flavour}_${grade}_nldm_220122.lib.gz SIMPLE_${flavour}_${grade}_nldm_211120.lib.gz \
                AO_${flavour}_${grade}_nldm_211120.lib.gz OA_${flavour}_${grade}_nldm_211120.lib.gz \
                SEQ_${flavour}_${grade}_nldm_220123.lib] {
            lappend views $lib/asap7sc7p5t_$view
        }
    }
    return $views
}
set macro_views [list $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram_32x46.lib]

# A stage times one mode at both corners, or every mode at once (FLOW_MODE all), so that
# repair sees the setup of one mode and the hold of another together.
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
if {$mode eq "all"} {
    foreach corner $corners {
        foreach view [corner_views [dict get $corner_grades $corner]] { read_liberty $view }
    }
    foreach view $macro_views { read_liberty $view }
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach view [concat [corner_views [dict get $corner_grades $corner]] $macro_views] {
            read_liberty -corner $corner $view
        }
    }
}

# design
if {$design_input eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design xfb
} else {
    read_db $design_input
}

# The clock muxes stay as the RTL places them: the tree builder neither copies nor sizes them.
set_dont_touch [get_cells $clock_muxes]

# constraints
if {[info exists tree_built]} { set ::clock_tree_built 1 }
if {$mode eq "all"} {
    # The scenes come first: port budgets measure the tree at each of them.
    foreach timed $modes {
        set_mode $timed
        foreach corner $corners {
            define_scene ${timed}_$corner -mode $timed \
                -liberty [concat [corner_views [dict get $corner_grades $corner]] $macro_views]
        }
        read_sdc -mode $timed constraints/xfb_$timed.sdc
        if {[info exists tree_built]} { set_propagated_clock [all_clocks] }
    }
} elseif {![info exists constraints_later]} {
    read_sdc constraints/xfb_$mode.sdc
    if {[info exists tree_built]} { set_propagated_clock [all_clocks] }
}

# Port budgets count from the mean clock arrival at the registers, and the constraints hold
# it as the arrival at the one register nearest to it, chosen when they are read. Read on a
# database without parasitics, that register can sit 10 ps off the mean once the wires are
# estimated or extracted, so each stage reads the constraints again once its wires are set.
proc read_constraints {} {
    if {$::mode eq "all"} {
        foreach timed $::modes {
            set_mode $timed
            read_sdc -mode $timed constraints/xfb_$timed.sdc
            set_propagated_clock [all_clocks]
        }
    } else {
        read_sdc constraints/xfb_$::mode.sdc
        set_propagated_clock [all_clocks]
    }
}

# wires
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# Layers need the tracks, which the floorplan makes.
proc set_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}
if {$design_input ne "netlist"} { set_layers }

# Writes the stage's database and a DEF beside it, with the supplies of new cells joined.
proc save_stage {name} {
    global_connect
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Worst paths and slack in each scene, and the cell count, under reports/.
proc report_stage {stage} {
    file mkdir $::build/reports
    set prefix $::build/reports/$stage.$::mode
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
        > $prefix.hold.rpt
    set summary [open $prefix.summary.rpt w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach side {max min} {
            set worst [worst_slack -$side -corner $scene]
            set total [total_negative_slack -$side -corner $scene]
            puts $summary [format "%s %s worst %.1f total %.1f" $scene $side $worst $total]
        }
    }
    set cells 0
    set taps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} continue
        if {[string match *WELLTAP* [$master getType]]} { incr taps } else { incr cells }
    }
    puts $summary "standard cells $cells, taps $taps"
    close $summary
    report_design_area >> $prefix.summary.rpt
    set channel [open $prefix.summary.rpt]
    puts "report: [read $channel]"
    close $channel
}
