source [file join [file dirname [info script]] .. .. constraints wcb_func.sdc]

# EGRESS
unset_output_delay -clock core_clk [get_ports eg_active]
