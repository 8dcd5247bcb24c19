# Third ECO round of prs_tx: touch-up on the extraction of the second round's result
# The second round repairs on placement estimates, so only the extraction of its routed
# result shows a net that it pushed over a limit (runs/signoff_07.rst). This round
# mends those nets alone and makes no other repair.
source flow/settings.tcl
foreach name {ECO_ODB_IN ECO_ODB_OUT ECO_SPEF_DIR TOUCHUP_LEAVES} {
  if {![info exists ::env($name)]} {
    error "touch-up: set $name"
  }
}
set odb_in $::env(ECO_ODB_IN)
set odb_out $::env(ECO_ODB_OUT)
set spef_dir $::env(ECO_SPEF_DIR)
set reports [file dirname $odb_out]
file mkdir $reports

read_db $odb_in
source flow/eco_session.tcl
set micron [$block getDbUnitsPerMicron]
set original_pins [net_pins]
if {[load_mode func] > 0} {
  error "touch-up: $spef_dir does not match $odb_in"
}
report_mode "touch-up before"

remove_fillers
set original_cells [cell_records]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Data nets over a limit at ss
# A net whose driver pin breaks the limit gets a buffer at its driver, sized to what the
# driver can drive (insert_drive_buffer). Where the driver is already one of the strong
# cells of eco_strong_drivers, the edge comes from the wire's resistance, which a buffer
# beside it does not shorten: a repeater then goes halfway between the driver and the
# pins over the limit (every load, where only the driver pin is over), and takes those
# pins. On eco_42's extraction six nets with a buf_8 at their driver and up to eleven
# antenna diodes broke the limit at their far end (runs/route_10.rst). Clock nets are left
# to the split below.
set violating [lsort -unique [concat [violators max_slew] [violators max_capacitance] [violators max_fanout]]]
set clock_nets [sta::find_all_clk_nets]
set nets {}
foreach name $violating {
  set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
  if {$net ni $clock_nets && $net ni $nets} {
    lappend nets $net
  }
}
set repeaters 0
foreach net $nets {
  set driver ""
  set far {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $violating} {
        lappend far $iterm
      }
    }
  }
  if {$driver eq ""} {
    error "touch-up: [$net getName] is over a limit and has no driving cell"
  }
  # A buffer behind a slow input mends nothing, unless the input's own net gets its buffer
  # in this round too: a chain is mended from its first net on.
  set inst [$driver getInst]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && "[$inst getName]/[[$input getMTerm] getName]" in $violating
        && [$input getNet] ni $nets} {
      error "touch-up: [$net getName] follows from a violating input of [$inst getName], whose net gets no buffer"
    }
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set strong 0
  foreach pattern $eco_strong_drivers {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set strong 1
    }
  }
  if {$strong} {
    if {![llength $far]} {
      set far $loads
    }
    set far_x 0.0
    set far_y 0.0
    foreach iterm $far {
      set box [$iterm getBBox]
      set far_x [expr {$far_x + ([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set far_y [expr {$far_y + ([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
    set x [expr {($x + $far_x / [llength $far]) / 2}]
    set y [expr {($y + $far_y / [llength $far]) / 2}]
    puts [format "touch-up: %s (driver %s, %s) gets a repeater at %.1f, %.1f um for %d of %d loads" \
      [$net getName] [$inst getName] [[$inst getMaster] getName] $x $y [llength $far] [llength $loads]]
    insert_drive_buffer $net $x $y eco_touchup eco_touchup_net $far
    incr repeaters
  } else {
    puts "touch-up: [$net getName] gets a buffer at [$inst getName] ([[$inst getMaster] getName])"
    insert_drive_buffer $net $x $y eco_touchup eco_touchup_net
  }
}

# Leaf clock nets over the edge limit at tt
# flow/leaf_edges.tcl lists them from the same extraction. The driver is cloned with its
# inputs, and the clone takes the half of the sinks at the far end of the longer axis.
set file [open $::env(TOUCHUP_LEAVES)]
set split [lmap line [split [string trim [read $file]] \n] {lindex $line 0}]
close $file
set split_file [open $reports/split_nets.txt w]
foreach net_name $split {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "touch-up: no net $net_name"
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    error "touch-up: $net_name has [llength $sinks] sinks and cannot be split"
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set box [$driver getBBox]
  set driver_at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set moved [expr {abs([lindex $high end $axis] - $driver_at) >= abs([lindex $low 0 $axis] - $driver_at) ? $high : $low}]

  set inst [$driver getInst]
  set name "[$inst getName]_touchup"
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set clone_net [odb::dbNet_create $block "${name}_clk"]
  $clone_net setSigType CLOCK
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  set x 0
  set y 0
  foreach sink $moved {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $clone_net
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $moved]}]
  set y [expr {$y / [llength $moved]}]
  $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] [expr {$y - [[$clone getMaster] getHeight] / 2}]
  $clone setPlacementStatus PLACED
  puts $split_file "$net_name\n${name}_clk"
  puts [format "touch-up: %s (%s, %d sinks) split, %s takes %d at %.1f, %.1f um" $net_name \
    [[$inst getMaster] getName] [llength $sinks] $name [llength $moved] [expr {$x / double($micron)}] \
    [expr {$y / double($micron)}]]
}
close $split_file
puts "touch-up: [llength $nets] data nets buffered, $repeaters of them by a repeater, [llength $split] leaf clock nets split"

# Placement
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original_cells [$inst getName]]} {
    lappend locked $inst
  }
}
legalize $locked
check_placement -verbose
dict for {name cell} $original_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $cell} {
    error "touch-up: $name was removed, resized or moved"
  }
}

# Every mode on estimates for the changed nets
set misses 0
foreach mode {func shift capture} {
  load_mode $mode
  incr misses [report_mode "touch-up $mode"]
}
if {$misses} {
  error "touch-up: $misses misses after the touch-up"
}

# Routing
set changed [changed_nets]
route_changed_nets $changed $reports "touch-up: [llength $changed] changed nets"
write_db $odb_out
