# ----------------------------------------------------------------------
# timing_model.tcl
# Liberty timing model of the final database
# ----------------------------------------------------------------------

# One corner and one mode a session. With several corners loaded, a
# timing model gets the slow corner's clock-to-output at every corner.
set mode      $::env(SIGNOFF_MODE)
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
if {$mode ni {func shift}} {
  error "timing_model.tcl: SIGNOFF_MODE must be func or shift, not '$mode'"
}
file mkdir $views_dir
source [file join [file dirname [info script]] model_setup.tcl]

suppress_message STA 1212
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_db $::env(PNR_DIR)/final.odb
read_spef $::env(PNR_DIR)/final.spef
read_sdc_ideal_drivers $::env(PNR_SDC)

write_timing_model -library_name nuc_engine_${mode}_$corner -cell_name nuc_engine \
  $views_dir/nuc_engine_${mode}_$corner.lib
