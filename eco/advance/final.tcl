# Final database and netlist of the transmit-advance ECO
source flow/settings.tcl
read_db $::env(ADVANCE_ODB_IN)
write_db $::env(ADVANCE_FINAL)/$design_top.odb
write_def $::env(ADVANCE_FINAL)/$design_top.def
write_verilog $::env(ADVANCE_FINAL)/$design_top.v
