# ----------------------------------------------------------------------
# check_macros.tcl
# Legal macro placement in the planned columns
# ----------------------------------------------------------------------

# Usage: CHECK_ODB=build/pnr/3_2_scan_stitch.odb [CHECK_FLOORPLAN_ODB=...]
#        openroad -exit check_macros.tcl
set title "check_macros"

set misses 0
proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}

proc give_up {text} {
  puts "FAIL  $::title: $text"
  exit 1
}

set placed_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(CHECK_FLOORPLAN_ODB)
} else {
  set floorplan_odb [file join [file dirname $placed_odb] 1_floorplan.odb]
}
foreach file [list $placed_odb $floorplan_odb] {
  if {$file eq "" || ![file exists $file]} {
    give_up "no database '$file'"
  }
}
try {
  read_db $placed_odb

  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set grid  [$tech getManufacturingGrid]
  if {$grid <= 0} {
    give_up "the technology has no manufacturing grid"
  }

  proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }

# ----------------------------------------------------------------------
# Column plan
# ----------------------------------------------------------------------

  # Columns from west to east, macros from north to south, each column with
  # the planned width in um of the channel west of it (0 where it abuts)
  set columns {
    offset  22.00  {u_offset_store.u_offsets}
    raw_a    0.00  {u_box1.u_raw0 u_box1.u_raw1 u_box1.u_raw2 u_box1.u_raw3}
    raw_b   24.00  {u_box1.u_raw4 u_box1.u_colsq}
    stat_a   0.00  {u_stats.u_colstat0 u_stats.u_rowstat}
    stat_b  16.00  {u_stats.u_colstat1}
    coef_a   0.00  {u_box2.u_coef0 u_box2.u_coef1}
    coef_b  22.35  {u_box2.u_coef2 u_box2.u_coef3}
  }

  # Channels keep one scale within a few sites of rounding, and the last
  # column stands flush with the east edge of the core.
  set site_slack   [expr {round(4 * 0.054 * $dbu)}]
  set min_channel  [expr {round(16.0 * $dbu)}]

  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  if {$m4_grid eq "NULL"} {
    give_up "no M4 track grid"
  }
  lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  array set planned {}
  foreach {column channel wrappers} $columns {
    foreach wrapper $wrappers {
      set planned($wrapper) $column
    }
  }
  if {[llength $macros] != [array size planned]} {
    miss "[llength $macros] macros, the plan has [array size planned]"
  }

  proc find_macro {wrapper} {
    foreach inst $::macros {
      if {[string map {/ .} [$inst getName]] eq "$wrapper.u_macro"} {
        return $inst
      }
    }
    return ""
  }

  foreach inst $macros {
    set wrapper [regsub {\.u_macro$} [string map {/ .} [$inst getName]] ""]
    if {![info exists planned($wrapper)]} {
      miss "[$inst getName] is in no planned column"
    }
  }

# ----------------------------------------------------------------------
# Each macro
# ----------------------------------------------------------------------

  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      miss "$name at x [um [$box xMin]] .. [um [$box xMax]], y [um [$box yMin]] .. [um [$box yMax]] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      miss "$name origin ([um $x], [um $y]) is off the [um $grid] um manufacturing grid"
    }
  }

  set pairs 0
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {max([$a xMin], [$b xMin]) < min([$a xMax], [$b xMax])
          && max([$a yMin], [$b yMin]) < min([$a yMax], [$b yMax])} {
        miss "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
      incr pairs
    }
  }

# ----------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------

  set west_edge [$core xMin]
  set scales {}
  foreach {column channel wrappers} $columns {
    set members {}
    foreach wrapper $wrappers {
      set inst [find_macro $wrapper]
      if {$inst eq ""} {
        miss "no macro $wrapper.u_macro for column $column"
      } else {
        lappend members $inst
      }
    }
    if {[llength $members] == 0} {
      continue
    }

    set places {}
    set x_min [$core xMax]
    set x_max [$core xMin]
    foreach inst $members {
      set box [$inst getBBox]
      lappend places "[$inst getName] at x [um [$box xMin]]"
      set x_min [expr {min($x_min, [$box xMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
    }
    foreach inst $members {
      if {[[$inst getBBox] xMin] != $x_min} {
        miss "column $column is split: [join $places {, }]"
        break
      }
    }

    set top [$core yMax]
    set stack_gap [expr {round(0.48 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach inst $members {
      set box [$inst getBBox]
      if {[$box yMax] > $top || $top - [$box yMax] >= $track_step} {
        miss "[$inst getName] top at y [um [$box yMax]] is not stacked in column $column below y [um $top]"
      }
      # The next macro of the column stands the floorplan's stack gap
      # lower, which keeps its obstruction off the top pin below
      set top [expr {[$box yMin] - $stack_gap}]
    }

    set gap [expr {$x_min - $west_edge}]
    if {$channel == 0} {
      if {$gap != 0} {
        miss "column $column at x [um $x_min] does not abut the column west of it at x [um $west_edge]"
      }
    } elseif {$gap < $min_channel} {
      miss "channel west of column $column is [um $gap] um wide, less than [um $min_channel]"
    } else {
      lappend scales $column $channel $gap
    }
    set west_edge $x_max
  }
  if {$west_edge != [$core xMax]} {
    miss "the east column ends at x [um $west_edge], not at the core edge [um [$core xMax]]"
  }

  # One scale for every channel, taken from their sum
  set gap_sum     0.0
  set planned_sum 0.0
  foreach {column channel gap} $scales {
    set gap_sum     [expr {$gap_sum + $gap}]
    set planned_sum [expr {$planned_sum + $channel * $dbu}]
  }
  set scale [expr {$planned_sum > 0 ? $gap_sum / $planned_sum : 0.0}]
  foreach {column channel gap} $scales {
    set expected [expr {$channel * $dbu * $scale}]
    if {abs($gap - $expected) > $site_slack} {
      miss [format "channel west of column %s is %s um wide, %.3f um planned at scale %.3f" \
        $column [um $gap] [expr {$expected / $dbu}] $scale]
    }
  }

# ----------------------------------------------------------------------
# Against the floorplan
# ----------------------------------------------------------------------

  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
  foreach inst $macros {
    set original [$floorplan_block findInst [$inst getName]]
    if {$original eq "NULL"} {
      miss "[$inst getName] is not in the floorplan"
      continue
    }
    set before [$original getBBox]
    set after  [$inst getBBox]
    if {[$original getOrigin] ne [$inst getOrigin] || [$original getOrient] ne [$inst getOrient]} {
      miss "[$inst getName] moved from ([um [$before xMin]], [um [$before yMin]]) [$original getOrient]\
        to ([um [$after xMin]], [um [$after yMin]]) [$inst getOrient] since the floorplan"
    }
  }

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

  if {$misses > 0} {
    puts "FAIL  $title: $misses misses"
    exit 1
  }
  puts [format "PASS  %s: %d macros fixed, inside the core, on grid, %d pairs apart, in %d columns at scale %.3f" \
    $title [llength $macros] $pairs [expr {[llength $columns] / 3}] $scale]
} on error {message} {
  puts "FAIL  $title: stopped, [lindex [split $message \n] 0]"
  exit 1
}
