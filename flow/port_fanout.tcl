# Fan-out of the ready inputs by rule. Each lane group's copy of load, and each inverter of
# it, drives one buffer per byte lane, placed among that lane's loads, and the lane buffers
# hang on one trunk buffer in their middle, so that the near and the far lanes of a group
# are reached alike and share one clock delay. These nets are then kept from the general
# repair, which may still size their drivers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the byte lane whose W register a load reaches within three gates, or -1
proc load_lane {inst} {
    set pending [list $inst]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach cell $pending {
            foreach pin [$cell getITerms] {
                if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
                foreach load [[$pin getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    set target [$load getInst]
                    if {[regexp $::lane_register_pattern [plain_name $target] -> lane]} { return $lane }
                    if {![[$target getMaster] isSequential]} { lappend next $target }
                }
            }
        }
        set pending $next
    }
    return -1
}

proc mean_location {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $insts]
    list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]
}

proc sta_pin {iterm} {
    get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# one buffer per lane on a net, and a trunk buffer in front of them; the inverters of load
# stay on its driver
proc build_lane_fanout {net label} {
    set by_lane [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} continue
        set lane [load_lane [$iterm getInst]]
        if {$lane >= 0} { dict lappend by_lane $lane $iterm }
    }
    if {[dict size $by_lane] == 0} return
    set buffers {}
    foreach lane [lsort -integer [dict keys $by_lane]] {
        set iterms [dict get $by_lane $lane]
        set buffer [insert_buffer -buffer_cell $::lane_load_buffer \
            -load_pins [lmap iterm $iterms { sta_pin $iterm }] \
            -location [mean_location [lmap iterm $iterms { $iterm getInst }]] \
            -buffer_name ${label}_lane$lane -net_name ${label}_lane$lane]
        lappend buffers [$::block findInst [get_name $buffer]]
    }
    set trunk [insert_buffer -buffer_cell $::lane_trunk_buffer \
        -load_pins [lmap buffer $buffers { get_pins "[plain_name $buffer]/A" }] \
        -location [mean_location $buffers] -buffer_name ${label}_trunk -net_name ${label}_trunk]
    set trunk [$::block findInst [get_name $trunk]]
    foreach cell [concat $buffers [list $trunk]] {
        foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal]} { set_dont_touch [get_nets [plain_name [$pin getNet]]] }
        }
    }
    puts [format "ports: %s drives %d lanes through a trunk at (%.1f, %.1f)" $label \
        [llength $buffers] {*}[mean_location [list $trunk]]]
}

for {set group 0} {$group < $stripes} {incr group} {
    set copy [expr {$lane_load_copy + $group}]
    set net [$block findNet "u_write_path.u_write_arbiter.load\\\[$copy\\\]"]
    if {$net eq "NULL"} { error "ports: no load copy $copy for lane group $group" }
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match INV* [[[$iterm getInst] getMaster] getName]]} continue
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal]} { lappend nets [$pin getNet] }
        }
    }
    set index 0
    foreach branch $nets {
        build_lane_fanout $branch lane_load${group}_$index
        incr index
    }
}
