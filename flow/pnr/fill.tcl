# ----------------------------------------------------------------------
# fill.tcl
# Filler and decap cells in every empty site
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_stage $pnr_dir/7_route.odb

set block [ord::get_db_block]

# Decaps first, so that wide gaps take capacitance, then plain fillers
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

set filled 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    incr filled
  }
}
puts "Fill and decap cells: $filled"

write_db $pnr_dir/8_fill.odb
