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
