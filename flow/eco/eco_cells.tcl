# ----------------------------------------------------------------------
# eco_cells.tcl
# Cells of the frozen database, for the ECO plan
# ----------------------------------------------------------------------

read_db $::env(ECO_INPUT)
set out [open $::env(ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master]} {
    puts $out "[$inst getName] $master"
  }
}
close $out
