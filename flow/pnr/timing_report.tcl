# ----------------------------------------------------------------------
# timing_report.tcl
# Routed timing at one corner and mode
# ----------------------------------------------------------------------

# Run by flow/Makefile.route with PNR_ONE_CORNER and SIGNOFF_MODE set,
# one session for each pair, as the sign-off times them.
source [file join [file dirname [info script]] corners.tcl]
load_routed $::env(TIMING_ODB) $::env(TIMING_SPEF)

set prefix  $::env(TIMING_OUT)
set corner  [string toupper $corner_names]
set mode    $::env(SIGNOFF_MODE)

# Endpoints near a miss, for the hold ECO and the run records
set hold_near  10.0
set setup_near 60.0

proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path"
  }
  return [get_property [lindex $paths 0] slack]
}

set setup [worst max]
set hold  [worst min]
set out [open $prefix.tsv w]
puts $out [format "worst\tsetup\t%.1f" $setup]
puts $out [format "worst\thold\t%.1f" $hold]
foreach {check delay limit} [list setup max $setup_near hold min $hold_near] {
  foreach path [find_timing_paths -path_delay $delay -slack_max $limit \
                  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%s\t%s\t%.1f\t%s\t%s" $check [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [get_name [get_property $path startpoint_clock]] \
      [get_name [get_property $path endpoint_clock]]]
  }
}
close $out

utl::teeFileBegin $prefix.rpt
puts [format "Mode %s, corner %s, extracted parasitics: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
