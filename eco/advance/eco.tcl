# Transmit-advance ECO on release 1.2's final database of prs_tx
# The cones that eco/advance/cones.tcl read from the resynthesised netlist are built
# into the release's database. Changed registers keep their cells and take a new cone on
# D; new registers and clock gates are added whole, their clocks on existing leaf nets.
# Gates that no longer drive anything are removed, the new registers join the nearest
# scan chains, and only new cells move. Repair is local: it works on the ECO's own nets.
source flow/settings.tcl
source eco/advance/settings.tcl
foreach name {ECO_ODB_IN ECO_ODB_OUT ECO_SPEF_DIR ADVANCE_CONES ADVANCE_CROWDED} {
  if {![info exists ::env($name)]} {
    error "advance: set $name"
  }
}
set odb_in $::env(ECO_ODB_IN)
set odb_out $::env(ECO_ODB_OUT)
set spef_dir $::env(ECO_SPEF_DIR)
set reports [file dirname $odb_out]
file mkdir $reports

read_db $odb_in
source flow/eco_session.tcl
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set original_pins [net_pins]
if {[load_mode func] > 0} {
  error "advance: $spef_dir does not match $odb_in"
}
report_mode "advance before"


remove_fillers
set original_cells [cell_records]
# The release's wires count as usage in the incremental global route, so the capacity
# that the release's global route held back for the detailed router is not held back
# again: with the release's adjustments, every gcell of the register file read as full.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer 0.0
}

# Cone description
set roots [dict create]
set rectify [dict create]
set cone_cells [dict create]
set boundary [dict create]
set file [open $::env(ADVANCE_CONES)]
foreach line [split [string trim [read $file]] \n] {
  switch [lindex $line 0] {
    root {
      lassign $line - kind name master pins rectified
      dict set roots $name [list $kind $master $pins]
      if {[llength $rectified]} {
        dict set rectify $name $rectified
      }
    }
    cell {
      lassign $line - name master pins
      dict set cone_cells $name [list $master $pins]
    }
    net {
      dict set boundary [lindex $line 1] [lrange $line 2 end]
    }
    default {
      error "advance: unread line '$line'"
    }
  }
}
close $file

