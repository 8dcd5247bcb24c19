# Clock trunk nets of prs_tx, with the clock tree nets as long as a trunk, routed in detail
# before every other net
# On route_09 the global router's congestion rounds laid trunk nets around the crowded
# delay-line channel at up to 3.6 times their span, and clock insertion at ss came out
# 0.6 to 0.8 ns over its limit (runs/route_09.rst). Here, after the global route stage's
# repair and legalisation, the trunk nets are routed alone and take the straight way. The
# other nets lose their guides, so that the detailed route draws the trunk nets alone, and
# flow/trunk_grt.tcl routes them globally again around the trunks' wires. No cell moves
# between this stage and the detailed route.
source flow/settings.tcl
read_db build/grt/$design_top.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

source flow/trunk_check.tcl
set trunks [trunk_nets]
if {![llength $trunks]} {
  error "trunks: no net matches $trunks_net_pattern"
}
puts "trunks: [llength $trunks] trunk nets"

foreach net [[ord::get_db_block] getNets] {
  if {[$net getName] ni $trunks} {
    $net clearGuides
  }
}
set_nets_to_route $trunks
global_route -verbose
detailed_route -output_drc build/trunks/drc.rpt -verbose 1

# Every trunk net is routed, without violations, and within its detour limit.
if {[file size build/trunks/drc.rpt] > 0} {
  error "trunks: the detailed route left violations (build/trunks/drc.rpt)"
}
set over [trunk_detours trunks build/trunks/trunk_wires.rpt]
if {$over} {
  error "trunks: $over trunk nets over their detour limit"
}

write_db build/trunks/${design_top}_trunks.odb
