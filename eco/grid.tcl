# Metal-only ECO on the routed release database: a second pair of M8 straps in the pitch
# over the descriptor banks, joined to the M7 straps below and the M9 straps above by the
# grid's own vias. No cell, pin or signal wire changes.
set design_input $::env(ECO_START)
set tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} { expr {round($value * $::dbu)} }

# Existing straps of one net on one layer, as {xMin yMin xMax yMax}
proc straps {net layer} {
    set found {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

# the grid's vias for a 0.544 um M7 strap under a 1.6 um M8 strap, and for M8 under M9
proc block_via {prefix} {
    foreach via [$::block getVias] {
        if {[string match $prefix* [$via getName]]} { return $via }
    }
    error "eco: no via $prefix* in the database"
}
set via_m7_m8 [block_via via7_8_544_1600_]
set via_m8_m9 [block_via via8_9_1600_1600_]

# The added pair sits in the 6.6 um between the VSS and VDD straps below the banks and
# the next VSS strap up, VDD first, so that the added VSS strap lands on the top of each
# bank's M7 VSS strap, which is fed from its bottom end alone. It runs 25 um past the
# banks on either side, far enough to meet two M9 straps of each net; over the rest of
# the block M8, and the coupling of the signal wires below it, stay as released.
set strap_width [um 1.6]
set added_offsets [list VDD [um 6.42] VSS [um 9.02]]
set bank_reach [um 25.0]
set m7_width [um 0.544]
set m9_width [um 1.6]

# the banks' extent
set banks_x {}
set banks_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $descriptor_macro_master} continue
    set box [$inst getBBox]
    lappend banks_x [$box xMin] [$box xMax]
    lappend banks_y [$box yMin] [$box yMax]
}
if {[llength $banks_x] != 4} { error "eco: expected two descriptor banks" }
set bank_low [tcl::mathfunc::min {*}$banks_y]
set bank_high [tcl::mathfunc::max {*}$banks_y]

set vss_m8 [lsort -integer -index 1 [straps VSS M8]]
if {[llength $vss_m8] == 0} { error "eco: no VSS strap on M8" }
set counts [dict create straps 0 vias_m7_m8 0 vias_m8_m9 0]
foreach {net offset} $added_offsets {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set span [lindex [straps $net M8] 0]
    set x_low [expr {max([lindex $span 0], [tcl::mathfunc::min {*}$banks_x] - $bank_reach)}]
    set x_high [expr {min([lindex $span 2], [tcl::mathfunc::max {*}$banks_x] + $bank_reach)}]
    set m7 [straps $net M7]
    set m9 [straps $net M9]
    foreach pair $vss_m8 {
        set y_low [expr {[lindex $pair 1] + $offset}]
        set y_high [expr {$y_low + $strap_width}]
        if {$y_high > [$core yMax] || $y_low > $bank_high || $y_high < $bank_low} continue
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $x_low $y_low $x_high $y_high STRIPE
        dict incr counts straps
        set y_centre [expr {($y_low + $y_high) / 2}]

        # M7 straps of the net that run the whole height of the via; a strap that meets
        # none would carry no current and only load the wires below it
        set fed [dict get $counts vias_m7_m8]
        foreach box $m7 {
            lassign $box x0 y0 x1 y1
            if {$x0 < $x_low || $x1 > $x_high} continue
            if {$x1 - $x0 != $m7_width || $y0 > $y_low || $y1 < $y_high} continue
            odb::dbSBox_create $swire $via_m7_m8 [expr {($x0 + $x1) / 2}] $y_centre STRIPE
            dict incr counts vias_m7_m8
        }
        if {[dict get $counts vias_m7_m8] == $fed} { error "eco: the added $net strap meets no M7 strap of its net" }
        foreach box $m9 {
            lassign $box x0 y0 x1 y1
            if {$x0 < $x_low || $x1 > $x_high} continue
            if {$x1 - $x0 != $m9_width || $y0 > $y_low || $y1 < $y_high} continue
            odb::dbSBox_create $swire $via_m8_m9 [expr {($x0 + $x1) / 2}] $y_centre STRIPE
            dict incr counts vias_m8_m9
        }
    }
}
puts "eco: added [dict get $counts straps] M8 straps, [dict get $counts vias_m7_m8] M7-M8 and\
    [dict get $counts vias_m8_m9] M8-M9 vias"
save_stage 6_final

# hand-off views that one session can write, as the release's finish writes them
set final $build/final
file mkdir $final
file copy -force $build/6_final.def $final/xfb.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final/xfb.v
write_abstract_lef -bloat_occupied_layers $final/xfb.lef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $final/xfb.spef
write_sdc -no_timestamp $final/xfb.sdc
file delete -force $final/scan
file copy $::env(ECO_SCAN) $final/scan
report_stage 6_final
