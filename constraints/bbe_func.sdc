# CLOCKS
create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# MODE
# In functional mode the reset synchronizers are in use, and every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bbe_common.sdc]
source /opt/signoff/sdc.tcl

# WINDOW STREAM
set outside [at_mean_arrival clk]
set inputs [get_ports {win_valid win_last win_tag[*] win_data[*]}]
set_input_delay {*}$outside -max 3.7 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.7 [get_ports win_ready]
set_output_delay {*}$outside -min 0.0 [get_ports win_ready]

# ESTIMATOR STREAM
set inputs [get_ports {me_valid me_data[*]}]
set_input_delay {*}$outside -max 3.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.0 [get_ports me_ready]
set_output_delay {*}$outside -min 0.0 [get_ports me_ready]

# OUTPUT STREAM
set outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max 3.3 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
set_input_delay {*}$outside -max 3.3 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# APB
set outside [at_mean_arrival pclk]
set inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on pclk.
set chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.0 $chains
set_input_delay {*}$outside -min 0.0 $chains
set_output_delay {*}$outside -max 3.0 $ends
set_output_delay {*}$outside -min 0.0 $ends
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]
