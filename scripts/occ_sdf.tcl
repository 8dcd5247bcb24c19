# SDF of prs_tx at one corner, from the routed database and its extracted parasitics
source flow/settings.tcl

set corner $::env(OCC_SDF_CORNER)
set database $::env(OCC_SDF_ODB)
set spef $::env(OCC_SDF_SPEF)
set sdf $::env(OCC_SDF_FILE)

# views of this corner alone
set views [list $kit_cells_dir/lib/sky130_fd_sc_hd__${corner}.lib]
foreach sram $kit_srams {
  lappend views build/kit/${sram}_${kit_sram_corner}.lib
}
foreach input [concat $views [list $database $spef]] {
  if {![file readable $input]} {
    error "missing input $input"
  }
}
foreach view $views {
  read_liberty $view
}
read_db $database
read_spef $spef

# capture constraints with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/capture.sdc

# Every net that has a load carries extracted parasitics. OpenSTA also lists drivers without a
# load (tie cells, spare outputs, unread inputs), which are skipped here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unannotated {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  puts "OCC_SDF $corner: [llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 4]"
  exit 1
}
puts "OCC_SDF $corner: every loaded net carries the parasitics of $spef"

write_sdf -divider . -digits 4 -no_timestamp $sdf
puts "OCC_SDF_DONE $corner $sdf"
