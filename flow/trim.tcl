# The last setup and port skew on the routed database, by threshold-voltage twins alone. A
# cell's twin of another flavour has the same footprint and pins, so the wiring of the ECO
# stage stays as it is and the extraction here is the one the layout keeps: the choices of
# the ECO stage were made on the wires before it laid them again, which moves the ready and
# B-channel paths by several picoseconds.
set design_input $::env(FLOW_BUILD)/5_eco.odb
set tree_built 1
source flow/setup.tcl
source flow/steps.tcl
source flow/eco_steps.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
report_stage 5_trim_before

# the flavour one step faster (1) or slower (-1), or nothing; the fast RVT views lack some
# XOR arcs, so those cells keep their flavour
set flavours {R L SL}
proc twin {master step} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} { return "" }
    if {$base in $::vt_swap_kept} { return "" }
    set index [expr {[lsearch $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} { return "" }
    set name ${base}_ASAP7_75t_[lindex $::flavours $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    return $name
}

# an endpoint by name: a register's pin or an output port
proc endpoint {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { return $pin }
    get_ports $name
}

# setup at an endpoint: the worst of func and bist at SS
proc endpoint_setup {name} {
    set slack inf
    foreach scene {func_slow bist_slow} {
        set slack [expr {min($slack, [worst [find_timing_paths -to [endpoint $name] -path_delay max -corner $scene \
            -group_path_count 1]])}]
    }
    return $slack
}

# the worst hold that a cell takes part in, over every mode and corner: through its outputs,
# and at its data pins where it is a register
proc cell_hold {name} {
    set hold inf
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set data {}
    if {[get_property [get_cells $name] is_sequential]} {
        set data [get_pins -quiet -of_objects [get_cells $name] -filter "name == D || name == SI || name == SE"]
    }
    foreach mode $::modes {
        foreach corner $::corners {
            foreach pin $outputs {
                set hold [expr {min($hold, [worst [find_timing_paths -through $pin -path_delay min \
                    -corner ${mode}_$corner -group_path_count 1]])}]
            }
            foreach pin $data {
                set hold [expr {min($hold, [worst [find_timing_paths -to $pin -path_delay min \
                    -corner ${mode}_$corner -group_path_count 1]])}]
            }
        }
    }
    return $hold
}

# the cells of a setup path that a twin can speed up: its registers and gates, the macros
# and the kept clock muxes aside
proc path_cells {path} {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} continue
        set name [get_full_name $cell]
        if {$name ni $names} { lappend names $name }
    }
    lsearch -all -inline -not -glob $names u_clock_mux*
}

proc worst_path {name} {
    set worst {}
    foreach scene {func_slow bist_slow} {
        foreach path [find_timing_paths -to [endpoint $name] -path_delay max -corner $scene -group_path_count 1] {
            if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
    }
    return $worst
}

# Setup: each endpoint under the trim target in func or bist at SS takes, a round at a time,
# the faster twin of the one cell on its worst path that gains it the most, where the worst
# hold that the cell takes part in stays at or above the hold margin of the ECO stage, or
# does not fall where it was below it.
set swapped 0
set stuck [dict create]
for {set round 0} {$round < $trim_rounds_most} {incr round} {
    set endpoints [dict create]
    foreach scene {func_slow bist_slow} {
        foreach path [find_timing_paths -path_delay max -corner $scene -slack_max $trim_setup_target \
                -group_path_count $trim_endpoints_most -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            if {[dict exists $stuck $pin]} continue
            if {[dict exists $endpoints $pin] && [dict get $endpoints $pin] <= [get_property $path slack]} continue
            dict set endpoints $pin [get_property $path slack]
        }
    }
    if {![dict size $endpoints]} break
    set progress 0
    foreach {pin_name slack} [concat {*}[lsort -real -index 1 [lmap {pin slack} $endpoints { list $pin $slack }]]] {
        set before [endpoint_setup $pin_name]
        if {$before >= $trim_setup_target} continue
        set best [list $trim_least_gain ""]
        foreach name [path_cells [worst_path $pin_name]] {
            set master [get_property [get_cells $name] ref_name]
            set faster [twin $master 1]
            if {$faster eq ""} continue
            set hold [cell_hold $name]
            replace_cell $name $faster
            set gain [expr {[endpoint_setup $pin_name] - $before}]
            set new_hold [cell_hold $name]
            replace_cell $name $master
            if {$new_hold < min($eco_hold_margin, $hold)} continue
            if {$gain > [lindex $best 0]} { set best [list $gain $name $master $faster $hold $new_hold] }
        }
        lassign $best gain name master faster hold new_hold
        if {$name eq ""} {
            dict set stuck $pin_name 1
            puts [format "trim: %s at %.1f ps, no twin gains it" $pin_name $before]
            continue
        }
        replace_cell $name $faster
        incr swapped
        incr progress
        puts [format "trim: %s from %.1f to %.1f ps, %s to %s, hold through it %.1f to %.1f ps" $pin_name $before \
            [expr {$before + $gain}] $name $faster $hold $new_hold]
    }
    if {!$progress} break
}
puts "trim: $swapped cells to a faster twin in $round rounds, [dict size $stuck] endpoints with no gain left"

# Port skew: a port register out of the bound in func at SS or FF whose clock comes from a
# buffer of its own takes the twin of that buffer that brings it within, keeping the most
# setup at its D pin with hold at the margin.
measure_port_clocks
set moved 0
foreach name [dict keys $port_registers] {
    set clock_pin [get_pins "[get_name [get_cells $name]]/CLK"]
    if {[port_skew_fits $clock_pin]} continue
    set d_pin [get_pins "[get_name [get_cells $name]]/D"]
    set offsets [port_offsets $clock_pin]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set loads [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]
    set master [get_property $driver ref_name]
    if {[llength $loads] != 1 || ![string match BUF* $master]} {
        puts "trim: $name off the port registers' mean by $offsets ps, on a shared clock net: left"
        continue
    }
    set best {}
    foreach step {1 -1 2 -2} {
        set cell [twin $master $step]
        if {$cell eq ""} continue
        replace_cell [get_full_name $driver] $cell
        if {[port_skew_fits [get_pins "[get_name [get_cells $name]]/CLK"]]} {
            lassign [flop_slacks [get_pins "[get_name [get_cells $name]]/D"]] setup hold
            set key [expr {$hold >= $eco_hold_margin ? $setup : $hold - 1000.0}]
            if {![llength $best] || $key > [lindex $best 0]} { set best [list $key $cell $setup $hold] }
        }
        replace_cell [get_full_name $driver] $master
    }
    if {![llength $best]} {
        puts "trim: $name off the port registers' mean by $offsets ps, no twin of its clock buffer brings it within"
        continue
    }
    replace_cell [get_full_name $driver] [lindex $best 1]
    incr moved
    puts [format "trim: %s off the mean by %s ps, its clock buffer to %s: setup %.1f ps, hold %.1f ps" $name $offsets \
        [lindex $best 1] [lindex $best 2] [lindex $best 3]]
}
puts "trim: $moved port registers brought within the port skew"

save_stage 5_trim
report_stage 5_trim
