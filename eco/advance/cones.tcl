# Fan-in cones of the transmit-advance ECO, read from the resynthesised netlist
# Each root (a changed or new register, or a new clock gate) is traced back from its
# inputs through combinational cells to registers, macros and ports. A new register's
# clock and reset are not traced: they join the release's trees. The cone cells,
# with their pins, and each net that enters a cone from outside are written out for
# eco/advance/eco.tcl, which builds them into the release's database.
source flow/settings.tcl
foreach name {ADVANCE_NETLIST ADVANCE_ROOTS ADVANCE_CONES} {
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
  puts $out [list root $kind $name [[$inst getMaster] getName] [pin_list $inst]]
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

# A new register's output may only feed the ECO's cones and roots.
dict for {name kind} $roots {
  if {$kind ne "new"} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_name [[$load getInst] getName]
      if {$load ne $iterm && ![dict exists $cone $load_name] && ![dict exists $roots $load_name]} {
        error "cones: $name drives $load_name, which is outside the ECO"
      }
    }
  }
}
if {$unstable} {
  error "cones: $unstable boundary nets come from numbered cells"
}
puts "cones: [dict size $roots] roots, [dict size $cone] cone cells, [dict size $boundary] boundary nets"
