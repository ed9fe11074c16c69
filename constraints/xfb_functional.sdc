# The speed grade, in ps: the core clock's period and its setup uncertainty (3% of the
# period). Every bound of one core period below takes the period from here.
set core_period 833
set core_setup_uncertainty 25

# core and fabric clocks, shared by the func and bist modes
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or
# carries data that is held until the synchronized request or acknowledge arrives, so each
# path is bounded to one core period without clock latency and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

source /opt/signoff/sdc.tcl

# vertex link
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 $vin_inputs
set_input_delay {*}$core_outside -min 0 $vin_inputs
set_output_delay {*}$core_outside -max 400 $vin_outputs
set_output_delay {*}$core_outside -min 0 $vin_outputs

# axi write master
set_input_delay {*}$core_outside -max 550 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 550 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# ahb-lite slave
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 900 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Resets and bist_start are asynchronous and enter through synchronizers, and the BIST
# results are static once done, so each such port keeps a bound of one core period and
# no hold check.
set_max_delay $core_period -from [concat $reset_inputs $bist_inputs]
set_false_path -hold -from [concat $reset_inputs $bist_inputs]
set_max_delay $core_period -ignore_clock_latency -to $bist_outputs
set_false_path -hold -to $bist_outputs
