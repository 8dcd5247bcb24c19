# Clock trunks: repeated inverters from each clock mux to the taps of its sink regions,
# sourced by flow/cts.tcl. Locations are in database units.

# Routing grid
# A coarse grid over the core with the macros and their clearance blocked. Trunk paths
# are shortest paths on it, so they keep to the channels between the SRAMs rather than
# crossing macros where only met4 is free.
proc trunk_grid_init {} {
  global block dbu macro_boxes halo trunk_grid
  set step [expr {round($::cts_trunk_grid * $dbu)}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {([$core xMax] - $x0) / $step}]
  set rows [expr {([$core yMax] - $y0) / $step}]
  set free [lrepeat [expr {$columns * $rows}] 1]
  foreach box $macro_boxes {
    set c0 [expr {max(0, ([$box xMin] - $halo - $x0) / $step)}]
    set c1 [expr {min($columns - 1, ([$box xMax] + $halo - $x0) / $step)}]
    set r0 [expr {max(0, ([$box yMin] - $halo - $y0) / $step)}]
    set r1 [expr {min($rows - 1, ([$box yMax] + $halo - $y0) / $step)}]
    for {set row $r0} {$row <= $r1} {incr row} {
      for {set column $c0} {$column <= $c1} {incr column} {
        lset free [expr {$row * $columns + $column}] 0
      }
    }
  }
  set trunk_grid [dict create step $step x0 $x0 y0 $y0 columns $columns rows $rows free $free]
}

# the free grid cell nearest a location, by rings of growing size
proc trunk_cell {location} {
  global trunk_grid
  dict with trunk_grid {}
  lassign $location x y
  set column [expr {min($columns - 1, max(0, ($x - $x0) / $step))}]
  set row [expr {min($rows - 1, max(0, ($y - $y0) / $step))}]
  for {set ring 0} {$ring < max($columns, $rows)} {incr ring} {
    set best {}
    for {set dr -$ring} {$dr <= $ring} {incr dr} {
      for {set dc -$ring} {$dc <= $ring} {incr dc} {
        if {max(abs($dr), abs($dc)) != $ring} continue
        set r [expr {$row + $dr}]
        set c [expr {$column + $dc}]
        if {$r < 0 || $c < 0 || $r >= $rows || $c >= $columns} continue
        if {[lindex $free [expr {$r * $columns + $c}]]} {
          set distance [expr {abs($dr) + abs($dc)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance [expr {$r * $columns + $c}]]
          }
        }
      }
    }
    if {$best ne {}} {
      return [lindex $best 1]
    }
  }
  error "cts: no free trunk cell near $location"
}

proc trunk_cell_location {cell} {
  global trunk_grid
  dict with trunk_grid {}
  list [expr {$x0 + ($cell % $columns) * $step + $step / 2}] [expr {$y0 + ($cell / $columns) * $step + $step / 2}]
}

# Breadth-first distance field over the free grid cells, from one cell
proc trunk_distances {goal} {
  global trunk_grid
  dict with trunk_grid {}
  set distance [lrepeat [expr {$columns * $rows}] -1]
  lset distance $goal 0
  set queue [list $goal]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    set next [expr {[lindex $distance $cell] + 1}]
    set column [expr {$cell % $columns}]
    foreach {neighbour ok} [list [expr {$cell - 1}] [expr {$column > 0}] [expr {$cell + 1}] [expr {$column < $columns - 1}] \
        [expr {$cell - $columns}] [expr {$cell >= $columns}] [expr {$cell + $columns}] [expr {$cell < ($rows - 1) * $columns}]] {
      if {$ok && [lindex $free $neighbour] && [lindex $distance $neighbour] < 0} {
        lset distance $neighbour $next
        lappend queue $neighbour
      }
    }
  }
  return $distance
}

# A shortest path down a distance field from a cell to the field's origin, keeping its
# direction where it can, so that the path has few bends
proc trunk_walk {distance start} {
  global trunk_grid
  dict with trunk_grid {}
  if {[lindex $distance $start] < 0} {
    error "cts: no trunk path from cell $start"
  }
  set path [list $start]
  set cell $start
  set direction 0
  while {[lindex $distance $cell] > 0} {
    set want [expr {[lindex $distance $cell] - 1}]
    set column [expr {$cell % $columns}]
    set moves {}
    foreach {move ok} [list -1 [expr {$column > 0}] 1 [expr {$column < $columns - 1}] \
        -$columns [expr {$cell >= $columns}] $columns [expr {$cell < ($rows - 1) * $columns}]] {
      if {$ok && [lindex $distance [expr {$cell + $move}]] == $want} {
        lappend moves $move
      }
    }
    set move [expr {$direction in $moves ? $direction : [lindex $moves 0]}]
    set direction $move
    incr cell $move
    lappend path $cell
  }
  return $path
}

# one inverter of a trunk, its output net a clock net
proc trunk_inverter {clock location input_net} {
  global block trunk_master trunk_count trunk_nets
  dict incr trunk_count $clock
  set name "${clock}_trunk_[dict get $trunk_count $clock]"
  set inst [odb::dbInst_create $block $trunk_master $name]
  place_at $inst $location
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_nets [$net getName]
  return $net
}

