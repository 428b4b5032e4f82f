# ----------------------------------------------------------------------
# place.tcl
# Global placement and pin refinement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage $pnr_dir/2_scan.odb
set_routing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Target density
# ----------------------------------------------------------------------

# Cells over the rows left between the macros, plus a margin for repair
# buffers and the clock tree
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_utilization [expr {$cell_area / $row_area}]
set density [expr {min(0.80, max(0.45, $row_utilization + 0.20))}]
puts [format "Row utilization  %6.3f" $row_utilization]
puts [format "Target density   %6.3f" $density]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# A rough pass with the pins where the floorplan put them, then the pins
# again within their windows, then the full pass.
global_placement -skip_io -density $density -overflow 0.3

source [file join [file dirname [info script]] pin_constraints.tcl]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3.0 -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $density

# Buffers from timing-driven placement and repair join the supply nets
global_connect
report_design_area
write_db $pnr_dir/3_1_place_global.odb
