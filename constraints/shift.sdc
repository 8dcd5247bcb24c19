# prs_tx scan shift mode

# Clocks
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The functional clocks keep running in shift and reach only the OCC controllers.
create_clock -name clk_core -period 12.82 [get_ports clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_smp -period 16.276 [get_ports clk_smp]
set_clock_uncertainty -setup 0.45 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Mode select
# Test mode: the clk_cfg mux passes scan_clk and the reset pins drive the flops directly.
set_case_analysis 1 [get_ports scan_mode]
# Shift: the OCC muxes pass scan_clk and the clock gates are held open, so scan_clk clocks
# every flop on a chain.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Scan ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports
# Their registers run on scan_clk here, so the functional budgets are held against it.
set_input_delay {*}$outside -max 11.5 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$outside -max 11.5 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 7.0 [get_ports ptp_*]
set_input_delay {*}$outside -min 0.0 [get_ports ptp_*]
set_output_delay {*}$outside -max 6.5 [get_ports tx_*]
set_output_delay {*}$outside -min 0.0 [get_ports tx_*]
set_output_delay {*}$outside -max 5.7 [get_ports syn_*]
set_output_delay {*}$outside -min 0.0 [get_ports syn_*]
