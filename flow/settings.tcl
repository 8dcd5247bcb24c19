# Flow settings for prs_tx, by stage. Each name starts with the stage that reads it,
# so that make can rerun only the stages whose settings changed.

# design
set design_top prs_tx

# kit
set kit_cells_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set kit_sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set kit_tech_lef $kit_cells_dir/techlef/sky130_fd_sc_hd__nom.tlef
set kit_cell_lef $kit_cells_dir/lef/sky130_fd_sc_hd.lef
set kit_slow_corner ss_100C_1v60
set kit_fast_corner ff_n40C_1v95
set kit_srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set kit_sram_corner TT_1p8V_25C
set kit_site unithd
set kit_tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set kit_tap_distance 14
set kit_tie_cell sky130_fd_sc_hd__conb_1
set kit_dont_use {*probe* *lpflow* *__xor3_* *__xnor3_* *__fa_4 *__mux4_4 *__buf_16 *_0}
set kit_routing_layers {met1 met4}
# layer, x offset, x pitch, y offset, y pitch
set kit_tracks {
  {li1 0.23 0.46 0.17 0.34}
  {met1 0.17 0.34 0.17 0.34}
  {met2 0.23 0.46 0.23 0.46}
  {met3 0.34 0.68 0.34 0.68}
  {met4 0.46 0.92 0.46 0.92}
  {met5 1.70 3.40 1.70 3.40}
}

# synth
set synth_delay_target_ps 12820
set synth_driver sky130_fd_sc_hd__buf_2
set synth_load_ff 5
# Clock, delay and gate cells are kept for the clock tree and hold repair, and the
# enable and scan flops are left to scan_replace, which would turn an edfxtp into
# the slower sedfxtp.
set synth_dont_use {*clkbuf* *clkinv* *clkdly* *dlygate* *dlymetal* *dlclkp* *sdf* *sedf* *edf* *einv* *ebuf* *dl?x* *dlr* *dfbb*}

# floorplan
set floorplan_utilization 0.46
set floorplan_aspect 1.2
# core width and height in um, derived from 46% utilisation and fixed at RTL freeze
set floorplan_frozen_core {2835.44 2363.68}
set floorplan_core_margin 10.0
set floorplan_channel 60.0
set floorplan_halo 4.0
set floorplan_read_edge_keepout 8.0
set floorplan_sram_grid 6.9
set floorplan_sram_top_window {0.8 1.5}
set floorplan_pin_layer_vertical_edges met3
set floorplan_pin_layer_horizontal_edges met2
set floorplan_ifft_macros {u_fft.u_dl256.u_macro u_fft.u_dl128.u_macro}
# CP buffers by column from west to east, each from south to north
set floorplan_cp_columns {
  {u_cp.u_ram_l0a.u_macro u_cp.u_ram_l0b.u_macro u_cp.u_ram_l2a.u_macro u_cp.u_ram_l2b.u_macro}
  {u_cp.u_ram_l1a.u_macro u_cp.u_ram_l1b.u_macro u_cp.u_ram_l3a.u_macro u_cp.u_ram_l3b.u_macro}
}

# pdn
set pdn_power_net VPWR
set pdn_ground_net VGND
set pdn_rail_width 0.48
set pdn_strap_width 1.6
set pdn_strap_pitch 27.6
set pdn_strap_offset 13.8
set pdn_sram_halo 20.0
set pdn_ring_width 1.6
set pdn_ring_spacing 1.7
# The SRAM rings stand beyond the row halo, so that the rails under them join them.
set pdn_ring_offset 4.5

