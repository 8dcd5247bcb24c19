# Detailed route of the transmit-advance ECO, one step a session
# ADVANCE_ROUTE_STEP selects the step; each reads ECO_ODB_IN and writes ECO_ODB_OUT:
#   detail   the globally routed database's detailed route
#   antenna  one antenna round: diodes where a net breaks a rule, then a detailed route of
#            the nets whose wires that took off; antenna_diodes.txt says "clean" or
#            "repaired" with the count
#   finish   the antenna report, fill and the placement check
# A second detailed route inside the session of the first starts over from thousands of
# violations (eco_33: 4,513 after 58 diodes, against 0 at the end of the first route),
# while a new session routes only the nets without wires. The release's own stages keep
# flow/eco_route.tcl, which this does not change.
source flow/settings.tcl
foreach name {ADVANCE_ROUTE_STEP ECO_ODB_IN ECO_ODB_OUT} {
  if {![info exists ::env($name)]} {
    error "advance route: set $name"
  }
}
set step $::env(ADVANCE_ROUTE_STEP)
set odb_out $::env(ECO_ODB_OUT)
set reports [file dirname $odb_out]
read_db $::env(ECO_ODB_IN)
set_routing_layers -signal [join $kit_routing_layers -] -clock [join $place_clock_layers -]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A pin without an access point (DRT-1231) ends the step with the pins' nets named.
proc route_details {} {
  global reports
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    error "advance route: detailed route failed ($message) [lrange $pins 0 9]"
  }
}

switch $step {
  detail {
    route_details
  }
  antenna {
    set file [open $reports/antenna_diodes.txt w]
    utl::teeStringBegin
    set repaired [repair_antennas -ratio_margin $grt_antenna_margin]
    set text [utl::teeStringEnd]
    if {$repaired} {
      set diodes [lindex [regexp -inline {GRT-0015\] Inserted (\d+) diodes} $text] 1]
      puts "advance route: the antenna round put in $diodes diodes"
      puts $file "repaired $diodes"
      route_details
    } else {
      puts "advance route: no antenna violation"
      puts $file "clean"
    }
    close $file
  }
  finish {
    check_antennas -report_file $reports/antenna.rpt
    filler_placement $route_fill_cells
    global_connect
    check_placement -verbose
  }
  default {
    error "advance route: unknown step $step"
  }
}
write_db $odb_out
