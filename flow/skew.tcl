set design_input $::env(FLOW_BUILD)/3_cts.odb
set tree_built 1
source flow/setup.tcl
source flow/steps.tcl

# The ready side of the W register is judged on sized paths, so setup is repaired first, as
# the repair after the tree would do.
repair_setup

# The W register bytes of a lane group are timed from axi_awready and axi_wready on one side
# (the ready side) and to their axi_wdata pins on the other (the pin side), and a delay in
# front of the group's clock gate moves slack from the pin side to the ready side. The same
# delay takes hold from the ready side, most of all in capture, where the ready ports count
# from the arbiter's scan clock. Each group's delay is built from whole buffers, one at a
# time: a buffer stays while it brings the two setup sides nearer and leaves every mode's
# hold at the bytes at or above the floor. The delays are set again on the extracted wires
# of the routed database (flow/eco.tcl), since these estimates read the ready ports' paths
# in capture up to 30 ps away from the extraction.
estimate_parasitics -placement
for {set group 0} {$group < 4} {incr group} {
    set gate "u_write_path.g_group\\\[$group\\\].u_wdata_gate.g_flops.u_cell"
    lassign [write_sides $group] ready pins holds
    lassign [least_hold $holds] hold hold_mode
    puts [format "clock: W register group %d before delay: ready side %.1f ps, pin side %.1f ps, hold %.1f ps in %s" \
        $group $ready $pins $hold $hold_mode]
    set start $ready
    set limit "balance"
    set pads 0
    while {1} {
        if {$pads >= $write_pads_most} {
            set limit "buffer count"
            break
        }
        if {$pins - $ready <= 0} break
        set pad [get_name [insert_buffer -buffer_cell [lindex $clock_pad_cells 0] -load_pins [get_pins $gate/CLK] \
            -buffer_name write_group${group}_pad -net_name write_group${group}_padded]]
        set best ""
        set best_gap [expr {$pins - $ready}]
        set held 0
        foreach cell $clock_pad_cells {
            replace_cell $pad $cell
            estimate_parasitics -placement
            lassign [write_sides $group] new_ready new_pins new_holds
            set new_hold [lindex [least_hold $new_holds] 0]
            if {$new_hold < $write_hold_floor} {
                set held 1
                continue
            }
            set gap [expr {abs($new_pins - $new_ready)}]
            if {$gap < $best_gap} {
                set best $cell
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            unbuffer $pad
            estimate_parasitics -placement
            if {$held} { set limit "hold" }
            break
        }
        replace_cell $pad $best
        estimate_parasitics -placement
        lassign [write_sides $group] ready pins holds
        lassign [least_hold $holds] hold hold_mode
        incr pads
    }
    puts [format "clock: W register group %d delayed %.1f ps by %d buffers, limited by %s: ready side %.1f ps, pin side %.1f ps, hold %.1f ps in %s" \
        $group [expr {$ready - $start}] $pads $limit $ready $pins $hold $hold_mode]
}
detailed_placement

estimate_parasitics -placement
report_stage 3_skew
save_stage 3_skew
