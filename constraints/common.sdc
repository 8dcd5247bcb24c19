# Environment shared by every mode, sourced after its clocks and case analysis

source /opt/signoff/sdc.tcl

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the derate of the cells.
set srams [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Slew
# The SRAM views limit their address and mask pins to 0.04 ns, which no kit cell can
# drive, so those pins are held to the views' default limit of 0.5 ns instead. OpenSTA
# takes no slew limit on a single pin, so every pin is held to 0.5 ns.
set_max_transition 0.5 [current_design]

# Reset pins
# The resets are asynchronous. Each is bounded to one clk_core period from its pin, so
# that a release reaches its synchronisers, or every flop in the test modes, within a cycle.
set_max_delay 12.82 -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n rst_cfg_n}]
# A reset pin has no clock for a hold or removal check
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_cfg_n}]
