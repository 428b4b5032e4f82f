# ----------------------------------------------------------------------
# grid_share.tcl
# Grid and signal share of M6 and M7 tracks
# ----------------------------------------------------------------------

# Usage: CHECK_ODB=build/pnr/final.odb openroad -exit -no_init -no_splash grid_share.tcl
# Signal use over the macros comes from the routed wires, or from the
# global-route guides when the database has no detailed route.

proc fail {text} {
  puts "FAIL  grid_share: $text"
  exit 1
}

# A Tcl error anywhere below must still end in a FAIL line, so the file
# sources itself once inside a catch.
if {![info exists ::grid_share_inner]} {
  set ::grid_share_inner 1
  if {[catch {source [info script]} message]} {
    fail "script error: $message"
  }
  exit 0
}

set share_limit   25.0
set wide_spacing  0.072
set supply_nets   {VDD VSS}

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  fail "no database given (CHECK_ODB)"
}
set odb_file $::env(CHECK_ODB)
if {![file isfile $odb_file]} {
  fail "no database $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------

# Track positions across the layer's direction, from the database's grid
proc track_pattern {layer} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on [$layer getName]"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set patterns [$grid getNumGridPatternsY]
    set first [$grid getGridPatternY 0]
  } else {
    set patterns [$grid getNumGridPatternsX]
    set first [$grid getGridPatternX 0]
  }
  if {$patterns != 1} {
    fail "[$layer getName] has $patterns track patterns, expected one"
  }
  return $first
}

# Indices of the tracks whose centre lies strictly between low and high
proc tracks_between {pattern low high} {
  lassign $pattern origin count step
  set first [expr {int(floor(double($low - $origin) / $step)) + 1}]
  set last  [expr {int(ceil(double($high - $origin) / $step)) - 1}]
  return [list [expr {max($first, 0)}] [expr {min($last, $count - 1)}]]
}

# Across and along the layer's direction for a box
proc across {box horizontal} {
  if {$horizontal} {
    return [list [$box yMin] [$box yMax]]
  }
  return [list [$box xMin] [$box xMax]]
}
proc along {box horizontal} {
  if {$horizontal} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list [$box yMin] [$box yMax]]
}

# Total length of a list of {low high} intervals, overlaps counted once
proc union_length {intervals} {
  set total 0
  set reach ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$reach eq "" || $low > $reach} {
      if {$reach ne ""} {
        set total [expr {$total + $reach - $start}]
      }
      set start $low
      set reach $high
    } elseif {$high > $reach} {
      set reach $high
    }
  }
  if {$reach ne ""} {
    set total [expr {$total + $reach - $start}]
  }
  return $total
}

# ----------------------------------------------------------------------
# Grid occupancy
# ----------------------------------------------------------------------

# A track counts as taken where a minimum-width wire on it would come
# closer to a strap than the wide-metal spacing. The result maps each
# taken track to its covered intervals along the layer.
proc grid_occupancy {layer} {
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set pattern [track_pattern $layer]
  set reach [expr {round($::wide_spacing * $::dbu) + [$layer getWidth] / 2}]
  set occupancy [dict create]
  set straps 0
  foreach net_name $::supply_nets {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      fail "no net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        incr straps
        lassign [across $box $horizontal] low high
        lassign [along $box $horizontal] start end
        lassign [tracks_between $pattern [expr {$low - $reach}] [expr {$high + $reach}]] first last
        for {set track $first} {$track <= $last} {incr track} {
          dict lappend occupancy $track [list $start $end]
        }
      }
    }
  }
  return [list $straps $occupancy]
}

# Taken length inside a window, summed over the tracks that cross it
proc taken_in {occupancy pattern window horizontal} {
  lassign [across $window $horizontal] low high
  lassign [along $window $horizontal] start end
  lassign [tracks_between $pattern $low $high] first last
  set taken 0
  for {set track $first} {$track <= $last} {incr track} {
    if {![dict exists $occupancy $track]} {
      continue
    }
    set clipped {}
    foreach interval [dict get $occupancy $track] {
      lassign $interval from to
      set from [expr {max($from, $start)}]
      set to   [expr {min($to, $end)}]
      if {$to > $from} {
        lappend clipped [list $from $to]
      }
    }
    set taken [expr {$taken + [union_length $clipped]}]
  }
  set tracks [expr {max(0, $last - $first + 1)}]
  return [list $taken [expr {double($tracks) * ($end - $start)}] $tracks]
}

set failures {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "no layer $layer_name"
  }
  set horizontal($layer_name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set pattern($layer_name) [track_pattern $layer]
  lassign [grid_occupancy $layer] straps occupancy($layer_name)
  if {$straps == 0} {
    fail "no $layer_name straps on [join $supply_nets { or }]"
  }
  lassign [taken_in $occupancy($layer_name) $pattern($layer_name) $core $horizontal($layer_name)] taken capacity tracks
  set share($layer_name) [expr {100.0 * $taken / $capacity}]
  puts [format "%-3s grid          %5.1f %% of %d tracks over the core, %d straps (limit %.0f %%)" \
    $layer_name $share($layer_name) $tracks $straps $share_limit]
  if {$share($layer_name) > $share_limit} {
    lappend failures [format "grid takes %.1f %% of the %s tracks" $share($layer_name) $layer_name]
  }
}

# ----------------------------------------------------------------------
# M6 signals over the macros
# ----------------------------------------------------------------------

set m6 [$tech findLayer M6]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macros in $odb_file"
}

# M6 rectangles of signal nets: routed wire segments, else guides
proc signal_boxes {layer} {
  set boxes {}
  set wired 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  if {$wired > 0} {
    return [list "routed wires ($wired nets)" $boxes]
  }
  set guided 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] > 0} {
      incr guided
    }
    foreach guide $guides {
      if {[$guide getLayer] eq $layer} {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$guided > 0} {
    return [list "global-route guides ($guided nets)" $boxes]
  }
  fail "no signal routing in $::odb_file, neither wires nor guides"
}

lassign [signal_boxes $m6] source boxes
puts "M6 over macros  from $source"

set total_signal   0.0
set total_grid     0.0
set total_capacity 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set signal 0
  foreach rect $boxes {
    lassign $rect x0 y0 x1 y1
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set signal [expr {$signal + max($dx, $dy)}]
    }
  }
  lassign [taken_in $occupancy(M6) $pattern(M6) $box $horizontal(M6)] grid capacity tracks
  set total_signal   [expr {$total_signal + $signal}]
  set total_grid     [expr {$total_grid + $grid}]
  set total_capacity [expr {$total_capacity + $capacity}]
  puts [format "  %-36s signals %8.1f um  grid %5.1f %%  grid and signals %5.1f %%" \
    [$inst getName] [expr {double($signal) / $dbu}] \
    [expr {100.0 * $grid / $capacity}] [expr {100.0 * ($grid + $signal) / $capacity}]]
}
set macro_share [expr {100.0 * ($total_grid + $total_signal) / $total_capacity}]
puts [format "M6 over macros  signals %.1f um, grid %.1f %%, grid and signals %.1f %% of %.0f um of track" \
  [expr {$total_signal / $dbu}] [expr {100.0 * $total_grid / $total_capacity}] $macro_share \
  [expr {$total_capacity / $dbu}]]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts [format "PASS  grid_share: grid takes %.1f %% of M6 and %.1f %% of M7; M6 over macros %.1f %% with signals" \
  $share(M6) $share(M7) $macro_share]
