# Greenfinch-CSL tile, scan shift mode

# Shift clock, 100 MHz
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
source constraints/csl_tile_common.sdc

# Every port at half the shift period; hold as in the functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {$shift_period / 2}]
set_input_delay {*}$outside -max $half_period [all_inputs -no_clocks]
set_input_delay {*}$outside -min -30 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
