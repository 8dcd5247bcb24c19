# Global route of prs_tx around its routed trunk nets
# The trunk nets keep the wires of flow/trunk_route.tcl: the global router counts them as
# used capacity and routes every other net afresh, and the detailed route keeps them.
source flow/settings.tcl
read_db build/trunks/${design_top}_trunks.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
global_route -verbose -congestion_iterations $grt_congestion_iterations -allow_congestion \
  -congestion_report_file build/trunks/congestion.rpt

source flow/trunk_check.tcl
foreach name [trunk_nets] {
  if {[[[ord::get_db_block] findNet $name] getWire] eq "NULL"} {
    error "trunks: trunk net $name lost its wire"
  }
}
write_db build/trunks/$design_top.odb
write_guides build/trunks/$design_top.guide

# reports
estimate_parasitics -global_routing
puts "slow corner"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -corner slow -path_delay max -group_path_count 1]
  set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts [format "  %-10s max WNS %s ns" $name $slack]
}
