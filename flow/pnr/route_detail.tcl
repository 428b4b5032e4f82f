# ----------------------------------------------------------------------
# route_detail.tcl
# Detailed route on M2 to M7
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_stage $pnr_dir/6_grt.odb
set_routing

set reports $pnr_dir/reports

if {![grt::have_routes]} {
  error "6_grt.odb holds no global route"
}

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $pnr_dir/logs/maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

if {![design_is_routed]} {
  error "unrouted nets remain after detailed route"
}
check_antennas -report_file $reports/route_antennas.rpt
report_design_area

write_db $pnr_dir/7_route.odb
