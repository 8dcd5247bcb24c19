# Fan-in cones of the transmit-advance ECO, read from the resynthesised netlist
# Each root (a changed or new register, or a new clock gate) is traced back from its
# inputs through combinational cells to registers, macros, ports and the nets that the
# release already computes (eco/advance/patch_points.py). A rectified register is traced
# from its select and data nets instead of D. A new register's clock and reset are not
# traced: they join the release's trees. The cone cells, with their pins, and each net
# that enters a cone from outside are written out for eco/advance/eco.tcl, which builds
# them into the release's database.
source flow/settings.tcl
foreach name {ADVANCE_NETLIST ADVANCE_ROOTS ADVANCE_POINTS ADVANCE_CONES} {
  if {![info exists ::env($name)]} {
    error "cones: set $name"
  }
}

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach sram $kit_srams {
  read_lef build/kit/$sram.lef
}
read_verilog $::env(ADVANCE_NETLIST)
link_design $design_top
set block [ord::get_db_block]

# Roots
# A changed register keeps its cell and gets a new cone on D. A new register or clock
# gate is built whole, so every input but its clock is traced.
set roots [dict create]
set file [open $::env(ADVANCE_ROOTS)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind plain
  set name [string map {[ \\[ ] \\]} $plain]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $kind ni {changed new}} {
    error "cones: bad root line '$line'"
  }
  dict set roots $name $kind
}
close $file

# Points
set equal [dict create]
set rectify [dict create]
set cubes [dict create]
set file [open $::env(ADVANCE_POINTS)]
foreach line [split [string trim [read $file]] \n] {
  switch [lindex $line 0] {
    equal {
      dict set equal [lindex $line 1] [lindex $line 2]
    }
    rectify {
      if {![dict exists $roots [lindex $line 1]] || [dict get $roots [lindex $line 1]] ne "changed"} {
        error "cones: rectified [lindex $line 1] is not a changed root"
      }
      dict set rectify [lindex $line 1] [lrange $line 2 end]
    }
    cube {
      dict set cubes [lindex $line 1] [lrange $line 2 end]
    }
    default {
      error "cones: bad point line '$line'"
    }
  }
}
close $file

# Cubes
# A cube is built into the netlist as NOR gates over its literals at 0 and AND gates over
# those at 1, four inputs at most, and an AND tree over those. Gates with the same inputs
# are shared, so cubes that differ in one literal share the rest.
set cube_gates [dict create]
proc cube_gate {kind nets} {
  global cube_gates block
  set nets [lsort $nets]
  if {$kind eq "and" && [llength $nets] == 1} {
    return [lindex $nets 0]
  }
  if {[dict exists $cube_gates [list $kind $nets]]} {
    return [dict get $cube_gates [list $kind $nets]]
  }
  set size [llength $nets]
  set master [expr {$kind eq "nor" ? ($size == 1 ? "inv_1" : "nor${size}_1") : "and${size}_1"}]
  set output [expr {$kind eq "nor" ? "Y" : "X"}]
  set index [dict size $cube_gates]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] "cube_gate_$index"]
  set net [odb::dbNet_create $block "cube_gate_${index}_net"]
  foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] name $nets {
    [$inst findITerm $pin] connect [$block findNet $name]
  }
  [$inst findITerm $output] connect $net
  dict set cube_gates [list $kind $nets] [$net getName]
  return [$net getName]
}

