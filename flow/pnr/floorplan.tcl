# ----------------------------------------------------------------------
# floorplan.tcl
# Core outline, macro columns, pins and taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design nuc_engine
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Zones from west to east, channel widths as planned for a 205 um core
set zones {
  interface   channel 22.00
  offset      column  {u_offset_store.u_offsets}
  raw_a       column  {u_box1.u_raw0 u_box1.u_raw1 u_box1.u_raw2 u_box1.u_raw3}
  first_box   channel 24.00
  raw_b       column  {u_box1.u_raw4 u_box1.u_colsq}
  stat_a      column  {u_stats.u_colstat0 u_stats.u_rowstat}
  statistics  channel 16.00
  stat_b      column  {u_stats.u_colstat1}
  coef_a      column  {u_box2.u_coef0 u_box2.u_coef1}
  second_box  channel 22.35
  coef_b      column  {u_box2.u_coef2 u_box2.u_coef3}
}
array set orientation {
  offset R0  raw_a MY  raw_b R0  stat_a MY  stat_b R0  coef_a MY  coef_b R0
}
array set wrapper_master {
  u_offsets fakeram7_2048x39
  u_raw     fakeram_256x64
  u_colsq   fakeram_256x128
  u_colstat fakeram_256x128
  u_rowstat fakeram_256x128
  u_coef    fakeram_256x128
}

set utilization  0.56
set aspect       [expr {212.0 / 205.0}]
set site_width   0.054
set row_height   0.270
set core_margin  2.16
set min_channel  16.0
set min_corridor 40.0

# RTL freeze: the outline is derived once, from the standard-cell area of
# the frozen netlist at 56% utilization, and held from then on. A netlist
# whose cell area strays more than 2% from the frozen figure stops here,
# since the outline would then no longer give the planned utilization.
set frozen_cell_area   7463.166659999938
set frozen_core_width  210.276
set frozen_core_height 218.160
if {abs($cell_area - $frozen_cell_area) > 0.02 * $frozen_cell_area} {
  error [format "cell area %.1f um2 is more than 2%% from the frozen %.1f um2: derive the outline again" \
    $cell_area $frozen_cell_area]
}
set target_area [expr {($frozen_cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($target_area / $aspect)}]

set column_width  0.0
set column_height 0.0
set channel_plan  0.0
foreach {zone kind value} $zones {
  if {$kind eq "channel"} {
    set channel_plan [expr {$channel_plan + $value}]
  }
}

# Macro masters by wrapper instance and master name
proc find_macro {wrapper} {
  regexp {u_[a-z]+} [lindex [split $wrapper .] end] key
  set master_name $::wrapper_master($key)
  set pattern "^[string map {. {[./]}} $wrapper]\[./\]u_macro\$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $wrapper ($master_name): [llength $found] matches"
  }
  return [lindex $found 0]
}

array set column_macros {}
foreach {zone kind value} $zones {
  if {$kind eq "column"} {
    set width 0.0
    foreach wrapper $value {
      set inst [find_macro $wrapper]
      lappend column_macros($zone) $inst
      set width [expr {max($width, double([[$inst getMaster] getWidth]) / $dbu)}]
    }
    set zone_width($zone) $width
    set height 0.0
    foreach inst $column_macros($zone) {
      set height [expr {$height + double([[$inst getMaster] getHeight]) / $dbu}]
    }
    set column_height [expr {max($column_height, $height)}]
    set column_width [expr {$column_width + $width}]
  }
}

# Channels keep their planned proportions and never fall below the
# width that leaves 14 um rows inside the halos.
set channel_scale [expr {($core_width - $column_width) / $channel_plan}]
foreach {zone kind value} $zones {
  if {$kind eq "channel"} {
    set channel_scale [expr {max($channel_scale, $min_channel / $value)}]
  }
}
set core_width  [expr {$column_width + $channel_scale * $channel_plan}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {max($target_area / $core_width, $core_width, $column_height + $min_corridor)}]
set row_block   [expr {8 * $row_height}]
set core_height [expr {ceil($core_height / $row_block) * $row_block}]

