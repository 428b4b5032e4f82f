# ----------------------------------------------------------------------
# check_constraints.tcl
# Unmatched names and unconstrained endpoints in one mode
# ----------------------------------------------------------------------

# Usage: CHECK_ODB=build/pnr/3_2_scan_stitch.odb CHECK_MODE=func
#        openroad -exit check_constraints.tcl
# Reads PNR_LIBERTY_SS and PNR_SDC as the layout stages do.
set mode    [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set odb     [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set sdc     [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : ""}]
set liberty [expr {[info exists ::env(PNR_LIBERTY_SS)] ? $::env(PNR_LIBERTY_SS) : ""}]
set title   [string trim "check_constraints $mode"]

set misses 0
proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}

proc give_up {text} {
  puts "FAIL  $::title: $text"
  exit 1
}

if {$mode ni {flow func shift}} {
  give_up "CHECK_MODE must be flow, func or shift"
}
foreach file [concat [list $odb $sdc] $liberty] {
  if {![file exists $file]} {
    give_up "no file '$file'"
  }
}
if {[llength $liberty] == 0} {
  give_up "PNR_LIBERTY_SS names no Liberty"
}

try {
# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

  suppress_message STA 1212
  foreach lib $liberty {
    read_liberty $lib
  }
  read_db $odb

  # OpenSTA only warns when a name in the SDC matches no object, so every
  # such warning is collected here and counts as a miss.
  set unmatched {}
  rename sta::sta_warn sta::sta_warn_reported
  proc sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched "[file tail [sta::sdc_filename]]:[sta::sdc_file_line] STA-$id $message"
    }
    sta::sta_warn_reported $id $message
  }

  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::sdc_mode $mode
  if {[catch {read_sdc $sdc} message]} {
    give_up "read_sdc stopped: $message"
  }
  rename sta::sta_warn {}
  rename sta::sta_warn_reported sta::sta_warn

  foreach text $unmatched {
    miss "unmatched name, $text"
  }

  # A -quiet search would hide an unmatched name from the check above
  set channel [open $sdc]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^\s*#} $line] && [regexp {\s-quiet\M} $line]} {
      miss "[file tail $sdc]:$number uses -quiet"
    }
  }
  close $channel

# ----------------------------------------------------------------------
# Endpoints and ports
# ----------------------------------------------------------------------

  # Lists of check_setup -verbose, parsed strictly
  proc setup_list {option} {
    utl::redirectStringBegin
    check_setup -verbose $option
    set text [utl::redirectStringEnd]
    set names {}
    set expected 0
    foreach line [split $text \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
        incr expected $count
      } elseif {[regexp {^  (\S.*)$} $line -> name]} {
        lappend names [string trim $name]
      } else {
        give_up "check_setup $option printed an unparsed line: $line"
      }
    }
    if {[llength $names] != $expected} {
      give_up "check_setup $option counted $expected and listed [llength $names]"
    }
    return $names
  }

  # A set_max_delay from the reset ports bounds paths that check_setup
  # still lists. An object passes only when it has paths and none of them
  # is unconstrained.
  proc bounded {direction object} {
    set ends [find_timing_paths $direction $object -unconstrained -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      return 0
    }
    foreach path_end $ends {
      if {[$path_end is_unconstrained]} {
        return 0
      }
    }
    return 1
  }

  set bounded_names {}
  foreach name [setup_list -unconstrained_endpoints] {
    set object [get_ports -quiet $name]
    if {$object eq ""} {
      set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
      give_up "check_setup listed '$name', which names no port or pin"
    }
    if {[bounded -to $object]} {
      lappend bounded_names $name
    } else {
      miss "unconstrained endpoint $name"
    }
  }

  foreach name [setup_list -no_output_delay] {
    if {[bounded -to [get_ports $name]]} {
      lappend bounded_names $name
    } else {
      miss "output $name has no set_output_delay"
    }
  }

  foreach name [setup_list -no_input_delay] {
    if {[bounded -from [get_ports $name]]} {
      lappend bounded_names $name
    } else {
      miss "input $name has no set_input_delay"
    }
  }

  # check_setup passes a port that has a delay for one of min and max only,
  # or a path from the reset ports, so each port is searched for setup and
  # hold paths that nothing constrains.
  proc loose_checks {direction port} {
    set loose {}
    foreach min_max {max min} {
      set ends [find_timing_paths $direction $port -unconstrained -path_delay $min_max \
        -group_path_count 1 -endpoint_path_count 1]
      foreach path_end $ends {
        if {[$path_end is_unconstrained]} {
          lappend loose $min_max
          break
        }
      }
    }
    return $loose
  }

  set port_count 0
  foreach port [all_outputs] {
    set loose [loose_checks -to $port]
    if {[llength $loose] > 0} {
      miss "output [get_full_name $port] has unconstrained [join $loose { and }] paths"
    }
    incr port_count
  }
  foreach port [all_inputs -no_clocks] {
    set loose [loose_checks -from $port]
    if {[llength $loose] > 0} {
      miss "input [get_full_name $port] has unconstrained [join $loose { and }] paths"
    }
    incr port_count
  }
  puts "ok    $port_count ports searched for unconstrained paths"

  foreach name [setup_list -no_clock] {
    miss "register clock pin $name has no clock"
  }

  foreach name [lsort -unique $bounded_names] {
    puts "ok    $name bounded by set_max_delay alone"
  }

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

  if {$misses > 0} {
    puts "FAIL  $title: $misses misses"
    exit 1
  }
  puts "PASS  $title: every name matches and every endpoint is constrained"
} on error {message} {
  puts "FAIL  $title: stopped, [lindex [split $message \n] 0]"
  exit 1
}
