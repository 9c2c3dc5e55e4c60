# CLOCKS
# Both clock pins carry the tester's 20 MHz shift clock. The two domains keep their own clocks, since no
# chain crosses between them.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 1.5 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# MODE
# In scan shift the reset synchronizers are bypassed, every flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bbe_common.sdc]
source /opt/signoff/sdc.tcl

# PORTS
# In scan shift every data port has a fifth of the shift period on each side, against its own clock.
set outside [at_mean_arrival clk]
set inputs [get_ports {win_valid win_last win_tag[*] win_data[*] me_valid me_data[*] out_ready}]
set outputs [get_ports {win_ready me_ready out_valid out_data[*]}]
set chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 10.0 [concat $inputs $chains]
set_input_delay {*}$outside -min 0.0 [concat $inputs $chains]
set_output_delay {*}$outside -max 10.0 [concat $outputs $ends]
set_output_delay {*}$outside -min 0.0 [concat $outputs $ends]

set outside [at_mean_arrival pclk]
set inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[8]}]
set outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[8]}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
