# Greenfinch-CSL tile, functional mode

# Core clock, 1.2 GHz
set clk_period 833.3
create_clock -name clk -period $clk_period [get_ports clk]
source constraints/csl_tile_common.sdc

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every input may change 30 ps before the edge: the top's hold budget of 0
# less the 30 ps between the top's clock and the tile's registers
set_input_delay {*}$outside -min -30 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]

# L1 slice: 375 ps at the top, 50 ps port buffer and channel, 30 ps clock offset
set_input_delay {*}$outside -max 455 [get_ports {l1_in[*]}]
set_output_delay {*}$outside -max 455 [get_ports {l1_out[*]}]

# Dispatch: 330 ps at the top, 50 ps port buffer and channel, 30 ps clock offset
set_input_delay {*}$outside -max 410 [get_ports disp_ready]
set_output_delay {*}$outside -max 410 [get_ports {disp_valid disp_data[*] disp_quad[*] disp_head[*] disp_last}]

# Bank read: data arrives 550 ps after the bank clock, requests are due 400 ps before it
set_input_delay {*}$outside -max 550 [get_ports {id_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports {id_read id_pair id_addr[*]}]

# Work descriptors: registered at both ends, 400 ps outside
set_input_delay {*}$outside -max 400 [get_ports {work_valid work_pair work_slot[*] work_list[*] work_x[*] work_y[*]}]
set_output_delay {*}$outside -max 400 [get_ports {work_ready work_done}]

# Reset from the top's pipeline register, scan chain ends registered at both ends
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
