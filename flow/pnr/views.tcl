# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the final database at one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, a timing model gets the slow
# corner's clock-to-output at every corner.
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
file mkdir $views_dir

suppress_message STA 1212
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_db $::env(PNR_DIR)/final.odb
read_sdc $::env(PNR_SDC)
read_spef $::env(PNR_DIR)/final.spef

# The flow's SDC drives each input from a buffer. A timing model would
# fold that driver's delay into every arc and read hold at the top too
# well, so the views are written with ideal drivers.
set_drive 0 [all_inputs]

write_timing_model -library_name nuc_engine_$corner -cell_name nuc_engine \
  $views_dir/nuc_engine_$corner.lib

# Corner-independent views, written once from the SS session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/nuc_engine.lef
  write_verilog $views_dir/nuc_engine.v
  write_sdc -no_timestamp $views_dir/nuc_engine.sdc
  file copy -force $::env(PNR_DIR)/final.spef $views_dir/nuc_engine.spef
  file copy -force $::env(PNR_DIR)/final.gds $views_dir/nuc_engine.gds
}
