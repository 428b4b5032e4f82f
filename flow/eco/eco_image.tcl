# ----------------------------------------------------------------------
# eco_image.tcl
# Layout picture with the ECO's cells marked
# ----------------------------------------------------------------------

# Usage: IMAGE_ODB=eco.odb IMAGE_FROZEN=frozen_cells.txt IMAGE_PNG=out.png
#        openroad -exit eco_image.tcl
# The GUI's highlights are not drawn without a display, so the picture is
# painted from the database: macros dark, frozen cells light, ECO cells
# red and enlarged to three pixels at least.
source [file join [file dirname [info script]] .. pnr congestion_map.tcl]
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scale 3.0

set frozen [dict create]
set in [open $::env(IMAGE_FROZEN)]
while {[gets $in line] >= 0} {
  dict set frozen [lindex [split $line] 0] 1
}
close $in

set die    [$block getDieArea]
set width  [expr {int(ceil([$die dx] * $scale / $dbu))}]
set height [expr {int(ceil([$die dy] * $scale / $dbu))}]
set white  [binary format ccc -1 -1 -1]
set pixels [lrepeat $height [lrepeat $width $white]]

proc paint {box colour grow} {
  global pixels width height scale dbu
  set x0 [expr {max(0, int([$box xMin] * $scale / $dbu) - $grow)}]
  set x1 [expr {min($width - 1, int([$box xMax] * $scale / $dbu) + $grow)}]
  set y0 [expr {max(0, int([$box yMin] * $scale / $dbu) - $grow)}]
  set y1 [expr {min($height - 1, int([$box yMax] * $scale / $dbu) + $grow)}]
  for {set y $y0} {$y <= $y1} {incr y} {
    set row [expr {$height - 1 - $y}]
    for {set x $x0} {$x <= $x1} {incr x} {
      lset pixels $row $x $colour
    }
  }
}

set macro  [binary format ccc 90 90 110]
set cell   [binary format ccc -56 -56 -56]
set marked [binary format ccc -36 30 30]
set new {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    paint [$inst getBBox] $macro 0
  } elseif {[dict exists $frozen [$inst getName]]} {
    paint [$inst getBBox] $cell 0
  } else {
    lappend new $inst
  }
}
if {[llength $new] == 0} {
  error "no ECO cell found in $::env(IMAGE_ODB)"
}
foreach inst $new {
  paint [$inst getBBox] $marked 1
}

write_png $::env(IMAGE_PNG) $width $height [lmap row $pixels {join $row ""}]
puts "eco_image: [llength $new] cells marked in $::env(IMAGE_PNG)"
