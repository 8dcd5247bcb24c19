# Electrical repair on every net
# Inputs held by case analysis (scan_en and scan_mode in func) are constants to the
# timer, so repair_design would pass over their nets and the clock-gate enables behind
# them. The case analysis is lifted for the repair and put back after it. Delay cells are
# no repeaters: they are barred for the repair and freed again for hold repair.
proc repair_design_all_nets {args} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
  set_dont_use $::place_repeater_dont_use
  repair_design {*}$args
  unset_dont_use $::place_repeater_dont_use
  foreach {port value} $held {
    set_case_analysis $value $port
  }
}
