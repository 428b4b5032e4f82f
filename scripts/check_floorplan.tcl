# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

# Usage: CHECK_ODB=build/pnr/3_place.odb [CHECK_FLOORPLAN_ODB=...]
#        openroad -exit check_floorplan.tcl
# Prints every miss and exits with 1 on any.
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow pnr scan_chains.tcl]

set misses 0
proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}
proc pass {text} {
  puts "ok    $text"
}

set placed_odb $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(CHECK_FLOORPLAN_ODB)
} else {
  set floorplan_odb [file join [file dirname $placed_odb] 1_floorplan.odb]
}
foreach file [list $placed_odb $floorplan_odb] {
  if {![file exists $file]} {
    puts "MISS  no database $file"
    exit 1
  }
}
read_db $placed_odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# The ceiling after placement leaves room for the clock tree and hold
# buffers within what the router can take.
set target_utilization  56.0
set utilization_band     2.0
set placed_ceiling      70.0
set min_corridor        40.0
set min_gap             14.0
set min_row             14.0
set halo                 1.08
set top_layer           M7

# Wrapper, master, orientation
set macro_table {
  u_offset_store.u_offsets fakeram7_2048x39 R0
  u_box1.u_raw0            fakeram_256x64   MY
  u_box1.u_raw1            fakeram_256x64   MY
  u_box1.u_raw2            fakeram_256x64   MY
  u_box1.u_raw3            fakeram_256x64   MY
  u_box1.u_raw4            fakeram_256x64   R0
  u_box1.u_colsq           fakeram_256x128  R0
  u_stats.u_colstat0       fakeram_256x128  MY
  u_stats.u_rowstat        fakeram_256x128  MY
  u_stats.u_colstat1       fakeram_256x128  R0
  u_box2.u_coef0           fakeram_256x128  MY
  u_box2.u_coef1           fakeram_256x128  MY
  u_box2.u_coef2           fakeram_256x128  R0
  u_box2.u_coef3           fakeram_256x128  R0
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

proc utilization {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
set text [format "utilization at floorplan %.1f %% (target %.0f +- %.0f)" \
  $floorplan_utilization $target_utilization $utilization_band]
if {abs($floorplan_utilization - $target_utilization) > $utilization_band} {
  miss $text
} else {
  pass $text
}

set placed_utilization [utilization $block]
set text [format "utilization after placement %.1f %% (at most %.0f)" $placed_utilization $placed_ceiling]
if {$placed_utilization > $placed_ceiling} {
  miss $text
} else {
  pass $text
}

set die_ratio [expr {double([$die dy]) / [$die dx]}]
set text [format "outline aspect ratio %.3f (1 to 1.3)" $die_ratio]
if {max($die_ratio, 1.0 / $die_ratio) > 1.3} {
  miss $text
} else {
  pass $text
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  miss "[llength $macros] macros, expected 14"
}

set grid [$tech getManufacturingGrid]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
array set wrapper_of {}

foreach {wrapper master orient} $macro_table {
  set found {}
  foreach inst $macros {
    if {[string map {/ .} [$inst getName]] eq "$wrapper.u_macro"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    miss "$wrapper: [llength $found] macros named $wrapper.u_macro"
    continue
  }
  set inst [lindex $found 0]
  set wrapper_of($inst) $wrapper
  set name $wrapper
  set box [$inst getBBox]

  if {[[$inst getMaster] getName] ne $master} {
    miss "$name is a [[$inst getMaster] getName], expected $master"
  }
  if {[$inst getOrient] ne $orient} {
    miss "$name orientation [$inst getOrient], expected $orient"
  }
  if {![$inst isFixed]} {
    miss "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    miss "$name origin off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_y [[$iterm getBBox] yCenter]
    if {($pin_y - $track_origin) % $track_step != 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    miss "$name has $off_track signal pins off the M4 tracks"
  }
  if {[$box yMin] - [$core yMin] < $min_corridor * $dbu} {
    miss "$name reaches into the south corridor (bottom at y [um [$box yMin]])"
  }
}

# Flush north, either at the core edge or the floorplan's stack gap of
# 0.48 um under another macro of its column
set stack_gap [expr {round(0.48 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set flush [expr {[$core yMax] - [$box yMax] < $track_step}]
  foreach other $macros {
    set above [$other getBBox]
    if {$other ne $inst && [$above yMin] - [$box yMax] == $stack_gap
        && [$above xMin] == [$box xMin] && [$above xMax] == [$box xMax]} {
      set flush 1
    }
  }
  if {!$flush} {
    miss "[$inst getName] is not flush with the north edge or its column"
  }
}

# Overlaps and gaps between facing macros
set pairs_checked 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set names "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    set x_gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set y_gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    incr pairs_checked
    if {$x_gap < 0 && $y_gap < 0} {
      miss "$names overlap"
    } elseif {$y_gap < 0 && $x_gap > 0 && $x_gap < $min_gap * $dbu} {
      miss "$names stand [um $x_gap] um apart in x"
    } elseif {$x_gap < 0 && $y_gap > 0 && $y_gap < $min_gap * $dbu && $y_gap != $stack_gap} {
      miss "$names stand [um $y_gap] um apart in y"
    }
  }
}
pass "macro table, orientation, grid, corridor, flush and $pairs_checked gaps checked"

# ----------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
set inside_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_dbu && [$box xMin] < [$keepout xMax] + $halo_dbu
        && [$box yMax] > [$keepout yMin] - $halo_dbu && [$box yMin] < [$keepout yMax] + $halo_dbu} {
      incr inside_halo
      if {$inside_halo <= 5} {
        miss "[$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$inside_halo > 5} {
  miss "[expr {$inside_halo - 5}] more cells inside macro keep-outs"
}

set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $min_row * $dbu} {
    incr short_rows
  }
}
if {$short_rows > 0} {
  miss "$short_rows rows narrower than $min_row um"
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  miss "$unplaced instances not placed"
}
pass "keep-outs, rows and placement status checked"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set coef_b_bottom [$core yMax]
foreach inst $macros {
  if {[[$inst getBBox] xMax] == [$core xMax]} {
    set coef_b_bottom [expr {min($coef_b_bottom, [[$inst getBBox] yMin])}]
  }
}
set entry_x [expr {[$core xMin] + 100.0 / 205.0 * [$core dx]}]

proc side {box} {
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return none
}

set pin_misses 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    miss "port $name has [llength $bpins] pins"
    incr pin_misses
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set actual [side $box]
  switch -glob -- $name {
    pix_* - ofs_*                          { set wanted west }
    base_* - det_*                         { set wanted east }
    axil_* - irq - *_clk - *_rst_n         { set wanted south }
    scan_* - test_mode                     { set wanted north }
    default                                { set wanted unknown }
  }
  if {$actual ne $wanted} {
    miss "port $name on the $actual edge, expected $wanted"
    incr pin_misses
  }
  if {$layer ni {M4 M5 M6 M7}} {
    miss "port $name on $layer"
    incr pin_misses
  }
  if {$wanted eq "east" && [$box yMax] > $coef_b_bottom} {
    miss "port $name above the bottom of the east column"
    incr pin_misses
  }
  if {$wanted eq "north"} {
    foreach inst $macros {
      set macro [$inst getBBox]
      if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]} {
        miss "port $name ends on top of [$inst getName], not a channel"
        incr pin_misses
      }
    }
  }
  if {$name eq "core_clk" && abs([$box xCenter] - $entry_x) > 10 * $dbu} {
    miss "core_clk enters at x [um [expr {[$box xCenter] - [$core xMin]}]] of the core, expected about 100"
    incr pin_misses
  }
}
if {$pin_misses == 0} {
  pass "$signal_ports ports on their edges"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set scan_flops {}
set synchronizers 0
foreach inst [$block getInsts] {
  if {[is_synchronizer $inst] && [[$inst getMaster] isSequential]} {
    incr synchronizers
    if {[is_scan_flop $inst]} {
      miss "synchronizer flop [$inst getName] is a scan flop"
    }
  } elseif {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]
            && ![[$inst getMaster] isBlock]} {
    miss "flop [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  }
}
if {$synchronizers != 4} {
  miss "$synchronizers reset synchronizer flops, expected 4"
}

if {[$block findInst scan_si_tie] ne "NULL"} {
  puts "note  scan chains not stitched yet ([llength $scan_flops] scan flops on the temporary tie)"
} else {
  set in_chain [dict create]
  set chain_misses 0
  for {set i 0} {$i < 16} {incr i} {
    if {[catch {trace_chain $block $i} chain]} {
      miss $chain
      incr chain_misses
      continue
    }
    set clocks {}
    foreach inst $chain {
      if {[dict exists $in_chain [$inst getName]]} {
        miss "[$inst getName] in chains [dict get $in_chain [$inst getName]] and $i"
        incr chain_misses
      }
      dict set in_chain [$inst getName] $i
      if {[is_synchronizer $inst]} {
        miss "chain $i holds synchronizer flop [$inst getName]"
        incr chain_misses
      }
      lappend clocks [clock_root [$inst findITerm CLK]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      miss "chain $i mixes clocks $clocks"
      incr chain_misses
    }
    puts [format "      chain %2d  %-9s %5d flops" $i [join $clocks ,] [llength $chain]]
  }
  set outside [expr {[llength $scan_flops] - [dict size $in_chain]}]
  if {$outside != 0} {
    miss "$outside scan flops in no chain"
    incr chain_misses
  }
  if {$chain_misses == 0} {
    pass "16 chains hold all [llength $scan_flops] scan flops, one clock each"
  }
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set layer_misses 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
    miss "technology has routing layer [$layer getName] above $top_layer"
    incr layer_misses
  }
}
foreach file [glob -nocomplain [file join $script_dir .. flow pnr *.tcl]] {
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {\m(M8|M9|V7|V8|Pad)\M} $line]} {
      miss "[file tail $file]:$number names a layer above $top_layer"
      incr layer_misses
    }
    if {[regexp {set_routing_layers.*-(signal|clock)\s+M\d+-M(\d+)} $line -> kind top]
        && $top > 7} {
      miss "[file tail $file]:$number routes $kind up to M$top"
      incr layer_misses
    }
  }
  close $channel
}
if {$layer_misses == 0} {
  pass "no routing layer above $top_layer in the technology or the flow"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
