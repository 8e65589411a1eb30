# Greenfinch-CSL tile, functional mode

# Core clock, 1.2 GHz
set clk_period 833.3
create_clock -name clk -period $clk_period [get_ports clk]
source constraints/csl_tile_common.sdc

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers. Every
# input may change 30 ps before the edge: the top's hold budget of 0 less the
# 30 ps between the top's clock and the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set early_input -30

# L1 slice: 375 ps at the top, 50 ps port buffer and channel, 30 ps clock offset
set inputs [get_ports {l1_in[*]}]
set outputs [get_ports {l1_out[*]}]
set_input_delay {*}$outside -max 455 $inputs
set_input_delay {*}$outside -min $early_input $inputs
set_output_delay {*}$outside -max 455 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Dispatch: 330 ps at the top, 50 ps port buffer and channel, 30 ps clock offset
set inputs [get_ports disp_ready]
set outputs [get_ports {disp_valid disp_data[*] disp_quad[*] disp_head[*] disp_last}]
set_input_delay {*}$outside -max 410 $inputs
set_input_delay {*}$outside -min $early_input $inputs
set_output_delay {*}$outside -max 410 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Bank read: data 550 ps after the bank clock, requests due 400 ps before it
set inputs [get_ports {id_data[*]}]
set outputs [get_ports {id_read id_pair id_addr[*]}]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min $early_input $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Work descriptors: registered at both ends, 400 ps outside
set inputs [get_ports {work_valid work_pair work_slot[*] work_list[*] work_x[*] work_y[*]}]
set outputs [get_ports {work_ready work_done}]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min $early_input $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Reset from the top's pipeline register, scan chain ends: registered at both ends, 400 ps outside
set inputs [get_ports {rst_n scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min $early_input $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs
