source [file join [file dirname [info script]] .. .. constraints wcb_func.sdc]

# EGRESS
set_output_delay -clock core_clk -max 450 [get_ports eg_req_parity]
set_output_delay -clock core_clk -min 0 [get_ports eg_req_parity]
