# prs_tx functional mode

# Clocks
create_clock -name clk_core -period 12.82 [get_ports clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_smp -period 16.276 [get_ports clk_smp]
set_clock_uncertainty -setup 0.45 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# clk_cfg is clk_core divided by two in the SoC PLL and arrives edge-aligned on its own
# pin. It is declared as a divided clk_core so that the two are timed synchronously.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.75 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# Mode select
# Functional: the OCC gates stay open, the clk_cfg mux passes clk_cfg and the reset
# synchronisers drive the domains.
set_case_analysis 0 [get_ports scan_mode]
# No shift, so the OCC muxes pass the functional clocks and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The chain inputs are held low outside test, and the flops ignore them while scan_en is 0.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] common.sdc]

# AXI4-Lite
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 11.5 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$outside -max 11.5 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# PTP reference
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 7.0 [get_ports ptp_*]
set_input_delay {*}$outside -min 0.0 [get_ports ptp_*]

# Sample bus and synthesizer control
set outside [at_mean_arrival clk_smp]
set_output_delay {*}$outside -max 6.5 [get_ports tx_*]
set_output_delay {*}$outside -min 0.0 [get_ports tx_*]
set_output_delay {*}$outside -max 5.7 [get_ports syn_*]
set_output_delay {*}$outside -min 0.0 [get_ports syn_*]

# clk_core to clk_smp
# The PPS level, the done toggle, the SFN from the ToD holding register and the returned
# tag cross to the asynchronous clk_smp. One clk_core period keeps the held data settled
# before the synchroniser that qualifies it can show a change.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# clk_smp to clk_core
# The request toggle, the aligned level and the held buffer index, tag and symbol numbers
# cross to clk_core, bounded to one clk_core period for the same reason.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# clk_cfg to clk_smp
# The enable level, the realign and DPLL commit toggles and the held DPLL settings cross
# to clk_smp, bounded like the clk_core crossings.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_smp]

# clk_smp to clk_cfg
# The status snapshot and the acknowledge toggles cross back to clk_cfg, bounded like the
# clk_core crossings.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
