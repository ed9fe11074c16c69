# Timing of one stage's database in FLOW_MODE (all: every mode), with extracted wires once routed.
set stage $::env(FLOW_STAGE)
set design_input $::env(FLOW_BUILD)/$stage.odb
# ideal clocks before the tree
if {![string match {[12]_*} $stage]} { set tree_built 1 }
source flow/setup.tcl

if {[[ord::get_db_block] designIsRouted]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
if {[info exists tree_built]} { read_constraints }
report_stage $stage
report_clock_skew -setup > $build/reports/$stage.$mode.skew.rpt
report_clock_latency > $build/reports/$stage.$mode.latency.rpt

# The commit decision loads the pointers of all four streams in one cycle.
set commit_report $build/reports/$stage.commit.rpt
file delete $commit_report
set slow_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
for {set stream 0} {$stream < 4} {incr stream} {
    set pointers [get_pins "g_stream\\\[$stream\\\].u_primitive_buffer.*_pointer*/D"]
    report_checks -path_delay max -corner $slow_scene -from [get_cells u_commit.*] -to $pointers \
        -fields {slew capacitance fanout} -digits 1 >> $commit_report
}

# Each SRAM's clock gate: the enable's worst setup slack and the worst slew at the macro's
# clock pin over every mode and corner, and the gate's delay in func at both corners.
set gate_report $build/reports/$stage.macro_gates.rpt
set channel [open $gate_report w]
puts $channel "macro enable_slack_ps gate_delay_slow_ps gate_delay_fast_ps clock_slew_ps"
proc late_arrival {scene pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no arrival at [get_full_name $pin]" }
    return $late
}
foreach macro [get_cells -filter "is_memory == true" *] {
    set name [get_full_name $macro]
    set gate [string map {u_macro u_collar.u_macro_gate.g_macro.u_cell} $name]
    set delays {}
    foreach scene {func_slow func_fast} {
        lappend delays [expr {[late_arrival $scene [get_pins $name/clk]] - [late_arrival $scene [get_pins $gate/CLK]]}]
    }
    puts $channel [format "%s %.1f %.1f %.1f %.1f" $name [get_property [get_pins $gate/ENA] slack_max] \
        {*}$delays [get_property [get_pins $name/clk] slew_max]]
}
close $channel