if {abs($core_width - $frozen_core_width) > 0.001 || abs($core_height - $frozen_core_height) > 0.001} {
  error [format "derived core %.3f x %.3f um is not the frozen %.3f x %.3f um" \
    $core_width $core_height $frozen_core_width $frozen_core_height]
}

puts [format "Cell area        %10.1f um2" $cell_area]
puts [format "Macro area       %10.1f um2" $macro_area]
puts [format "Core             %10.2f x %.2f um" $core_width $core_height]
puts [format "Channel scale    %10.3f" $channel_scale]
puts [format "Aspect ratio     %10.3f" [expr {$core_height / $core_width}]]
if {$core_height / $core_width > 1.3 || $core_width / $core_height > 1.3} {
  error "aspect ratio outside 1:1 to 1.3:1"
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# ----------------------------------------------------------------------
# Routing tracks (M1 to M7)
# ----------------------------------------------------------------------

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# ----------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step

# Lowest origin at or below y whose M4 signal pins sit on tracks. The
# 2048x39 is 166.6 um tall, not a whole number of M4 pitches, so its top
# stays 8 nm below the core edge while the 256-word macros sit flush.
proc on_track_y {inst y} {
  set pin_offset ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set origin [expr {$y + $pin_offset - $::track_origin}]
  set origin [expr {$origin - $origin % $::track_step}]
  return [expr {$origin + $::track_origin - $pin_offset}]
}

# Macros stacked in a column stand 0.48 um apart. Abutted, the wire into
# the top signal pin of the lower macro (rdata[0], at its top edge) came
# within M4 spacing of the upper macro's obstruction, and detailed route
# ended with one such marker at each of the seven joints (pnr-05). The gap
# is inside the 1.08 um row halo, so it gets no rows.
set stack_gap [expr {round(0.48 * $dbu)}]

set x_core_ux [expr {round($core_ux * $dbu)}]
set y_top     [expr {round($core_uy * $dbu)}]
set x         [expr {round($core_lx * $dbu)}]
set site      [expr {round($site_width * $dbu)}]
set previous  channel
set zone_list {}
foreach {zone kind value} $zones {
  lappend zone_list $zone
}
foreach {zone kind value} $zones {
  if {$kind eq "channel"} {
    set x [expr {$x + round($value * $channel_scale * $dbu)}]
    set previous channel
    continue
  }
  set width [expr {round($zone_width($zone) * $dbu)}]
  if {$zone eq [lindex $zone_list end]} {
    # The last column stands flush with the east edge.
    set x [expr {$x_core_ux - $width}]
  } elseif {$previous eq "channel"} {
    set x [expr {$core_lx * $dbu + round(($x - $core_lx * $dbu) / double($site)) * $site}]
  }
  set y $y_top
  foreach inst $column_macros($zone) {
    set height [[$inst getMaster] getHeight]
    set y_macro [on_track_y $inst [expr {$y - $height}]]
    place_macro -macro_name [$inst getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y_macro) / $dbu}]] \
      -orientation $orientation($zone) -exact
    set box [$inst getBBox]
    puts [format "%-12s %-34s %-3s x %8.3f .. %8.3f  y %8.3f .. %8.3f" $zone [$inst getName] \
      $orientation($zone) [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set y [expr {[$box yMin] - $stack_gap}]
  }
  set x [expr {$x + $width}]
  set previous column
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] was not placed by the column table"
  }
}

# ----------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------

# Rows are cut 1.08 um around every macro, which keeps cells off the pin
# edges, and strips narrower than 14 um are dropped because they get no tap.
set halo 1.08
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 14

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Clocks and resets enter the corridor at about x 100
set entry_x [expr {$core_lx + 100.0 / 205.0 * $core_width}]
set entry_pins {
  core_rst_n -1.92
  core_clk    0.0
  cfg_clk     1.92
  cfg_rst_n   3.84
}
foreach {pin offset} $entry_pins {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$entry_x + $offset}] 0] \
    -pin_size {0.024 0.48} -force_to_die_boundary
}

source [file join [file dirname [info script]] pin_constraints.tcl]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3.0 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Utilization      %10.1f %% (cells and macros over core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "With taps        %10.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

write_db $pnr_dir/1_floorplan.odb