# Crowded tiles
# eco/advance/crowded.py lists the tiles where the release's wires take the largest share
# of the tracks on met1 to met4. The detailed route of eco_29 left every violation inside
# the largest block of them, in the register file, where the ECO had put 21 of its cells.
# New combinational cells and buffers that are not tied to a release pin therefore move
# to the nearest point outside these tiles, at most advance_crowded_reach away; new
# registers and clock gates are not moved.
set crowded [dict create]
set file [open $::env(ADVANCE_CROWDED)]
set header [gets $file]
if {![regexp {^# (\S+) (\S+)$} $header - crowded_tile crowded_threshold]} {
  error "advance: unread header '$header' in $::env(ADVANCE_CROWDED)"
}
while {[gets $file line] >= 0} {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
    error "advance: unread line '$line' in $::env(ADVANCE_CROWDED)"
  }
  set column [expr {int(round([lindex $line 0] / $crowded_tile))}]
  set row [expr {int(round([lindex $line 1] / $crowded_tile))}]
  dict set crowded "$column $row" [lindex $line 4]
}
close $file
puts "advance: [dict size $crowded] crowded tiles of $crowded_tile um (release wires on $crowded_threshold of the tracks or more)"

# The crowded tiles keep the release's global-route adjustments, so that the incremental
# global route takes new and changed nets around them unless a pin lies inside: eco_31
# routed nets without a pin there straight across them on met1.
set runs {}
foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $crowded]]] {
  lassign $key column row
  set last [lindex $runs end]
  if {[llength $last] && [lindex $last 1] == $row && [lindex $last 2] == $column - 1} {
    lset runs end 2 $column
  } else {
    lappend runs [list $column $row $column]
  }
}
foreach run $runs {
  lassign $run first row last
  set region [list [expr {$first * $crowded_tile}] [expr {$row * $crowded_tile}] \
    [expr {($last + 1) * $crowded_tile}] [expr {($row + 1) * $crowded_tile}]]
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
puts "advance: [llength $runs] runs of crowded tiles keep the release's global-route adjustments"
global_route -start_incremental

proc crowded_at {x y} {
  global crowded crowded_tile micron
  set column [expr {int(floor($x / double($micron) / $crowded_tile))}]
  set row [expr {int(floor($y / double($micron) / $crowded_tile))}]
  dict exists $crowded "$column $row"
}

# The nearest point (dbu) outside the crowded tiles, inside the core and off the macros,
# or the point itself where none lies within reach
proc uncrowded_point {x y} {
  global crowded_tile micron advance_crowded_reach
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tile [expr {round($crowded_tile * $micron)}]
  set margin [expr {round($micron)}]
  set reach [expr {round($advance_crowded_reach * $micron)}]
  set column [expr {int(floor($x / double($tile)))}]
  set row [expr {int(floor($y / double($tile)))}]
  set steps [expr {int(ceil($advance_crowded_reach / $crowded_tile)) + 1}]
  set best ""
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      set c [expr {$column + $i}]
      set r [expr {$row + $j}]
      # the point of that tile nearest to (x, y), a micron inside its edges
      set px [expr {min(max($x, $c * $tile + $margin), ($c + 1) * $tile - $margin)}]
      set py [expr {min(max($y, $r * $tile + $margin), ($r + 1) * $tile - $margin)}]
      if {[crowded_at $px $py]} {
        continue
      }
      set gap [expr {abs($px - $x) + abs($py - $y)}]
      if {$gap > $reach || ($best ne "" && $gap >= [lindex $best 0])} {
        continue
      }
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        continue
      }
      set on_macro 0
      foreach macro $::macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$px >= $mx0 && $px <= $mx1 && $py >= $my0 && $py <= $my1} {
          set on_macro 1
          break
        }
      }
      if {!$on_macro} {
        set best [list $gap $px $py]
      }
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  lrange $best 1 2
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(5 * $micron)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Moves the given new cells off crowded tiles; returns how many stay on one
proc relocate_crowded {insts} {
  set moved 0
  set stayed 0
  foreach inst $insts {
    lassign [center $inst] x y
    if {![crowded_at $x $y]} {
      continue
    }
    lassign [uncrowded_point $x $y] nx ny
    if {$nx == $x && $ny == $y} {
      incr stayed
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$nx - [$master getWidth] / 2}] [expr {$ny - [$master getHeight] / 2}]
    incr moved
  }
  list $moved $stayed
}

# New cells that are free to leave a crowded tile: all but the gates beside a changed
# register, the buffers beside a release driver and the scan-link buffers beside a
# release register
proc free_new_cells {} {
  global original_cells
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $original_cells $name] || [regexp {^eco_advance_(rectify|drive|link)_\d+$} $name]} {
      continue
    }
    # Registers and clock gates are not moved off the crowded tiles: moved one by one,
    # eco_34's new registers spread their leaves over up to 230 um. Left where their
    # connections put them (eco_35), the legaliser still spreads them, since the
    # register file has no free sites near their leaves.
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
      lappend insts $inst
    }
  }
  return $insts
}

# Pins of a net on crowded tiles: a net that gains a pin is routed again whole
proc crowded_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[crowded_at {*}[center [$iterm getInst]]]} {
      incr count
    }
  }
  return $count
}

proc crowded_count {} {
  set count 0
  foreach inst [free_new_cells] {
    if {[crowded_at {*}[center $inst]]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A release instance by its name in the resynthesised netlist, which must be a register,
# latch, clock gate or macro of the same pins.
proc release_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "advance: $name is not in the release's database"
  }
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    error "advance: $name is a [$master getName] in the release's database"
  }
  return $inst
}

