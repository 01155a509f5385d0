# CLOCKS
# The tester pulses tck at the core_clk period and in phase with it.
set core_period 10000
set tck_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
# Scan shift: scan_mode holds the reset synchronizer and BIST start in their tested state.
# scan_en is not held, so that its own paths to the scan flops and clock gates are timed here
# at the shift period, with its port budget, beside the paths of the chains.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] wcb_common.sdc]

# CROSSINGS
# No exception: with both clocks in phase at one period, the chains' lockup latches and the
# synchronizers between tck and core_clk are timed for setup and hold in both directions.