# place
set place_density 0.60
set place_max_displacement 200
set place_port_buffer sky130_fd_sc_hd__buf_4
# Delay cells, which the electrical repairs must not take as repeaters: with them free,
# repair_design put 438 clkdlybuf4s25_1 on long data nets by eco_39, and on eco_39's
# extraction their inputs and drivers were up to 1.26 ns slow at ss (runs/route_09.rst).
# Hold repair still uses them.
set place_repeater_dont_use {*__clkdlybuf4s* *__dlygate* *__dlymetal*}
set place_clock_layers {met3 met4}
# wire estimates fitted to extraction: layer, kohm/um, pF/um; then signal and clock wires
set place_layer_rc {
  met1 8.93e-4 1.68e-4
  met2 8.93e-4 1.66e-4
  met3 1.57e-4 1.94e-4
  met4 1.57e-4 1.71e-4
}
set place_signal_rc {7.2e-4 2.08e-4}
set place_clock_rc {1.8e-4 1.8e-4}
set place_congestion_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set place_scan_lockup_cell sky130_fd_sc_hd__dlxtn_1
set place_scan_out_gate_cell sky130_fd_sc_hd__and2_1
set place_scan_strip_width 140.0
set place_scan_domain_order {cfg core smp}
set place_scan_report build/place/scan_chains.rpt
# name, x and y in um, beside the clock pins at the southwest corner
set place_clock_cells {
  u_occ_core.u_gate.u_cell 30.0 14.0
  u_occ_core.u_mux.u_cell 42.0 14.0
  u_occ_smp.u_gate.u_cell 54.0 14.0
  u_occ_smp.u_mux.u_cell 66.0 14.0
  u_cfg_clkmux.u_cell 78.0 14.0
}

# cts
set cts_roots {clk_core u_occ_core.u_mux.u_cell clk_smp u_occ_smp.u_mux.u_cell clk_cfg u_cfg_clkmux.u_cell}
set cts_buffered_ports {clk_core clk_smp clk_cfg scan_clk}
set cts_port_buffer sky130_fd_sc_hd__buf_8
set cts_fixed_cells {u_occ_core.u_gate.u_cell u_occ_core.u_mux.u_cell u_occ_smp.u_gate.u_cell u_occ_smp.u_mux.u_cell u_cfg_clkmux.u_cell}
set cts_gate_cell sky130_fd_sc_hd__sdlclkp_4
set cts_cluster_buffer sky130_fd_sc_hd__buf_8
set cts_cluster_size 10
set cts_cluster_span 60.0
# trunk inverters, their spacing and its limit where a tap needs one inversion more or
# less, in um, the grid that trunk paths follow, and the detour that a tap's trunk may
# take over its shortest path, as a share
set cts_trunk_cell sky130_fd_sc_hd__clkinv_16
set cts_trunk_spacing 1000.0
set cts_trunk_max_spacing 1250.0
set cts_trunk_grid 10.0
set cts_trunk_detour 0.10
# sink regions, one tap each: leaf cells at most and half-perimeter in um
# With 60/40/60 leaf cells and 600 um, place_11's 59 clk_core taps reached the far ones
# through hubs of four to nine loads, and the clock stage's latest clk_core leaf came out at
# 4.257 ns (runs/route_10.rst). Twice the cells and 900 um give 38, 23 and 7 taps, and the
# latest leaves at 3.601, 3.763 and 3.394 ns on the same placement.
set cts_region_size {clk_core 120 clk_smp 80 clk_cfg 120}
set cts_region_span 900.0
# levels from each tap to its leaf cells, the tap's inverter counted as level 1, and
# leaf cells per last-level buffer
set cts_tree_buffer sky130_fd_sc_hd__buf_12
set cts_tree_levels {clk_core 2 clk_smp 2 clk_cfg 2}
set cts_tree_leaf_fanout 10
set cts_tree_max_fanout 6
# pF per buffer, and the share of the star length that a Steiner route takes
set cts_tree_max_load 0.20
set cts_tree_max_parent_load 0.20
set cts_tree_max_last_parent_load 0.50
set cts_tree_steiner_share 0.75
# smaller buffers for early branches in order, the window in ns and the slew they may reach
set cts_balance_buffers {sky130_fd_sc_hd__buf_8}
set cts_balance_window 0.10
set cts_balance_max_slew 0.40
set cts_balance_rounds 10
# padding for branches that no size slows enough, and the delay it is counted at in ns
set cts_balance_pad_cell sky130_fd_sc_hd__clkbuf_2
set cts_balance_pad_step 0.30
# a clock balanced to the latest leaf of another
set cts_balance_follow {clk_cfg clk_core}
set cts_tree_macro_clearance 8.0
set cts_setup_margin 0.05
set cts_hold_margin 0.10

