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

# ----------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------

# Only a routed database with a violation is changed. The round repairs
# on the extracted parasitics, moves only new and resized cells, and
# reroutes the nets whose pins changed.
if {$setup_slack < 0 || $hold_slack < 0} {
  puts [format "ECO: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 3 -repair_tns 100
  }
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10

  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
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
  puts "ECO: [dict size $touched] nets to reroute"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
  }
  filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose
} else {
  puts [format "No ECO needed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

write_db $pnr_dir/final.odb