# Inverters on a branch of this length whose first stands at this distance, the fewest
# that keep the spacing and leave an even number of inversions at the tap. The last
# stands at the tap, unless there is only one: that one may drive up to three quarters
# of a spacing to the tap.
proc trunk_count {branch first inversions} {
  global cts_trunk_spacing cts_trunk_max_spacing
  set rest [expr {$branch - $first}]
  for {set count 1} {1} {incr count} {
    if {($inversions + $count) % 2} continue
    if {$count == 1 && $rest <= 0.75 * $cts_trunk_spacing} {
      return 1
    }
    if {$count > 1 && $rest / ($count - 1) <= $cts_trunk_max_spacing} {
      return $count
    }
  }
}

# Trunk tree of one clock, grown from the first inverter to its taps, farthest tap first.
# Each tap joins the grown tree where wire and inverters from the mux cost it least, within
# the detour limit of its shortest path, so that the far taps get straight trunks and the
# near ones branch off them. A joined net carries at most the wire of one spacing and a
# half, its inputs counted as wire.
proc trunk_tree {clock net location regions} {
  global trunk_taps cts_trunk_spacing cts_trunk_max_spacing cts_trunk_grid cts_trunk_detour trunk_pin_length
  set grid $cts_trunk_grid
  set root [trunk_cell $location]
  set from_root [trunk_distances $root]
  # cell -> net, inversions of its driver, path length from the mux in um, and the load
  # of each net as a length of wire, an inverter's input counted at its own length
  set tree [dict create $root [list $net 1 0.0]]
  set net_wire [dict create [$net getName] 0.0]
  set taps {}
  foreach region $regions {
    lassign $region x y entries
    set tap [clear_of_macros $x $y]
    set cell [trunk_cell $tap]
    lappend taps [list [expr {[lindex $from_root $cell] * $grid}] $tap $cell $entries]
  }
  foreach item [lsort -real -decreasing -index 0 $taps] {
    lassign $item shortest tap tap_cell entries
    set to_tap [trunk_distances $tap_cell]
    set best {}
    # A tap near the mux may find every net on its way full: it then loads one net up to
    # twice a spacing, or else takes a longer way, and only a tap with no way at all loads
    # a net beyond that.
    set full [expr {1.5 * $cts_trunk_spacing}]
    set fuller [expr {2.0 * $cts_trunk_spacing}]
    foreach {limit detour} [list $full $cts_trunk_detour $fuller $cts_trunk_detour $fuller 0.3 1e9 1e9] {
      dict for {cell record} $tree {
        lassign $record cell_net inversions length
        set branch [expr {[lindex $to_tap $cell] * $grid}]
        if {$branch < 0 || $length + $branch > $shortest * (1.0 + $detour) + $grid} continue
        set load [dict get $net_wire [$cell_net getName]]
        set first [expr {min($branch, max(0.0, $cts_trunk_spacing - $load))}]
        if {$load + $first + $trunk_pin_length > $limit} continue
        # Each inverter from the mux, one more for the parity included, costs half a
        # spacing of wire, about what its own delay would carry.
        set stages [expr {$inversions + [trunk_count $branch $first $inversions]}]
        set cost [expr {$branch + 0.5 * $cts_trunk_spacing * $stages}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $branch $cell $first]
        }
      }
      if {$best ne {}} break
    }
    if {$best eq {}} {
      error "cts: $clock tap at $tap joins no trunk"
    }
    lassign $best cost branch cell first
    lassign [dict get $tree $cell] net inversions length
    set path [trunk_walk $to_tap $cell]

    # inverters at these distances along the branch
    set rest [expr {$branch - $first}]
    set count [trunk_count $branch $first $inversions]
    set stops [list $first]
    for {set index 1} {$index < $count} {incr index} {
      lappend stops [expr {$first + $rest * $index / ($count - 1)}]
    }
    dict set net_wire [$net getName] [expr {[dict get $net_wire [$net getName]] + [lindex $stops 0] + $trunk_pin_length}]
    set step 0
    set last [expr {[llength $stops] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      set target [expr {min([llength $path] - 1, round([lindex $stops $index] / $grid))}]
      while {$step < $target} {
        incr step
        if {$step < $target && ![dict exists $tree [lindex $path $step]]} {
          dict set tree [lindex $path $step] [list $net $inversions [expr {$length + $step * $grid}]]
        }
      }
      set here [expr {$index == $last && $count > 1 ? $tap : [trunk_cell_location [lindex $path $step]]}]
      set net [trunk_inverter $clock $here $net]
      incr inversions
      if {$index < $last} {
        dict set net_wire [$net getName] [expr {[lindex $stops [expr {$index + 1}]] - [lindex $stops $index] + $trunk_pin_length}]
        if {![dict exists $tree [lindex $path $step]]} {
          dict set tree [lindex $path $step] [list $net $inversions [expr {$length + $step * $grid}]]
        }
      }
    }
    lappend trunk_taps [list $clock $tap $inversions [llength $entries] [expr {$length + $branch}] $shortest]
    local_tree $clock $net $tap $entries
  }
}

# Local levels below a tap, built by the tree builder from level 2 down: the tap's
# inverter stands for level 1.
proc local_tree {clock net tap entries} {
  global tree_levels
  set levels [dict get $tree_levels $clock]
  set groups [child_groups $entries 1 $levels]
  set groups [fit_groups $tap $groups 2 $levels]
  foreach group $groups {
    build_node $clock $net $tap $group 2
  }
}
