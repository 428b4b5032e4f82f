# ----------------------------------------------------------------------
# eco_hold.tcl
# Hold ECO at one corner on the routed database
# ----------------------------------------------------------------------

# Run by flow/Makefile.route with PNR_ONE_CORNER set, on the routed and
# extracted database, up to the global route of the changed nets. The
# first ECO repairs with estimates for the nets it adds, and in pnr-09
# one of its hold buffers left u_regfile.event_seen[1] 2.4 ps short at
# FF (1.5 ps before it), where that session had read the path as met.
# This session reads the new route's SPEF and nothing else. Each pass of
# the stage runs it at FF and then at SS. With HOLD_READ_ONLY set it only
# reports the endpoints below the target.
source [file join [file dirname [info script]] corners.tcl]
load_routed $::env(HOLD_INPUT) $::env(HOLD_SPEF)
set_routing
set_repair_cells

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set corner  [string toupper $corner_names]
set reports $pnr_dir/reports
set pass    $::env(HOLD_PASS)

# Setup slack at SS of the endpoints near a miss, from the routed timing
# reports of each mode
set setup_of [dict create]
foreach file $::env(HOLD_SETUP_LISTS) {
  set in [open $file]
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "setup"} {
      continue
    }
    lassign $fields check pin slack
    if {![dict exists $setup_of $pin] || $slack < [dict get $setup_of $pin]} {
      dict set setup_of $pin $slack
    }
  }
  close $in
}

# Each endpoint below the target gets RVT buffers before its pin, one
# at a time, until this session reads the target. An SS buffer costs
# about 25 ps, so each one needs 30 ps of setup slack at SS, and an
# endpoint that lacks it is left and reported.
set hold_target     5.0
set setup_per_cell 30.0
set most_cells      3
set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
set misses [list]
foreach path [find_timing_paths -path_delay min -slack_max $hold_target \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

set read_only [info exists ::env(HOLD_READ_ONLY)]
set status [open $reports/eco_hold_${pass}_[string tolower $corner][expr {$read_only ? "_read" : ""}].rpt w]
set changed 0
set left    0

# Reading only
if {$read_only} {
  foreach miss $misses {
    set line [format "%-60s %7.1f ps" {*}$miss]
    puts "Hold ECO $corner: $line"
    puts $status $line
  }
  set line [format "Hold ECO pass %s at %s: worst %.1f ps, %d endpoints below %.1f ps, %d buffers, %d left" \
    $pass $corner $worst [llength $misses] $hold_target 0 [llength $misses]]
  puts $line
  puts $status $line
  close $status
  exit 0
}

if {[llength $misses] > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental

  foreach miss $misses {
    lassign $miss name slack
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set line [format "%-60s %7.1f ps, an output port, left" $name $slack]
      puts "Hold ECO $corner: $line"
      puts $status $line
      incr left
      continue
    }
    set setup 1e9
    if {[dict exists $setup_of $name]} {
      set setup [dict get $setup_of $name]
    }
    set allowed [expr {min($most_cells, int(($setup - $hold_target) / $setup_per_cell))}]
    set iterm [sta::sta_to_db_pin $pin]
    set box   [$iterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                       [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set cells 0
    set now $slack
    while {$now < $hold_target && $cells < $allowed} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name eco_hold${pass}_${corner}_$changed -net_name eco_hold${pass}_${corner}_net_$changed
      incr changed
      incr cells
      set now [get_property $pin slack_min]
    }
    set line [format "%-60s %7.1f ps to %7.1f ps with %d buffers (setup at SS %s)" $name $slack $now $cells \
      [expr {$setup > 1e8 ? "above 60 ps" : [format "%.1f ps" $setup]}]]
    if {$now < $hold_target} {
      incr left
      append line ", left"
    }
    puts "Hold ECO $corner: $line"
    puts $status $line
  }

  # Only the new buffers move. Macros and taps keep their fixed status.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  strip_wires $new_cells
  global_route -end_incremental -congestion_report_file $reports/eco_hold_${pass}_congestion.rpt
  global_connect
}
set line [format "Hold ECO pass %s at %s: worst %.1f ps, %d endpoints below %.1f ps, %d buffers, %d left" \
  $pass $corner $worst [llength $misses] $hold_target $changed $left]
puts $line
puts $status $line
close $status

set count_file [open $::env(HOLD_COUNT) w]
puts $count_file $changed
close $count_file
write_db $::env(HOLD_OUTPUT)