# Cells
# Cone cells take a prefix, since numbered names repeat between syntheses. New registers
# and clock gates keep their RTL names, and new registers become scan flops.
set new_cells [dict create]
dict for {name cell} $cone_cells {
  lassign $cell master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco_advance$name"]
  dict set new_cells $name $inst
}
set new_registers {}
dict for {name root} $roots {
  lassign $root kind master_name pins
  if {$kind eq "changed"} {
    release_inst $name
    continue
  }
  if {[string match *__df* $master_name]} {
    set scan_name [string map {__df __sdf} $master_name]
    set master [$db findMaster $scan_name]
    if {$master eq "NULL"} {
      error "advance: no scan flop for $master_name"
    }
    lappend new_registers $name
  } else {
    set master [$db findMaster $master_name]
  }
  if {[$block findInst $name] ne "NULL"} {
    error "advance: new register $name is already in the release's database"
  }
  dict set new_cells $name [odb::dbInst_create $block $master $name]
}

# Nets driven inside the ECO
set internal [dict create]
dict for {name cell} [dict merge $cone_cells $roots] {
  set pins [lindex $cell end]
  if {[dict exists $roots $name] && [lindex [dict get $roots $name] 0] eq "changed"} {
    continue
  }
  set inst [dict get $new_cells $name]
  foreach {pin net_name} $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      set db_name [expr {[$block findNet $net_name] eq "NULL" && ![string match _* $net_name] ? $net_name : "eco_advance$net_name"}]
      dict set internal $net_name [odb::dbNet_create $block $db_name]
    }
  }
}