proc and_tree {kind nets} {
  set outputs {}
  foreach {a b c d} [lsort $nets] {
    lappend outputs [cube_gate $kind [lsearch -all -inline -not -exact [list $a $b $c $d] {}]]
  }
  if {[llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return [and_tree and $outputs]
}

dict for {name terms} $cubes {
  set zeros {}
  set ones {}
  foreach {net_name value} $terms {
    if {[$block findNet $net_name] eq "NULL"} {
      error "cones: cube $name names no net $net_name"
    }
    if {$value} {
      lappend ones $net_name
    } else {
      lappend zeros $net_name
    }
  }
  set parts {}
  if {[llength $zeros]} {
    foreach {a b c d} [lsort $zeros] {
      lappend parts [cube_gate nor [lsearch -all -inline -not -exact [list $a $b $c $d] {}]]
    }
  }
  if {[llength $ones]} {
    foreach {a b c d} [lsort $ones] {
      lappend parts [cube_gate and [lsearch -all -inline -not -exact [list $a $b $c $d] {}]]
    }
  }
  dict set cubes $name [and_tree and $parts]
}
dict for {name rectified} $rectify {
  dict set rectify $name [lmap item $rectified {expr {[dict exists $cubes $item] ? [dict get $cubes $item] : $item}}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc stops_cone {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

# A register, latch, clock gate or macro named from the RTL is the same cell in the
# release's database. Numbered cells are not: their names move between syntheses.
proc stable_name {name} {
  expr {![regexp {^_[0-9]+_$} $name]}
}

# Traversal
set cone [dict create]
set boundary [dict create]
set pending {}
dict for {name kind} $roots {
  set inst [$block findInst $name]
  if {[dict exists $rectify $name]} {
    foreach net_name [lrange [dict get $rectify $name] 1 end] {
      lappend pending [$block findNet $net_name]
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "changed" && $pin ne "D"} {
      continue
    }
    if {$pin in {CLK GATE_N RESET_B SET_B} && $kind eq "new"} {
      continue
    }
    lappend pending [$iterm getNet]
  }
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[dict exists $equal [$net getName]]} {
    dict set boundary [$net getName] 1
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [stops_cone [$driver getInst]] || [dict exists $roots [[$driver getInst] getName]]} {
    dict set boundary [$net getName] 1
    continue
  }
  set inst [$driver getInst]
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pending [$iterm getNet]
    }
  }
}

# Output
proc pin_list {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

set out [open $::env(ADVANCE_CONES) w]
dict for {name kind} $roots {
  set inst [$block findInst $name]
  set rectified [expr {[dict exists $rectify $name] ? [dict get $rectify $name] : {}}]
  puts $out [list root $kind $name [[$inst getMaster] getName] [pin_list $inst] $rectified]
}
foreach name [lsort [dict keys $cone]] {
  set inst [$block findInst $name]
  puts $out [list cell $name [[$inst getMaster] getName] [pin_list $inst]]
}

# Each net that enters a cone, or reaches a new root's clock or reset, names its source and the
# pins of registers, clock gates and macros outside the ECO that share it. The ECO joins
# a clock or reset to the nearest such pin's net in the database, so that it lands on an
# existing leaf of the tree.
dict for {name kind} $roots {
  if {$kind ne "new"} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
      dict set boundary [[$iterm getNet] getName] 1
    }
  }
}
set unstable 0
foreach net_name [lsort [dict keys $boundary]] {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  if {[dict exists $equal $net_name]} {
    puts $out [list net $net_name release [dict get $equal $net_name] {}]
    continue
  }
  if {[llength [$net getBTerms]]} {
    set source [list port [[lindex [$net getBTerms] 0] getName]]
  } elseif {$driver ne ""} {
    set source [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
  } else {
    error "cones: $net_name has no source"
  }
  set siblings {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [stops_cone $inst] && ![dict exists $roots [$inst getName]]
        && [stable_name [$inst getName]]} {
      lappend siblings [$inst getName] [[$iterm getMTerm] getName]
    }
  }
  if {[lindex $source 0] eq "pin" && ![stable_name [lindex $source 1]] && ![dict exists $roots [lindex $source 1]]
      && [llength $siblings] == 0} {
    puts "cones: $net_name comes from the numbered cell [lindex $source 1] and reaches no named register"
    incr unstable
  }
  puts $out [list net $net_name {*}$source $siblings]
}
close $out

# A new register's output must reach the ECO's cones or roots. Its other loads in the
# resynthesised netlist belong to cones that a rectification replaces.
dict for {name kind} $roots {
  if {$kind ne "new"} {
    continue
  }
  set used 0
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_name [[$load getInst] getName]
      if {$load ne $iterm && ([dict exists $cone $load_name] || [dict exists $roots $load_name])} {
        incr used
      }
    }
  }
  if {$used == 0} {
    error "cones: $name drives nothing that the ECO builds"
  }
}
if {$unstable} {
  error "cones: $unstable boundary nets come from numbered cells"
}
puts "cones: [dict size $roots] roots ([dict size $rectify] rectified), [dict size $cone] cone cells,\
 [dict size $boundary] boundary nets"

