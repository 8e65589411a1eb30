# Greenfinch-CSL top, scan shift mode

# Both clocks shift at 100 MHz
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]
source constraints/csl_top_common.sdc

# Scan shift on
set_case_analysis 1 [get_ports scan_en]

# Loads on the outputs
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival aclk]

# Every port at half the shift period
set half_period [expr {$shift_period / 2}]

# Ports of the core clock
set core_inputs [get_ports {rst_n scan_en scan_in[*] scan_tile_in[*] l2_* disp_*_ready l1_0_in[*] l1_1_in[*]} -filter "direction == input"]
set core_outputs [get_ports {scan_out[*] scan_tile_out[*] l2_0_ready l2_1_ready disp_* l1_0_out[*] l1_1_out[*]} -filter "direction == output"]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max $half_period $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max $half_period $core_outputs

# AXI4-Lite and its reset
set axi_inputs [get_ports {aresetn axi_*} -filter "direction == input"]
set axi_outputs [get_ports {axi_*} -filter "direction == output"]
set_input_delay {*}$register -min 0 $axi_inputs
set_input_delay {*}$register -max $half_period $axi_inputs
set_output_delay {*}$register -min 0 $axi_outputs
set_output_delay {*}$register -max $half_period $axi_outputs