# trunks: the trunk nets routed alone (flow/trunk_route.tcl), each within this detour of
# its span, half as much again for a net of more than two pins. Routed alone on route_09's
# placement they came within 8 um (two pins) and 1.38 times their span (more pins).
set trunks_net_pattern *_trunk_*_clk
# Clock tree nets as long as a trunk are routed with the trunks: the router's congestion
# rounds laid clk_smp_tree_2_19_clk at 1,980 um for a 687 um span on route_11 (2.9 times),
# and it was clk_smp's latest path at ss. On route_11 the tree nets of at least 400 um span
# that were not detoured came within 1.47 times their span.
set trunks_tree_pattern *_tree_*_clk
set trunks_tree_span 400.0
set trunks_detour_ratio 1.10
set trunks_detour_allowance 20.0

# grt
set grt_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set grt_setup_margin 0.05
set grt_hold_margin 0.10
set grt_antenna_margin 30
set grt_congestion_iterations 15
# extra rounds of the incremental routes after repair (the command's default is 50)
set grt_incremental_iterations 5

# route
set route_antenna_rounds 3
# ECO detailed route: the last iteration of each detailed route (flow/eco_route.tcl), in mode
# full and in mode changed; the route stage's own first route ended at its 14th on route_12
set eco_route_end_iteration 30
set eco_route_changed_end_iteration 15
# ECO detailed route: the mode that each stage tries first (flow/eco_route.tcl). The first
# round changes thousands of nets, whose route between kept wires left violations at a macro
# corner on route_12 (runs/route_12.rst).
set eco_route_first_mode {eco full eco2 changed eco3 changed}
set route_fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# hold
set hold_margin 0.05

# power, the assumed SoC met5 grid over the block, in um
set power_soc_pitch 180.0
set power_soc_power_offset 45.0
set power_soc_ground_offset 135.0

# eco
set eco_corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set eco_setup_margin 0.05
set eco_hold_margin 0.10
# Buffers at the driver of a net over a limit, largest first (flow/eco_session.tcl,
# insert_drive_buffer): the largest whose input the driver still drives within the slew
# target is kept. buf_8 takes 6.9 fF at ss, buf_4 2.4 fF and buf_2 1.7 fF, and an a222oi_1
# rises in 0.5 ns into about 5 fF there (the kit's ss_100C_1v60 Liberty).
set eco_drive_buffers {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2}
# how far in um a drive buffer is placed from where it is wanted
set eco_drive_radius 50
# drivers whose slow edges come from their wires (flow/eco_touchup.tcl)
set eco_strong_drivers {*__buf_8 *__buf_12 *__buf_16 *__clkbuf_8 *__clkbuf_16}
# cells that the touch-up may shift along a row to put a buffer beside its driver
set touchup_push_cells 12
# A hub split keeps the guides of the net ahead of the hub, bridged to the clone's pin on
# these layers over the pins' box widened by this margin in um (flow/eco_touchup.tcl).
set touchup_bridge_layers {li1 met1 met2 met3 met4}
set touchup_bridge_margin 3.45
# percent inside the slew and capacitance limits
set eco_slew_margin 15
set eco_cap_margin 10
# clock balance on the extraction (flow/clock_eco.tcl): the slew that sends a downsized
# tree buffer back to full size; the window in ns below each clock's target that a branch
# may end in, the lateness past it that is left alone, and how early a branch may stay
# before a pad is put in even where it overshoots; a clkbuf_2 pad's delay in ns at the
# head of a chain (plus the factor times its input edge) and further down a chain, the
# edge it hands on, and the delay that a node gains per ns of slower input edge (the kit's
# ss_100C_1v60 Liberty with the 5% derate)
set eco_clock_max_slew 0.45
set eco_clock_window 0.25
set eco_clock_tolerance 0.03
set eco_clock_must_pad 0.45
set eco_clock_pad_delay 0.19
set eco_clock_pad_slew_factor 0.42
set eco_clock_chain_delay 0.20
set eco_clock_pad_edge 0.09
set eco_clock_node_slew_factor 0.40
# antenna diodes that the route stage hangs on clock nets, which are not clock sinks
set eco_diode_cell sky130_fd_sc_hd__diode_2

# ECO touch-up on the extraction of the second round (flow/eco_touchup.tcl): the sink
# edge at tt_025C_1v80 in ns over which a leaf clock net is split, 5 ps inside the
# specification's 150 ps for what the new nets' extraction may add
set touchup_leaf_slew 0.145
