# ----------------------------------------------------------------------
# place_repair.tcl
# Repair, legal placement and timing at SS
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage $pnr_dir/3_2_scan_stitch.odb
set_routing

set block [ord::get_db_block]
set reports $pnr_dir/reports

# Same exclusions as synthesis, and no RVT. The fanout limit is the later
# stages' (corners.tcl), so that wide nets are split while cells can move.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R}
set_max_fanout 24 [current_design]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------

estimate_parasitics -placement

# Read-modify-write loops, each from a macro's clock pin to its own inputs
proc macro_cell {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {/ .} [$inst getName]] eq "$wrapper.u_macro"} {
      return [get_cells [$inst getName]]
    }
  }
  error "no macro under $wrapper"
}

set summary [open $reports/place_timing.rpt w]
foreach wrapper {u_box1.u_colsq u_stats.u_colstat0 u_stats.u_colstat1} {
  set macro [macro_cell $wrapper]
  set path [find_timing_paths -from $macro -to $macro -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    set line [format "%-22s no path from the macro back to itself" $wrapper]
  } else {
    set line [format "%-22s loop slack %8.1f ps" $wrapper [get_property [lindex $path 0] slack]]
  }
  puts $line
  puts $summary $line
}
set line [format "%-22s %8.1f ps" "WNS" [sta::worst_slack -max]]
puts $line
puts $summary $line
set line [format "%-22s %8.1f ps" "TNS" [sta::total_negative_slack -max]]
puts $line
puts $summary $line

# Threshold-voltage mix of the standard cells, taps left out
array set vt_count {L 0 R 0 SL 0}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
  incr cell_count
}
foreach vt {L R SL} {
  set line [format "%-22s %8.1f %%" "${vt}VT cells" [expr {100.0 * $vt_count($vt) / $cell_count}]]
  puts $line
  puts $summary $line
}
close $summary

utl::teeFileBegin $reports/place_checks.rpt
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
foreach wrapper {u_box1.u_colsq u_stats.u_colstat0 u_stats.u_colstat1} {
  report_checks -from [macro_cell $wrapper] -to [macro_cell $wrapper] -path_delay max \
    -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
# Buffers from timing-driven placement and repair join the supply nets
global_connect
report_design_area

write_db $pnr_dir/3_3_place_repair.odb
