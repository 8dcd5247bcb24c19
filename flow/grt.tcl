# Global routing of prs_tx, with repair on the routed estimates and antenna repair
source flow/settings.tcl
read_db build/hold/$design_top.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $kit_dont_use
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]

# Each layer keeps some tracks free for the detailed router's pin access and detours.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
# The macro rows leave a few narrow gaps for nets that cross them. After three extra
# rounds about fifty nets still ran straight over a macro, where no layer is free (579
# gcells); after fifteen, 12 gcells stayed over. The few left, and those of the
# incremental rounds after repair, are left to the detailed router.
global_route -verbose -congestion_iterations $grt_congestion_iterations -allow_congestion \
  -congestion_report_file build/grt/congestion.rpt

# repair on the routed wire lengths
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion -congestion_iterations $grt_incremental_iterations
source flow/repair.tcl
repair_design_all_nets
# No buffer removal in the setup repair: with it, the first repair move on place_11's
# placement stopped the incremental global route (GRT-0228, an edge usage of 65535), in
# three runs. Without it the repair ran through and left -0.35 ns on two endpoints.
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement -max_displacement $place_max_displacement
global_route -end_incremental -allow_congestion -congestion_iterations $grt_incremental_iterations \
  -congestion_report_file build/grt/congestion_repair.rpt

# Antennas are left to the route stage, since the incremental routes inside
# repair_antennas stop on the remaining overflow (GRT-0232) even where the other
# incremental routes allow it.
check_placement -verbose
global_connect

write_db build/grt/$design_top.odb
write_guides build/grt/$design_top.guide

# reports
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "$corner corner"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    set worst [find_timing_paths -path_group $name -corner $corner -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set failing [find_timing_paths -path_group $name -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    puts [format "  %-10s %s WNS %s ns, %d failing endpoints" $name $delay $slack [llength $failing]]
  }
}
report_checks -corner slow -path_delay max -group_path_count 4 -format end
report_checks -corner fast -path_delay min -group_path_count 4 -format end
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