# Placement from connections
# A release pin anchors each boundary net: the driver of data, the sinks that share a
# clock, reset or port. Each new cell then goes to the mean of its anchors and of the new
# cells around it, and a changed register pulls the cone behind its D.
set anchor [dict create]
dict for {net_name source} $boundary {
  lassign $source kind first second siblings
  if {$kind eq "release"} {
    set net [$block findNet $first]
    if {$net eq "NULL"} {
      error "advance: release net $first is not in the database"
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [center [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] == 0} {
      error "advance: release net $first has no driver"
    }
    dict set anchor $net_name [lindex $points 0]
    continue
  }
  set points {}
  foreach {sibling pin} [expr {$kind eq "port" ? $second : $siblings}] {
    set inst [$block findInst $sibling]
    if {$inst ne "NULL"} {
      lappend points [center $inst]
    }
  }
  if {$kind eq "pin" && [dict exists $roots $first]} {
    continue
  }
  if {$kind eq "pin" && [llength $points] == 0} {
    set points [list [center [release_inst $first]]]
  }
  if {$kind eq "port" && [llength $points] == 0} {
    set bterm [$block findBTerm $first]
    if {$bterm eq "NULL"} {
      error "advance: no port $first"
    }
    set box [$bterm getBBox]
    set points [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {[llength $points] == 0} {
    error "advance: boundary net $net_name has no anchor"
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  dict set anchor $net_name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
dict for {name root} $roots {
  if {[lindex $root 0] ne "changed"} {
    continue
  }
  if {[dict exists $rectify $name]} {
    foreach net_name [lrange [dict get $rectify $name] 1 end] {
      if {![dict exists $anchor $net_name]} {
        dict set anchor $net_name [center [release_inst $name]]
      }
    }
    continue
  }
  foreach {pin net_name} [lindex $root 2] {
    if {$pin eq "D"} {
      dict set anchor $net_name [center [release_inst $name]]
    }
  }
}

proc cell_pins {name} {
  global roots cone_cells
  lindex [expr {[dict exists $roots $name] ? [dict get $roots $name] : [dict get $cone_cells $name]}] end
}

set net_cells [dict create]
dict for {name inst} $new_cells {
  foreach {pin net_name} [cell_pins $name] {
    dict lappend net_cells $net_name $name
  }
}
set position [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  dict for {name inst} $new_cells {
    set points {}
    foreach {pin net_name} [cell_pins $name] {
      if {[dict exists $anchor $net_name]} {
        lappend points [dict get $anchor $net_name]
      }
      foreach other [dict get $net_cells $net_name] {
        if {$other ne $name && [dict exists $position $other]} {
          lappend points [dict get $position $other]
        }
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
dict for {name inst} $new_cells {
  if {![dict exists $position $name]} {
    error "advance: no position for $name"
  }
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
lassign [relocate_crowded [lmap inst [dict values $new_cells] {expr {[[$inst getMaster] isSequential] ? [continue] : $inst}}]] moved stayed
puts "advance: $moved new cells leave crowded tiles, $stayed find no room within $advance_crowded_reach um"

# Connections
# A boundary net of data from a register or macro is that pin's net in the database. A
# clock, reset, scan enable or port joins the net of the nearest release pin that shares
# it in the resynthesised netlist, so that clocks land on existing leaf nets and ports
# on their input buffers. Each new clock pin on a leaf counts as a distance penalty
# there, so that the new registers spread over the nearby leaves of their gate.
proc follow_buffers {net} {
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || ![string match *__buf_* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $sinks 0] getInst] findITerm X] getNet]
  }
}

set joined [dict create]
proc boundary_net {net_name inst pin} {
  global boundary internal roots joined advance_leaf_spread
  set block [ord::get_db_block]
  if {[dict exists $internal $net_name]} {
    return [dict get $internal $net_name]
  }
  lassign [dict get $boundary $net_name] kind first second siblings
  if {$kind eq "release"} {
    return [$block findNet $first]
  }
  set shared [expr {$kind eq "port" ? $second : $siblings}]
  if {$kind eq "port" || $pin in {CLK GATE_N RESET_B SET_B SCE}} {
    set best ""
    foreach {sibling sibling_pin} $shared {
      set other [$block findInst $sibling]
      if {$other eq "NULL" || [set iterm [$other findITerm $sibling_pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set gap [distance [center $other] [center $inst]]
      if {$pin in {CLK GATE_N} && [dict exists $joined [[$iterm getNet] getName]]} {
        set gap [expr {$gap + [dict get $joined [[$iterm getNet] getName]] * $advance_leaf_spread * [[ord::get_db_block] getDbUnitsPerMicron]}]
      }
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap [$iterm getNet]]
      }
    }
    if {$best ne ""} {
      if {$pin in {CLK GATE_N}} {
        dict incr joined [[lindex $best 1] getName]
      }
      return [lindex $best 1]
    }
  }
  if {$kind eq "port"} {
    return [follow_buffers [[$block findBTerm $first] getNet]]
  }
  set net [[[release_inst $first] findITerm $second] getNet]
  if {$net eq "NULL"} {
    error "advance: $first/$second has no net in the release's database"
  }
  return $net
}

set replaced_nets {}
dict for {name cell} [dict merge $cone_cells $roots] {
  set changed_root [expr {[dict exists $roots $name] && [lindex [dict get $roots $name] 0] eq "changed"}]
  if {$changed_root && [dict exists $rectify $name]} {
    continue
  }
  set inst [expr {$changed_root ? [release_inst $name] : [dict get $new_cells $name]}]
  foreach {pin net_name} [lindex $cell end] {
    if {$changed_root && $pin ne "D"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "advance: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    set net [boundary_net $net_name $inst $pin]
    if {$changed_root} {
      lappend replaced_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Rectified registers
# The register keeps its release D net behind one new gate, which takes the new value
# where the select is set (mux) or combines the release value with one new net.
set rectify_masters {
  mux {sky130_fd_sc_hd__mux2_1 A0 S A1}
  or {sky130_fd_sc_hd__or2_1 A B}
  or_inverted {sky130_fd_sc_hd__or2b_1 A B_N}
  and {sky130_fd_sc_hd__and2_1 B A}
  and_inverted {sky130_fd_sc_hd__and2b_1 B A_N}
  xor {sky130_fd_sc_hd__xor2_1 A B}
}
set rectify_count 0
dict for {name rectified} $rectify {
  set inst [release_inst $name]
  set d_pin [$inst findITerm D]
  set release_d [$d_pin getNet]
  set inputs [lassign [dict get $rectify_masters [lindex $rectified 0]] master_name release_pin]
  set gate [odb::dbInst_create $block [$db findMaster $master_name] "eco_advance_rectify_$rectify_count"]
  set output [odb::dbNet_create $block "eco_advance_rectify_${rectify_count}_net"]
  [$gate findITerm $release_pin] connect $release_d
  foreach pin $inputs net_name [lrange $rectified 1 end] {
    [$gate findITerm $pin] connect [boundary_net $net_name $gate $pin]
  }
  [$gate findITerm X] connect $output
  $d_pin disconnect
  $d_pin connect $output
  lassign [center $inst] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr rectify_count
}
set new_nets [lmap net [dict values $internal] {$net getName}]

# Release nets that feed new logic
# A release net that gains data loads of new cells while keeping release loads gives the
# new loads to a buffer beside its driver. The release net then keeps its length, and the
# repair may size and buffer the new branch, which it may not do on a release net.
set drive_count 0
foreach net [$block getNets] {
  if {![dict exists $original_pins [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  set new_loads {}
  set release_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $original_cells [[$iterm getInst] getName]]} {
      incr release_loads
    } elseif {[[$iterm getMTerm] getName] ni {CLK GATE GATE_N RESET_B SET_B SCE SCD}} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0 || $release_loads == 0} {
    continue
  }
  if {$driver ne ""} {
    lassign [center [$driver getInst]] x y
  } elseif {[llength [$net getBTerms]]} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    error "advance: release net [$net getName] has no driver"
  }
  set buffer [odb::dbInst_create $block [$db findMaster $advance_tap_buffer] "eco_advance_drive_$drive_count"]
  set branch [odb::dbNet_create $block "eco_advance_drive_${drive_count}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr drive_count
}
puts "advance: $drive_count release nets give their new loads to a buffer"

# Resets of the new registers
# They come from one buffer for each reset tree, on the net of that tree's fewest pins
# between the new registers' leaf and the tree's root, so that the ECO reroutes one small
# release net rather than the leaves across the register file. The buffer is a small one,
# as it adds its input to a release net: the repair buffers the new net behind it.
proc fewest_pins_upstream {net} {
  set best $net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
      return $best
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return $best
    }
    if {[llength [$net getITerms]] < [llength [$best getITerms]]} {
      set best $net
    }
  }
}

# The driver's location of a net, for the buffer that taps it
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  error "advance: [$net getName] has no driver cell"
}

set reset_groups [dict create]
foreach name $new_registers {
  foreach pin {RESET_B SET_B} {
    set iterm [[dict get $new_cells $name] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend reset_groups [[fewest_pins_upstream [$iterm getNet]] getName] $iterm
    }
  }
}
set reset_count 0
dict for {net_name iterms} $reset_groups {
  set buffer [odb::dbInst_create $block [$db findMaster $advance_tap_buffer] "eco_advance_reset_$reset_count"]
  set reset_net [odb::dbNet_create $block "eco_advance_reset_${reset_count}_net"]
  set tapped [$block findNet $net_name]
  [$buffer findITerm A] connect $tapped
  [$buffer findITerm X] connect $reset_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $reset_net
  }
  lassign [driver_point $tapped] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "advance: [llength $iterms] new reset pins take eco_advance_reset_$reset_count on $net_name\
 ([llength [$tapped getITerms]] pins)"
  incr reset_count
}

# Gates left without loads
# Walking back from the changed registers' old D nets, a combinational cell whose outputs
# drive nothing is removed, with the antenna diodes of its dead nets.
proc live_sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Nets are held by name, as a destroyed cell's nets change.
set removed_cells {}
set dead_nets {}
set queue [lmap net $replaced_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getName] in $dead_nets || [live_sinks $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ([[$driver getMaster] isSequential] || [[$driver getMaster] isBlock])} {
    continue
  }
  if {$driver ne ""} {
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_sinks [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
  }
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    lappend removed_cells [$diode getName]
    odb::dbInst_destroy $diode
  }
  lappend dead_nets [$net getName]
}
foreach name $dead_nets {
  odb::dbNet_destroy [$block findNet $name]
}
puts "advance: [dict size $cone_cells] cone cells, [llength $new_registers] registers and\
 [expr {[dict size $new_cells] - [dict size $cone_cells] - [llength $new_registers]}] clock gates added,\
 [expr {[dict size $roots] - [dict size $new_cells] + [dict size $cone_cells]}] registers changed, [llength $removed_cells] cells removed"

# Scan
# A new register goes into the chain right after the nearest chain register of its clock
# domain whose successor is of that domain too, so that no lockup latch changes, and
# takes that register's scan enable. Chains
# stay balanced, as 33 registers at most join chains of over a thousand.
set domain_roots [dict create u_occ_core.u_mux.u_cell core u_occ_smp.u_mux.u_cell smp u_cfg_clkmux.u_cell cfg]
proc clock_domain {inst} {
  global domain_roots
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    if {[dict exists $domain_roots [$driver getName]]} {
      return [dict get $domain_roots [$driver getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match *__clkbuf_* $master] || [string match *__buf_* $master] || [string match *__clkinv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "advance: clock of [$inst getName] passes [$driver getName] ($master)"
    }
  }
  error "advance: clock of [$inst getName] is deeper than 16 cells"
}

# The next register of a chain, and the net on its scan input, past the hold buffers
# that the flow put on the scan path
proc chain_next {inst} {
  set net [[$inst findITerm Q] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set passed ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [string match *__sdf* $master]} {
        return [list [$iterm getInst] $net]
      }
      if {[$iterm isInputSignal] && [regexp {__(buf|dlygate|dlymetal|clkdlybuf|clkbuf)\w*_\d+$} $master]} {
        set passed [[$iterm getInst] findITerm X]
      }
    }
    if {$passed eq ""} {
      return {}
    }
    set net [$passed getNet]
  }
  return {}
}

set chain_links {}
foreach inst [$block getInsts] {
  if {[string match *__sdf* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]]} {
    lappend chain_links $inst
  }
}
set stitched 0
foreach name $new_registers {
  set inst [dict get $new_cells $name]
  set domain [clock_domain $inst]
  set best ""
  foreach previous $chain_links {
    set gap [distance [center $previous] [center $inst]]
    if {$best ne "" && $gap >= [lindex $best 0]} {
      continue
    }
    lassign [chain_next $previous] next link_net
    if {$next eq ""} {
      continue
    }
    if {[clock_domain $previous] ne $domain || [clock_domain $next] ne $domain} {
      continue
    }
    set best [list $gap $previous $next $link_net]
  }
  if {$best eq ""} {
    error "advance: no chain link of domain $domain for $name"
  }
  lassign $best gap previous next link_net
  [$inst findITerm SCD] connect $link_net
  [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
  set own_q [[$inst findITerm Q] getNet]
  if {$own_q eq "NULL"} {
    set own_q [odb::dbNet_create $block "eco_advance_scan_[incr stitched]"]
    [$inst findITerm Q] connect $own_q
  }
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $own_q
  lappend chain_links $inst
  puts [format "advance: %s (%s) joins the chain after %s, %.1f um away" $name $domain [$previous getName] \
    [expr {$gap / double($micron)}]]
}

# Scan enables and links of the new registers
# Every scan-enable leaf of the release holds some fifty pins, and a net that gains a pin
# is routed again whole. All new registers and clock gates therefore take their scan
# enable from one small buffer beside the driver of one net of the scan-enable tree: of
# their chain neighbours' leaves and the nets ahead of them, the one with the fewest pins
# on crowded tiles, and of those the one whose driver is nearest to the new pins. The
# repair buffers the new net. Where a new register's scan output reaches a release
# register, a buffer beside that register drives its scan input, so that the new
# register's own net holds only new loads and the repair may work on it.
set enable_pins {}
set candidates [dict create]
set x 0
set y 0
dict for {name inst} $new_cells {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend enable_pins $iterm
  lassign [center $inst] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
  set net [$iterm getNet]
  while {$net ne "NULL" && [dict exists $original_pins [$net getName]]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    dict set candidates [$net getName] $net
    if {![regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set enable_count 0
if {[llength $enable_pins]} {
  set middle [list [expr {$x / [llength $enable_pins]}] [expr {$y / [llength $enable_pins]}]]
  set enable_source ""
  dict for {name net} $candidates {
    set score [list [crowded_pins $net] [distance [driver_point $net] $middle]]
    if {$enable_source eq "" || [lindex $score 0] < [lindex $enable_source 0 0] ||
        ([lindex $score 0] == [lindex $enable_source 0 0] && [lindex $score 1] < [lindex $enable_source 0 1])} {
      set enable_source [list $score $net]
    }
  }
  if {$enable_source eq ""} {
    error "advance: no release scan-enable net among the new registers' neighbours"
  }
  lassign $enable_source score enable_source
  set buffer [odb::dbInst_create $block [$db findMaster $advance_tap_buffer] "eco_advance_enable_0"]
  set enable_net [odb::dbNet_create $block "eco_advance_enable_0_net"]
  [$buffer findITerm A] connect $enable_source
  [$buffer findITerm X] connect $enable_net
  foreach iterm $enable_pins {
    $iterm disconnect
    $iterm connect $enable_net
  }
  lassign [driver_point $enable_source] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "advance: %d new scan-enable pins take eco_advance_enable_0 on %s (%d pins, %d on crowded tiles, driver %.0f um from them)" \
    [llength $enable_pins] [$enable_source getName] [llength [$enable_source getITerms]] [lindex $score 0] [expr {[lindex $score 1] / double($micron)}]]
  incr enable_count
}
set link_count 0
foreach name $new_registers {
  set q_net [[dict get $new_cells $name] findITerm Q]
  set q_net [$q_net getNet]
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD" || ![dict exists $original_cells [[$iterm getInst] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $advance_tap_buffer] "eco_advance_link_$link_count"]
    set link_net [odb::dbNet_create $block "eco_advance_link_${link_count}_net"]
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $link_net
    $iterm disconnect
    $iterm connect $link_net
    lassign [center [$iterm getInst]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr link_count
  }
}
puts "advance: $enable_count scan-enable buffers and $link_count scan-link buffers"

# Placement
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original_cells [$inst getName]]} {
    lappend locked $inst
  }
}
lassign [relocate_crowded [free_new_cells]] moved stayed
puts "advance: $moved new cells leave crowded tiles before legalisation, $stayed find no room"
legalize $locked
puts "advance: [crowded_count] free new cells on crowded tiles after legalisation"
write_db $reports/${design_top}_built.odb

# Repair
# Release cells and nets are dont_touch, and so is every clock net and every new net
# that reaches a release cell, so that repair sizes and buffers the ECO's own logic
# alone. The changed registers stay free, since a buffer in front of one reconnects its
# D; the check after placement fails if the repair resized or moved one. Cells that the
# repair must not use for data are left out for the ECO.
set_dont_use $advance_dont_use
set held {}
proc hold_release {{cells 1}} {
  global held original_pins original_cells roots
  set block [ord::get_db_block]
  foreach object $held {
    $object setDoNotTouch 0
  }
  set held {}
  if {$cells} {
    foreach inst [$block getInsts] {
      if {[dict exists $original_cells [$inst getName]] && ![dict exists $roots [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      continue
    }
    set hold [expr {[dict exists $original_pins [$net getName]] || [dict exists $clock_nets [$net getName]]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
        set hold 1
      }
    }
    if {$hold} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}

# Hold repair only inserts delay cells, so release cells are free for it: a delay cell
# in front of a release register's scan input, on a new scan link, reconnects that pin.
proc repair_hold {} {
  global advance_hold_margin
  hold_release 0
  repair_timing -hold -hold_margin $advance_hold_margin
  hold_release 1
}

hold_release
set eco_mode_hooks {hold_release}

# Estimating single nets crashes (signal 11 in computeAverageCutResistance) until a
# repair has set the estimator up, and the resizer keeps pointers to cells that were
# removed before its first call. So its first call comes only now, on the SPEF of the
# release with the new cells unestimated. It must change nothing, since the resizer fails
# (ORD-2018) on its own cells once the timer is cleared for a mode, so its margin lies far
# below any slack.
repair_timing -hold -hold_margin -10.0

# The timer keeps the release's func mode from the start, so it is not cleared here: the
# new nets get estimates in place.
foreach name [changed_nets] {
  est::estimate_parasitic_net [get_nets $name]
}
report_mode "advance func before"
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/electrical_before.rpt
source flow/repair.tcl
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original_cells [$inst getName]]} {
    lappend locked $inst
  }
}

# Legalising moves the new cells off the crowded sites around their connections, which
# stretches some of the nets that the repair has just sized. Electrical repair and
# legalisation therefore alternate until the estimates are clean, eight rounds at most,
# in one timing session: the resizer fails (ORD-2018) when called again after the timer
# has been cleared for another mode.
for {set round 1} {$round <= 8} {incr round} {
  repair_design_all_nets -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  relocate_crowded [free_new_cells]
  legalize $locked
  foreach name [changed_nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
  set electrical [llength [lsort -unique [concat [violators max_slew] [violators max_capacitance] [violators max_fanout]]]]
  puts "advance: $electrical electrical violators after repair and legalisation $round"
  if {$electrical == 0} {
    break
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $reports/electrical_after.rpt
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_hold
report_mode "advance func after"

load_mode shift
report_mode "advance shift before"
repair_hold
report_mode "advance shift after"

load_mode capture
report_mode "advance capture before"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_hold
report_mode "advance capture after"

# Placement of the hold repair's cells, and the frozen placement
relocate_crowded [free_new_cells]
legalize $locked
puts "advance: [crowded_count] free new cells on crowded tiles after the repair"
if {[catch {check_placement -verbose} message]} {
  write_db $reports/${design_top}_illegal.odb
  error "advance: $message"
}
set moved 0
dict for {name cell} $original_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] [$inst getLocation]] ne $cell} {
    puts "advance: release cell $name was resized or moved"
    incr moved
  }
}
if {$moved} {
  error "advance: $moved release cells resized or moved"
}

set eco_mode_hooks {}
foreach object $held {
  $object setDoNotTouch 0
}
set held {}

# Every mode on estimates
set misses 0
foreach mode {func shift capture} {
  load_mode $mode
  incr misses [report_mode "advance $mode"]
}
if {$misses} {
  puts "advance: $misses misses on estimates after the repair"
}

# Routing
# The incremental global route cannot move the release's wires, which fill the register
# file's gcells, so it ends with some overflow there (GRT-0115, 185 edges on eco_27). The
# detailed router may move those wires, so its result decides: make fails the stage when
# the detailed route leaves a violation.
set changed [changed_nets]
utl::teeStringBegin
route_changed_nets $changed $reports "advance: [llength $changed] changed nets"
set messages [utl::teeStringEnd]

# Records of what the ECO added, removed and routed again
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $original_cells [$inst getName]]} {
    lappend added [$inst getName]
  }
}
foreach {name list} [list new_cells $added removed_cells $removed_cells changed_nets $changed] {
  set file [open $reports/$name.txt w]
  puts $file [join [lsort $list] \n]
  close $file
}
puts "advance: [llength $added] cells added, [llength $removed_cells] removed, [llength $changed] nets routed again"
if {[string match "*GRT-0115*" $messages]} {
  puts "advance: the incremental global route ends with congestion (GRT-0115)"
}
write_db $odb_out
