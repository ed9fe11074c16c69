# Called from ir_drop.tcl, whose globals results, supply and load_scale they read.

# solution of a net at its worst bump offset so far
proc keep_worst_solution {load net} {
    file copy -force $::results/$load.$net.voltage.csv $::results/$load.$net.worst_voltage.csv
}

# Both rails carry the whole scaled load, so each draws the total power over the supply.
proc write_rail_currents {load watts} {
    set channel [open $::results/$load.rails.csv w]
    puts $channel "load,net,scale,supply_v,power_mw,current_ma"
    foreach net {VDD VSS} {
        puts $channel [format "%s,%s,%.2f,%.2f,%.3f,%.3f" $load $net $::load_scale $::supply \
            [expr {1e3 * $watts}] [expr {1e3 * $watts / $::supply}]]
    }
    close $channel
}

# each net's worst offset, for the sign-off's feed points
proc write_worst_offsets {load worst} {
    set channel [open $::results/$load.worst.csv w]
    puts $channel "load,net,offset_x_um,offset_y_um,worst_drop_mv,worst_drop_pct,instance"
    foreach net {VDD VSS} {
        if {![dict exists $worst $net] || [lindex [dict get $worst $net] 0] < 0} continue
        lassign [dict get $worst $net] drop percent offset_x offset_y where
        puts $channel [format "%s,%s,%d,%d,%.2f,%.3f,%s" $load $net $offset_x $offset_y \
            [expr {1e3 * $drop}] $percent $where]
    }
    close $channel
}
