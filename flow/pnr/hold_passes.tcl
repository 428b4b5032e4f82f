# ----------------------------------------------------------------------
# hold_passes.tcl
# Table of the hold ECO passes
# ----------------------------------------------------------------------

# Run by flow/Makefile.route after the last pass. HOLD_READINGS lists
# the passes in order, and final for the reading after the pass limit.
set reports  $::env(PNR_DIR)/reports
set readings $::env(HOLD_READINGS)
set corners  {FF SS}

# Summary line and endpoint lines of one session's report
proc session {reading corner suffix} {
  set file $::reports/eco_hold_${reading}_[string tolower $corner]$suffix.rpt
  if {![file exists $file]} {
    error "hold_passes.tcl: no report [file tail $file]"
  }
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  set pattern "^Hold ECO pass $reading at $corner: worst (-?\\d+\\.\\d) ps, (\\d+) endpoints below (\\d+\\.\\d) ps, (\\d+) buffers, (\\d+) left\$"
  if {![regexp $pattern [lindex $lines end] -> worst below target buffers left]} {
    error "hold_passes.tcl: no summary line in [file tail $file]"
  }
  set ::target $target
  return [list $worst $below $buffers $left [lrange $lines 0 end-1]]
}

# Worst hold before each pass: FF from the pass's FF session, SS from
# its reading ahead of the FF buffers
set passes [lsearch -all -inline -not -exact $readings final]
foreach pass $passes {
  foreach corner $corners {
    dict set eco $pass $corner [session $pass $corner ""]
  }
  dict set worst $pass FF [lindex [dict get $eco $pass FF] 0]
  dict set worst $pass SS [lindex [session $pass SS _read] 0]
}
set last [lindex $readings end]
if {$last eq "final"} {
  foreach corner $corners {
    set reading [session final $corner _read]
    dict set worst final $corner [lindex $reading 0]
    dict set leftover $corner [lindex $reading 4]
  }
} else {
  foreach corner $corners {
    dict set leftover $corner [lsearch -all -inline -glob [lindex [dict get $eco $last $corner] 4] {*, left}]
  }
}

set out [open $reports/eco_hold_passes.rpt w]
puts $out [format "Hold ECO passes at FF and SS, target %s ps, SDC mode flow, worst hold on the extracted route" \
  $target]
puts $out ""
puts $out [format "%-5s %-7s %6s %8s %5s %13s %12s" Pass Corner Below Buffers Left "Worst before" "Worst after"]

# A pass's result is the next reading at the same corner. A pass with
# nothing to buffer has no route, so its own reading stands.
set index 0
foreach pass $passes {
  set next [lindex $readings [expr {$index + 1}]]
  foreach corner $corners {
    lassign [dict get $eco $pass $corner] - below buffers left
    set before [dict get $worst $pass $corner]
    set after [expr {$next eq "" ? $before : [dict get $worst $next $corner]}]
    puts $out [format "%-5s %-7s %6d %8d %5d %10.1f ps %9.1f ps" $pass $corner $below $buffers $left $before $after]
  }
  incr index
}

set added 0
set below 0
foreach corner $corners {
  incr below [lindex [dict get $eco [lindex $passes end] $corner] 1]
  incr added [lindex [dict get $eco [lindex $passes end] $corner] 2]
}
puts $out ""
if {$last eq "final"} {
  puts $out "Stopped at the pass limit of [llength $passes]."
} elseif {$added > 0} {
  error "hold_passes.tcl: pass $last added $added buffers and was not read again"
} elseif {$below == 0} {
  puts $out "Stopped after pass $last: no endpoint below the target."
} else {
  puts $out "Stopped after pass $last: it changed nothing."
}

puts $out ""
puts $out "Endpoints below the target after the last pass:"
set named 0
foreach corner $corners {
  foreach line [dict get $leftover $corner] {
    puts $out "$corner  $line"
    incr named
  }
}
if {$named == 0} {
  puts $out "none"
}
close $out

set in [open $reports/eco_hold_passes.rpt]
puts -nonewline [read $in]
close $in
