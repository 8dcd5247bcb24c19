# Detailed routing and fill of prs_tx
source flow/settings.tcl
read_db build/trunks/$design_top.odb
read_guides build/trunks/$design_top.guide
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]

detailed_route -output_drc build/route/drc.rpt -verbose 1

# Antennas
# Detailed routes differ from the global ones, so the nets that still break a rule get
# diodes and are routed again, a few rounds at most.
for {set round 0} {$round < $route_antenna_rounds} {incr round} {
  if {![repair_antennas -ratio_margin $grt_antenna_margin]} {
    break
  }
  detailed_route -output_drc build/route/drc.rpt -verbose 1
}
check_antennas -report_file build/route/antenna.rpt

# The trunk nets, routed before every other net (flow/trunk_route.tcl), still within their
# detour limit: the report beside build/trunks/trunk_wires.rpt shows what the whole route did
# to them.
source flow/trunk_check.tcl
set over [trunk_detours route build/route/trunk_wires.rpt]
if {$over} {
  error "route: $over trunk nets over their detour limit"
}

# fill, decap first
filler_placement $route_fill_cells
global_connect
check_placement -verbose

write_db build/route/$design_top.odb
