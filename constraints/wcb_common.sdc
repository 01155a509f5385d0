# LOADS AND DRIVERS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has a typical view only, so its cell delays carry twice the on-chip variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port delays count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tck_outside [at_mean_arrival tck]

# INGRESS
set ingress_inputs [get_ports {in_valid in_addr[*] in_be[*] in_data[*] in_stream[*]}]
set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 500 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# EGRESS
set egress_inputs [get_ports {eg_req_credit eg_dat_credit}]
set egress_outputs [get_ports {eg_active eg_req_valid eg_req_opcode eg_req_addr[*] eg_req_mask[*] eg_req_stream[*]
    eg_req_tag[*] eg_dat_valid eg_dat_data[*] eg_dat_tag[*]}]
set_input_delay {*}$core_outside -max 390 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 450 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# LOOKUP
set lookup_inputs [get_ports {rs_req_valid rs_req_addr[*] rs_req_id[*] rs_rsp_ready}]
set lookup_outputs [get_ports {rs_req_ready rs_rsp_valid rs_rsp_id[*] rs_rsp_status[*]}]
set_input_delay {*}$core_outside -max 390 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 450 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# TEST ACCESS PORT
# The mode's file sets tck_period and core_period before it sources this one.
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$tck_outside -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay {*}$tck_outside -min 0 $tap_inputs
set_output_delay {*}$tck_outside -max [expr {0.4 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# SCAN
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous to both clocks. It clears only the reset synchronizers, or in scan every
# core register through the scan-mode bypass, where the tester releases it with the clocks
# stopped. Its delay is bounded by one core_clk period and it has no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
