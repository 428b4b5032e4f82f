# ----------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_stage $pnr_dir/8_fill.odb
set_routing
set_repair_cells

set block   [ord::get_db_block]
set reports $pnr_dir/reports

foreach corner {ss ff} {
  read_spef -corner $corner $pnr_dir/8_fill.spef
}
report_corner_slack $reports/eco_before.rpt

proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
set setup_slack [worst max ss]
set hold_slack  [worst min ff]

# Clock pins whose slew at SS is above the limit that keeps them under
# the kit's 60 ps at TT. The tree builder hangs a few sinks, the clock
# gates among them, on upper nets with long wires.
set clock_slew_limit_ss 60.0
proc slow_clock_pins {limit} {
  set slow {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend slow [list [sta::sta_to_db_pin $pin] $slew [get_full_name $pin]]
    }
  }
  return $slow
}
set slow_clock_pins [slow_clock_pins $clock_slew_limit_ss]
puts "ECO: [llength $slow_clock_pins] clock pins above $clock_slew_limit_ss ps at SS"

# ----------------------------------------------------------------------
# Threshold-voltage round
# ----------------------------------------------------------------------

# Small hold misses are mended first without new cells or wires: a data
# path cell of a missing endpoint takes the next slower threshold voltage
# (SLVT to LVT, LVT to RVT), whose cells have the same outline and pins,
# so the route stays as it is. A swap that takes setup at SS below 20 ps
# is undone. New cells are left to the repair round below.
proc slower_master {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      set slower [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
      if {$slower ne "NULL"} {
        return $slower
      }
    }
  }
  return ""
}

set swapped 0
set tried [dict create]
for {set round 0} {$round < 8 && $hold_slack < 0} {incr round} {
  set paths [find_timing_paths -path_delay min -corner ff -slack_max 0.0 \
               -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  set changed 0
  foreach path $paths {
    # The data path's cells from the endpoint back, registers and clock
    # cells aside
    set candidates {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} $master]} {
        continue
      }
      lappend candidates $inst
    }
    foreach inst $candidates {
      set name [$inst getName]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set old [$inst getMaster]
      set new [slower_master [$old getName]]
      if {$new eq ""} {
        continue
      }
      $inst swapMaster $new
      if {[worst max ss] < 20.0} {
        $inst swapMaster $old
        continue
      }
      puts "ECO: $name [$old getName] -> [$new getName]"
      incr swapped
      incr changed
      break
    }
  }
  set hold_slack [worst min ff]
  if {$changed == 0} {
    break
  }
}
set setup_slack [worst max ss]
puts [format "ECO: %d cells swapped to a slower threshold; setup %.1f ps, hold %.1f ps" \
  $swapped $setup_slack $hold_slack]

# ----------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------

# Only a routed database with a violation is changed. The round repairs
# on the extracted parasitics, moves only new and resized cells, and
# reroutes the nets whose pins changed.
if {$setup_slack < 0 || $hold_slack < 0 || [llength $slow_clock_pins] > 0} {
  puts [format "ECO: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # Each slow clock pin gets a buffer of its own beside it, on the net
  # that drove it
  set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set count 0
  foreach entry $slow_clock_pins {
    lassign $entry iterm slew pin_name
    set net  [$iterm getNet]
    set inst [$iterm getInst]
    set name "eco_clkbuf_$count"
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $new_net
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "ECO: %s at %.1f ps gets %s" $pin_name $slew $name]
    incr count
  }
  global_connect
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 3 -repair_tns 100
  }
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10

  # New cells keep a site free on each side, so that no unchanged cell
  # gets a neighbour pattern that the first route never had to access
  set new_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    } elseif {![dict exists $before [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  }
  detailed_placement
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets of new, resized and moved cells are rerouted. So are the nets of
  # every cell within 2 um of them: a routed neighbour's wires can leave
  # an untouched pin beside a new cell without an access point, which
  # stops the router (DRT-1231).
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    lappend changed $inst
  }
  set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set reroute $changed
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend reroute $inst
        break
      }
    }
  }
  set touched [dict create]
  foreach inst $reroute {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $changed] cells changed, [dict size $touched] nets to reroute"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # A pin left without an access point stops the router (DRT-1231). In
  # pnr-05, pnr-06 and pnr-07 it came on untouched scan pins, and the
  # fallback route from the kept guides ended with 104 and 121 markers.
  # The ECO then keeps the filled database as it is and reports the
  # misses it could not mend.
  if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set status [open $reports/eco_status.rpt w]
    puts $status [format "ECO route stopped with DRT-1231; final.odb is 8_fill.odb unchanged, with setup %.1f ps at SS and hold %.1f ps at FF" \
      $setup_slack $hold_slack]
    close $status
    puts "ECO: route stopped with DRT-1231; the filled database stands as final.odb"
    file copy -force $pnr_dir/8_fill.odb $pnr_dir/final.odb
    exit 0
  }
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
  }
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
} else {
  puts [format "No ECO needed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

write_db $pnr_dir/final.odb
