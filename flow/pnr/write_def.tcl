# ----------------------------------------------------------------------
# write_def.tcl
# DEF and netlist of the final database
# ----------------------------------------------------------------------

read_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/final.v
