# ----------------------------------------------------------------------
# check_outline.tcl
# Utilization, core aspect ratio and SLVT share
# ----------------------------------------------------------------------

# Usage: CHECK_ODB=build/pnr/final.odb [CHECK_FLOORPLAN_ODB=build/pnr/1_floorplan.odb]
#        openroad -exit -no_init -no_splash check_outline.tcl
# The floorplan utilization is judged only when CHECK_FLOORPLAN_ODB is given.

proc fail {text} {
  puts "FAIL  check_outline: $text"
  exit 1
}

# A Tcl error anywhere below must still end in a FAIL line, so the file
# sources itself once inside a catch.
if {![info exists ::check_outline_inner]} {
  set ::check_outline_inner 1
  if {[catch {source [info script]} message]} {
    fail "script error: $message"
  }
  exit 0
}

set floorplan_low   55.0
set floorplan_high  57.0
set aspect_limit     1.3
set slvt_limit      35.0

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  fail "no database given (CHECK_ODB)"
}
set databases [list final $::env(CHECK_ODB)]
if {[info exists ::env(CHECK_FLOORPLAN_ODB)] && $::env(CHECK_FLOORPLAN_ODB) ne ""} {
  lappend databases floorplan $::env(CHECK_FLOORPLAN_ODB)
}
foreach {stage file} $databases {
  if {![file isfile $file]} {
    fail "no database $file"
  }
}

# ----------------------------------------------------------------------
# Areas by class
# ----------------------------------------------------------------------

# Fill and decap are CORE SPACER in the kit. The name test also catches
# them where a library files them as plain CORE.
proc instance_class {master} {
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {[string match CORE* $type]} {
    return cell
  }
  return other
}

proc outline_figures {block} {
  set dbu  [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set area(cell)  0.0
  set area(tap)   0.0
  set area(macro) 0.0
  set area(fill)  0.0
  set count(cell) 0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [instance_class $master]
    if {$class eq "other"} {
      lappend others "[$inst getName] ([$master getType])"
      continue
    }
    set area($class) [expr {$area($class) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {$class eq "cell"} {
      incr count(cell)
    }
  }
  if {[llength $others] > 0} {
    fail "[llength $others] instances of no known class, first [lindex $others 0]"
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  if {$core_area <= 0.0} {
    fail "database has no core area"
  }
  return [dict create \
    core_width  [expr {[$core dx] / $dbu}] \
    core_height [expr {[$core dy] / $dbu}] \
    core_area   $core_area \
    cell_area   $area(cell) \
    tap_area    $area(tap) \
    macro_area  $area(macro) \
    fill_area   $area(fill) \
    cells       $count(cell) \
    with_taps   [expr {100.0 * ($area(cell) + $area(tap) + $area(macro)) / $core_area}] \
    cells_macros [expr {100.0 * ($area(cell) + $area(macro)) / $core_area}]]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set failures {}
foreach {stage file} $databases {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "cannot read $file: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$file holds no block"
  }
  set block [$chip getBlock]
  set figures($stage) [outline_figures $block]
  if {$stage eq "final"} {
    set final_block $block
  }

  puts "$stage database $file"
  dict with figures($stage) {
    puts [format "  Core                    %8.2f x %.2f um (%.1f um2)" $core_width $core_height $core_area]
    puts [format "  Standard cells          %8.1f um2 (%d cells)" $cell_area $cells]
    puts [format "  Taps                    %8.1f um2" $tap_area]
    puts [format "  Macros                  %8.1f um2" $macro_area]
    puts [format "  Fill and decap          %8.1f um2" $fill_area]
    puts [format "  Utilization             %8.2f %% (cells, taps and macros)" $with_taps]
    puts [format "  Cells and macros        %8.2f %%" $cells_macros]
  }
}

if {[info exists figures(floorplan)]} {
  set value [dict get $figures(floorplan) cells_macros]
  if {$value < $floorplan_low || $value > $floorplan_high} {
    lappend failures [format "floorplan utilization %.2f %% outside %.0f to %.0f %%" \
      $value $floorplan_low $floorplan_high]
  }
} else {
  puts "note  no floorplan database, so the floorplan utilization is not judged"
}

# ----------------------------------------------------------------------
# Aspect ratio
# ----------------------------------------------------------------------

set ratio [expr {[dict get $figures(final) core_height] / [dict get $figures(final) core_width]}]
puts [format "Aspect ratio              %8.3f (height over width, 1 to %.1f either way)" $ratio $aspect_limit]
if {max($ratio, 1.0 / $ratio) > $aspect_limit} {
  lappend failures [format "aspect ratio %.3f beyond %.1f" $ratio $aspect_limit]
}

# ----------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------

set vt_count(L)  0
set vt_count(R)  0
set vt_count(SL) 0
set vt_area(L)   0.0
set vt_area(R)   0.0
set vt_area(SL)  0.0
set unknown {}
foreach inst [$final_block getInsts] {
  set master [$inst getMaster]
  if {[instance_class $master] ne "cell"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  incr vt_count($vt)
  set vt_area($vt) [expr {$vt_area($vt) + [$master getWidth] * double([$master getHeight])}]
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] standard cells of no known Vt, first [lindex $unknown 0]"
}
set cells [expr {$vt_count(L) + $vt_count(R) + $vt_count(SL)}]
if {$cells == 0} {
  fail "no standard cells in [dict get $databases final]"
}
set total_area [expr {$vt_area(L) + $vt_area(R) + $vt_area(SL)}]
foreach {vt label} {L LVT R RVT SL SLVT} {
  puts [format "%-4s share                %8.2f %% of cells, %.2f %% of cell area" $label \
    [expr {100.0 * $vt_count($vt) / $cells}] [expr {100.0 * $vt_area($vt) / $total_area}]]
}
set slvt_share [expr {100.0 * $vt_count(SL) / $cells}]
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT share %.2f %% above %.0f %%" $slvt_share $slvt_limit]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts [format "PASS  check_outline: aspect ratio %.3f, SLVT %.2f %%%s" $ratio $slvt_share \
  [expr {[info exists figures(floorplan)] \
    ? [format ", floorplan utilization %.2f %%" [dict get $figures(floorplan) cells_macros]] : ""}]]
