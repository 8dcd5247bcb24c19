# Slow and fast corners with their views, shared by the stages that time the design
define_corners slow fast
read_liberty -corner slow $kit_cells_dir/lib/sky130_fd_sc_hd__${kit_slow_corner}.lib
read_liberty -corner fast $kit_cells_dir/lib/sky130_fd_sc_hd__${kit_fast_corner}.lib

# The SRAMs have a typical view only, loaded at both corners. The SDC derates it.
foreach sram $kit_srams {
  read_liberty -corner slow build/kit/${sram}_${kit_sram_corner}.lib
  read_liberty -corner fast build/kit/${sram}_${kit_sram_corner}.lib
}

# wire estimates from the technology LEF
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
