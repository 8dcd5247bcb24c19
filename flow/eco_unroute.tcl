# Wires off the nets that the ECO's detailed route found without pin access
# The nets listed in build/eco/no_access.txt lose their wires in the globally routed
# database and keep their guides, so that the next detailed route routes them afresh.
source flow/settings.tcl
set odb [expr {[info exists ::env(ECO_ODB_IN)] ? $::env(ECO_ODB_IN) : "build/eco/${design_top}_grt.odb"}]
set no_access [file dirname $odb]/no_access.txt
read_db $odb
set block [ord::get_db_block]
set file [open $no_access]
set names [split [string trim [read $file]] \n]
close $file
if {[llength $names] == 0} {
  error "eco: $no_access names no net"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[llength [$net getGuides]] == 0} {
    error "eco: $name has no guides to route on"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: wires of $name destroyed"
}
write_db $odb
