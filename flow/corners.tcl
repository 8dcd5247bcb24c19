# Slow and fast corners with their views, shared by the stages that time the design
define_corners slow fast
read_liberty -corner slow $kit_cells_dir/lib/sky130_fd_sc_hd__${kit_slow_corner}.lib
read_liberty -corner fast $kit_cells_dir/lib/sky130_fd_sc_hd__${kit_fast_corner}.lib

# The SRAMs have a typical view only, loaded at both corners. The SDC derates it.
foreach sram $kit_srams {
  read_liberty -corner slow build/kit/${sram}_${kit_sram_corner}.lib
  read_liberty -corner fast build/kit/${sram}_${kit_sram_corner}.lib
}

# Wire estimates fitted to the sign-off extraction
# The technology LEF gives met2 0.078 fF/um, but the extracted routes of signoff_02 carry
# 0.17 to 0.19 fF/um with coupling, and routes run 13% longer than the placement estimate.
# With the LEF values every repair saw 2.6 times too little wire. The figures are in
# runs/wire_rc_01.rst. Units are kohm and pF per um.
foreach {layer resistance capacitance} $place_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance [lindex $place_signal_rc 0] -capacitance [lindex $place_signal_rc 1]
set_wire_rc -clock -resistance [lindex $place_clock_rc 0] -capacitance [lindex $place_clock_rc 1]
