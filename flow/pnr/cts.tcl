# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock taps and post-tree repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_stage $pnr_dir/3_place.odb 0
set_routing
set_repair_cells

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $pnr_dir/reports

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# Synthesis leaves one TIELO for every constant input, 1,500 loads across
# the die. A tie cell beside each load keeps that net out of repair.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# A buffer at every switching port, which the sign-off's electrical check
# asks for (pnr-06: 22 ports met logic directly). Clock ports are left to
# the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# ----------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ----------------------------------------------------------------------

# Left on their nets, the fakerams would get a macro tree of their own,
# clocked well before the registers around them. They are taken off here
# and hung on the nearest leaf of their own clock's register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend macro_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $macro_clocks]"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# Built at SS with M5 wire estimates. Both clocks enter at the middle of
# the south edge, and the levels behind the six clock gates are balanced
# with the free branches. Long branches are buffered by the tree builder
# every 60 um, so that it balances them: a buffer added afterwards by
# clock net repair left 240 registers 80 ps late.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -distance_between_buffers 60

# ----------------------------------------------------------------------
# Root buffer at the core_clk port
# ----------------------------------------------------------------------

# The port's driver, a BUFx2 in the constraints, drove the wire to the
# two roots in the die's middle: 82.3 ps at SS in pnr-09, in every
# register's insertion delay. A BUFx16f right at the pin takes that
# wire over.
set core_port [$block findBTerm core_clk]
set core_port_net [$core_port getNet]
set port_box [[lindex [$core_port getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_port_core_clk]
set root_net [odb::dbNet_create $block clknet_port_core_clk]
$root_net setSigType CLOCK
foreach iterm [$core_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root_buffer findITerm A] connect $core_port_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {[$port_box yMax] + round(2.0 * [$block getDbUnitsPerMicron])}]
$root_buffer setPlacementStatus PLACED

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDFH* $name] || [string match DFFH* $name]}]
}

# Nets below a clock net that feed registers, through tree buffers and
# inverters but not through clock gates
proc leaf_nets {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      set has_register 1
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$has_register} {
    lappend leaves $net
  }
  return $leaves
}

# Nets in name order, each once. Sorted by their handles, which follow
# memory addresses, the leaves came in another order on a rerun, which
# broke ties in the nearest-leaf searches and turned two cells.
proc by_name {nets} {
  set named {}
  foreach net $nets {
    lappend named [list [$net getName] $net]
  }
  return [lmap entry [lsort -unique -index 0 $named] {lindex $entry 1}]
}

# Distance from a point to the nearest register on a leaf net
proc leaf_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# The leaf among leaves nearest a point, and its distance: the first one
# wins a tie, and an empty list gives an empty leaf
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set distance [leaf_distance $leaf $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# The database escapes the brackets of a net name and the timer may not
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Register clock arrivals at SS by leaf net
proc leaf_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(SDFH|DFFH)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict lappend arrivals [plain_name [get_full_name [get_nets -of_objects $pin]]] \
      [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean_of_leaves {arrivals leaves} {
  set values {}
  foreach leaf $leaves {
    set name [plain_name [$leaf getName]]
    if {[dict exists $arrivals $name]} {
      lappend values {*}[dict get $arrivals $name]
    }
  }
  if {[llength $values] == 0} {
    error "no register arrivals below [[lindex $leaves 0] getName]"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A delay buffer behind the driver of a clock net, which keeps the driver
# and moves every load to a new net behind the buffer
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc insert_delay {net name x y} {
  set new_net [odb::dbNet_create $::block "${name}_net"]
  $new_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  set buffer [odb::dbInst_create $::block $::delay_master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------

# The tree builder hangs a few registers on a branch net, beside the tree
# buffers of the level below, so that they miss the leaf buffer that every
# other register has. In pnr-16 three of them (u_box2.phase_hot[0],
# u_stats.threshold[8], u_frame_ctrl.take) arrived 22 to 24 ps before the
# earliest leaf at SS. Each register on a net that also drives tree
# buffers moves to the nearest leaf below that net.
proc drives_tree_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set branch_registers [open $reports/clock_branch_registers.rpt w]
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![drives_tree_buffer $net]} {
    continue
  }
  set leaves [lsearch -all -inline -not -exact [by_name [leaf_nets $net]] $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_register $inst] || [llength $leaves] == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [nearest_leaf $leaves $x $y] best best_distance
    $iterm disconnect
    $iterm connect $best
    incr moved_registers
    puts $branch_registers [format "%-50s %-40s to %-40s %6.1f um" [$inst getName] [$net getName] \
      [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
close $branch_registers
puts "Registers moved from branch nets to leaves: $moved_registers"

# ----------------------------------------------------------------------
# Branch buffers beside their loads
# ----------------------------------------------------------------------

# The tree builder cannot place a branch buffer over a macro and
# legalises it into the next channel. In pnr-08 the two buffers that feed
# the 36 leaves of the west channel stood at x = 63.8 um, behind a macro
# column and 97 to 129 um of wire from their leaves; the west port
# registers arrived 60 ps after the mean, and the drop peaked at one of
# those buffers. A branch buffer (not the root, not a leaf) whose loads
# have their centroid more than 40 um away moves to that centroid, when
# the centroid lies outside every macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
# Deeper levels move first, so that a parent takes the centroid of its
# children where they end up (pnr-09 moved clkbuf_2_0_0_core_clk_regs on
# its children's old places).
set branch_reach [expr {round(40.0 * $dbu)}]
set branch_moves [open $reports/clock_branch_moves.rpt w]
set branch_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([1-9][0-9]*)_} [$inst getName] -> level]} {
    lappend branch_buffers [list $level $inst]
  }
}
foreach entry [lsort -integer -decreasing -index 0 $branch_buffers] {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set cx [expr {$sum_x / $loads}]
  set cy [expr {$sum_y / $loads}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($cx - $x) + abs($cy - $y)}]
  if {$distance <= $branch_reach || [in_macro $cx $cy]} {
    continue
  }
  $inst setLocation $cx $cy
  set line [format "%-40s %3d loads  (%.1f, %.1f) to (%.1f, %.1f), %.0f um" $name $loads \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {double($distance) / $dbu}]]
  puts "Clock branch: $line"
  puts $branch_moves $line
}
close $branch_moves
detailed_placement

# ----------------------------------------------------------------------
# Clock gates against the free branch
# ----------------------------------------------------------------------

# The tree builder balances the levels behind the six clock gates but not
# their delay, and the gated branches came out up to 40 ps before the
# free registers of core_clk (pnr-08). Each early gate gets delay buffers
# on its output until its registers' mean arrival is within half a
# buffer of the free registers' mean. Delaying the free registers and
# the other gates to the latest branch as well (pnr-10) brought the
# branch means within 8 ps but raised the register skew from 50.7 to
# 57.5 ps at the tree, so late gates are left as they are.
set_propagated_clock [all_clocks]
set core_net [[$block findBTerm core_clk] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
array set gate_delays {}
foreach gate $gates {
  set gate_delays([$gate getName]) 0
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set by_leaf   [leaf_arrivals]
  set free_mean [mean_of_leaves $by_leaf [leaf_nets $core_net]]
  set inserted  0
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    if {$free_mean - [mean_of_leaves $by_leaf [leaf_nets $gate_net]] < 12.0} {
      continue
    }
    set name [$gate getName]
    lassign [$gate getLocation] x y
    incr gate_delays($name)
    insert_delay $gate_net "clkdelay_$gate_delays($name)_[string map {. _ [ _ ] _} $name]" $x $y
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
set balance [open $reports/clock_gate_balance.rpt w]
puts $balance [format "%-40s %8s %10s %10s" "clock gate" buffers "gate (ps)" "free (ps)"]
estimate_parasitics -placement
set by_leaf   [leaf_arrivals]
set free_mean [mean_of_leaves $by_leaf [leaf_nets $core_net]]
foreach gate $gates {
  set name [$gate getName]
  puts $balance [format "%-40s %8d %10.1f %10.1f" $name $gate_delays($name) \
    [mean_of_leaves $by_leaf [leaf_nets [[$gate findITerm GCLK] getNet]]] $free_mean]
}
close $balance

# ----------------------------------------------------------------------
# Leaf groups against the mean
# ----------------------------------------------------------------------

# The tree builder balances levels, not delays: in pnr-17 the 20 leaves
# of core_clk_regs at the east edge arrived at 306 to 313 ps and those of
# the west at 317 to 328 ps, against a mean of 329 ps. The leaves are
# grouped by the buffer that drives their inputs, and a group that comes
# more than half a delay buffer before the mean of every core_clk
# register gets a delay buffer in front of that driver, beside it. Late
# groups are left as they are, as for the clock gates.
# A BUFx4 in front of a group's driver adds 21 to 27 ps at SS, and the
# limit is half of that. The target is the mean before any pad: with
# an 8 ps limit and a target taken again each round (pnr-20), each round
# of pads raised the mean, the next round padded groups that had been
# on target, and a group padded in the third round ended 36 ps after the
# first target and set the largest insertion delay of the routed tree.
# A pad also speeds the siblings of its group by a few ps, since its
# input is smaller than the driver's, so the rounds go on while a group
# is early.

# A delay buffer in front of a clock buffer's input, beside it
proc pad_tap {buffer name} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  set pad [odb::dbInst_create $::block $::delay_master $name]
  set pad_net [odb::dbNet_create $::block "${name}_net"]
  $pad_net setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $input connect $pad_net
  lassign [$buffer getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

proc core_leaf_nets {} {
  set leaves [leaf_nets $::core_net]
  foreach gate $::gates {
    lappend leaves {*}[leaf_nets [[$gate findITerm GCLK] getNet]]
  }
  return [by_name $leaves]
}
set group_pad_limit 13.0
set group_pads [dict create]
set group_log [open $reports/clock_group_balance.rpt w]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set by_leaf [leaf_arrivals]
  set leaves  [core_leaf_nets]
  if {$round == 0} {
    set target [mean_of_leaves $by_leaf $leaves]
  }
  set groups  [dict create]
  foreach leaf $leaves {
    set leaf_driver [net_driver $leaf]
    set input [$leaf_driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"
        || [catch {net_driver [$input getNet]} group_driver]
        || ![string match BUF* [[$group_driver getMaster] getName]]} {
      continue
    }
    dict lappend groups [$group_driver getName] $leaf
  }
  set padded 0
  dict for {driver_name group} $groups {
    set mean [mean_of_leaves $by_leaf $group]
    puts $group_log [format "round %d  %-44s %3d leaves %7.1f ps against %7.1f ps" \
      $round $driver_name [llength $group] $mean $target]
    if {$target - $mean <= $group_pad_limit} {
      continue
    }
    set driver [$block findInst $driver_name]
    dict incr group_pads $driver_name
    pad_tap $driver "clkdelay_group_[dict get $group_pads $driver_name]_[string map {. _ [ _ ] _} $driver_name]"
    incr padded
  }
  if {$padded == 0} {
    break
  }
}
close $group_log
puts "Leaf groups padded: [dict size $group_pads], delay buffers [tcl::mathop::+ 0 {*}[dict values $group_pads]]"

# ----------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its pin, which keeps the
# 25 fF clock pin off the register leaves. The tap is a BUFx12f: a BUFx8,
# as at the leaves, took 56 ps into the pin against 40 ps for a leaf into
# its 12 fF, so that every SRAM at the leaves' depth came late (pnr-16).
# A tap starts on the net above the nearest leaf of its own clock, at the
# leaves' depth, and stays there.
# The upper SRAMs of some columns have no register of their own clock
# within 80 um. Hung on a leaf's feed, such a tap drew a long wire from
# that net to the pin and came out 40 to 55 ps late (pnr-10), and moving
# its buffer halfway towards the feed's driver made it later still. An
# SRAM more than 40 um from its nearest leaf gets a second buffer, one
# level higher, beside the driver of the leaf's feed, which drives the
# long wire to the tap at the pin: two buffers, as many as a register
# has below that level. The feed moves up the tree below while the SRAM
# is clocked later than that clock's registers.
set tap_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set far_tap     [expr {round(40.0 * $dbu)}]
set tap_feeds  [dict create]
foreach entry $macro_clocks {
  lassign $entry inst net_name
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [nearest_leaf [by_name [leaf_nets [$block findNet $net_name]]] $pin_x $pin_y] \
    best best_distance
  if {$best eq ""} {
    error "no register leaf below $net_name for [$inst getName]"
  }

  set parent [[[net_driver $best] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $tap_master "clkbuf_sram_[$inst getName]"]
  set tap_net [odb::dbNet_create $block "clknet_sram_[$inst getName]"]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $pin connect $tap_net
  set upper ""
  if {$best_distance > $far_tap && ![catch {net_driver $parent} parent_driver]
      && [string match BUF* [[$parent_driver getMaster] getName]]} {
    set upper [odb::dbInst_create $block $feed_master "clkbuf_sram_feed_[$inst getName]"]
    set feed_net [odb::dbNet_create $block "clknet_sram_feed_[$inst getName]"]
    $feed_net setSigType CLOCK
    [$upper findITerm A] connect [[$parent_driver findITerm A] getNet]
    [$upper findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    lassign [$parent_driver getLocation] upper_x upper_y
    $upper setLocation $upper_x $upper_y
    $upper setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] connect $parent
  }
  set macro_box [$inst getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$pin_x + round(1.0 * $dbu)}]
  } else {
    set buffer_x [expr {$pin_x - round(2.0 * $dbu)}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  if {$upper ne ""} {
    set buffer $upper
  }
  dict set tap_feeds [$inst getName] [list $buffer $net_name [leaf_nets [$block findNet $net_name]] \
    [expr {double($best_distance) / $dbu}]]
}

estimate_parasitics -placement
set by_leaf [leaf_arrivals]
set tap_tolerance 15.0
set tap_last [dict create]
set tap_done [dict create]
set tap_log [open $reports/sram_clock_tap_moves.rpt w]
# The SRAMs' arrivals are read before a round changes anything: a net
# edited in the round has no parasitics until the next estimate, and an
# SRAM read after another's edit came out 44 ps off (pnr-18).
proc sram_arrivals {names} {
  set arrivals [dict create]
  foreach name $names {
    dict set arrivals $name [get_property [get_pins $name/clk] arrival_max_rise]
  }
  return $arrivals
}
for {set round 0} {$round < 8} {incr round} {
  set moved 0
  set sram_at [sram_arrivals [dict keys $tap_feeds]]
  dict for {name entry} $tap_feeds {
    lassign $entry buffer net_name leaves distance
    set target  [mean_of_leaves $by_leaf $leaves]
    set error   [expr {[dict get $sram_at $name] - $target}]
    set feed    [[$buffer findITerm A] getNet]
    set driver  [net_driver $feed]

    # A move that did not make the SRAM earlier is undone, and the tap
    # stays where it was. One that overshoots is kept: an early SRAM
    # gets delay buffers below, a late one has no remedy. Comparing the
    # distances to the target (pnr-17) left the feed of
    # u_stats.u_colstat1 one level down, 47 ps late, where one level up
    # it came 43 ps early.
    if {[dict exists $tap_last $name]} {
      lassign [dict get $tap_last $name] lower lower_error lower_x lower_y
      dict unset tap_last $name
      puts $tap_log [format "%-34s round %d  %-40s %+7.1f ps (from %+7.1f ps)" $name $round \
        [$feed getName] $error $lower_error]
      if {$error >= $lower_error} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $lower
        $buffer setLocation $lower_x $lower_y
        dict set tap_done $name 1
        incr moved
        continue
      }
    }
    # Only a feed moves up, and it moves with its net. A tap at the pin
    # that moved up drew its wire onto the higher net: in pnr-17 the tap
    # of u_stats.u_rowstat hung 110 um of wire on the level-2 net above
    # 23 leaves, which came 15 to 40 ps after the other leaves of
    # core_clk_regs.
    if {[dict exists $tap_done $name] || $error <= $tap_tolerance
        || ![string match clkbuf_sram_feed_* [$buffer getName]]
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set higher [[$driver findITerm A] getNet]

    # A clock gate's output or the port net is not tapped: the gate is
    # sized for its own tree, and a long tap wire there slows every
    # register behind it
    if {[catch {net_driver $higher} higher_driver]
        || ![string match BUF* [[$higher_driver getMaster] getName]]} {
      dict set tap_done $name 1
      continue
    }
    # A feed buffer stands beside the driver of the net that it taps: in
    # pnr-16 the feeds of the two u_stats column SRAMs were moved up to
    # the root net of core_clk_regs but stayed beside a level-3 driver,
    # 54 um away, and drew that stretch of wire onto the root net and
    # another 54 um onto their own (60 ps of wire at SS).
    lassign [$buffer getLocation] feed_x feed_y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $higher
    lassign [$higher_driver getLocation] higher_x higher_y
    $buffer setLocation $higher_x $higher_y
    dict set tap_last $name [list $feed $error $feed_x $feed_y]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
  set by_leaf [leaf_arrivals]
}

# One tree level is 40 to 90 ps at an SRAM with a long feed, against
# 15 ps of tolerance. An SRAM that the level left early gets delay buffers
# in front of its feed or tap, beside it, while it stays more than half a
# delay buffer before its registers. A BUFx4 there adds about 30 ps at
# SS: with a limit of 6 ps, u_box1.u_raw3 went from -9.4 to +20.5 ps.
set tap_pad_limit 15.0
set tap_pads [dict create]
for {set round 0} {$round < 6} {incr round} {
  set padded 0
  set sram_at [sram_arrivals [dict keys $tap_feeds]]
  dict for {name entry} $tap_feeds {
    lassign $entry buffer net_name leaves distance
    set error [expr {[dict get $sram_at $name] - [mean_of_leaves $by_leaf $leaves]}]
    if {$error >= -$tap_pad_limit} {
      continue
    }
    dict incr tap_pads $name
    pad_tap $buffer "clkdelay_sram_[dict get $tap_pads $name]_[string map {. _ [ _ ] _} $name]"
    puts $tap_log [format "%-34s pad %d  at %+7.1f ps" $name [dict get $tap_pads $name] $error]
    incr padded
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
  set by_leaf [leaf_arrivals]
}
close $tap_log

set taps [open $reports/sram_clock_taps.rpt w]
puts $taps [format "%-34s %-18s %9s %9s %9s %5s  %s" sram clock "leaf (um)" "regs (ps)" "sram (ps)" pads "tap net"]
dict for {name entry} $tap_feeds {
  lassign $entry buffer net_name leaves distance
  set pads [expr {[dict exists $tap_pads $name] ? [dict get $tap_pads $name] : 0}]
  set tap_net [[$buffer findITerm A] getNet]
  for {set k 0} {$k < $pads} {incr k} {
    set tap_net [[[net_driver $tap_net] findITerm A] getNet]
  }
  puts $taps [format "%-34s %-18s %9.1f %9.1f %9.1f %5d  %s" $name $net_name $distance \
    [mean_of_leaves $by_leaf $leaves] [get_property [get_pins $name/clk] arrival_max_rise] $pads \
    [$tap_net getName]]
}
close $taps

# ----------------------------------------------------------------------
# cfg_clk against core_clk at the register file
# ----------------------------------------------------------------------

# The two clocks are one timing domain with separate trees. The small
# cfg_clk tree is delayed at its root by buffers until its mean arrival
# meets the mean core_clk arrival at the registers that exchange data with
# the register file: frame control and the four event holds.
proc mean_arrival {clock_name patterns} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern/CLK $name]} {
        set matched 1
      }
    }
    if {!$matched || ![regexp {^(SDFH|DFFH)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no $clock_name registers match $patterns"
  }
  return [expr {$total / $count}]
}

set cfg_port [$block findBTerm cfg_clk]
set port_box  [[lindex [$cfg_port getBPins] 0] getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y    [expr {[$port_box yMax] + round(2.0 * $dbu)}]
set delay_count 0
set balance [open $reports/cfg_clk_balance.rpt w]
while {1} {
  estimate_parasitics -placement
  set core_mean [mean_arrival core_clk {u_frame_ctrl* u_*_hold*}]
  set cfg_mean  [mean_arrival cfg_clk *]
  set line [format "delay buffers %2d  core_clk at frame control %7.1f ps  cfg_clk %7.1f ps" \
    $delay_count $core_mean $cfg_mean]
  puts $line
  puts $balance $line
  if {$core_mean - $cfg_mean < 6.0 || $delay_count >= 24} {
    break
  }
  insert_delay [$cfg_port getNet] "cfg_clk_delay_buf_$delay_count" $port_x $port_y
  incr delay_count
}
close $balance
# ----------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------

# The chains were stitched by place before the tree, and 3,130 of their
# 6,925 links joined flops on different leaves in pnr-09. Hold repair
# after the tree then buffered 1,602 links (45% of its 3,508 buffers).
# Each chain keeps its flops and ports, and its flops are regrouped by
# leaf, in the order in which the placed chain first meets each leaf.
source [file join [file dirname [info script]] scan_chains.tcl]

# The pin that takes a chain's last flop to its scan_out port: the port
# itself, or the input of the last of the buffers and inverters that
# serve only the port, as scan_loads in scan_chains.tcl walks them. An
# inverter there stays in the path, so the port keeps its polarity, and
# moving the pin moves no functional load. In the first version the
# buffer nearest the flop was moved, and with it the functional loads
# that it also drove: chains 11 and 14 of pnr-15 gave their last flops'
# logic to other flops, and the sign-off's rtl and gatesim checks failed.
proc exit_load {index} {
  set load [$::block findBTerm "scan_out\[$index\]"]
  set net [$load getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] + [llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  return $load
}

proc leaf_links {members} {
  set crossing 0
  for {set k 1} {$k < [llength $members]} {incr k} {
    if {[[[lindex $members $k] findITerm CLK] getNet] ne [[[lindex $members [expr {$k - 1}]] findITerm CLK] getNet]} {
      incr crossing
    }
  }
  return $crossing
}

set chain_file [open $pnr_dir/scan_chains.txt]
set chain_lines {}
while {[gets $chain_file line] >= 0} {
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    lappend chain_lines $line
  }
}
close $chain_file

set links_before 0
set links_after  0
set regrouped {}
set old_links {}
foreach line $chain_lines {
  set index  [lindex $line 0]
  set domain [lindex $line 1]
  set members [trace_chain $block $index]
  if {[llength $members] != [llength $line] - 2} {
    error "chain $index traces [llength $members] flops, scan_chains.txt lists [expr {[llength $line] - 2}]"
  }
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $groups]]
  incr links_before [leaf_links $members]
  incr links_after  [leaf_links $order]

  set entry_net [[[lindex $members 0] findITerm SI] getNet]
  set exit [exit_load $index]
  foreach inst $members {
    lappend old_links [[[$inst findITerm SI] getNet] getName]
    [$inst findITerm SI] disconnect
  }
  $exit disconnect
  set net $entry_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set qn_net [odb::dbNet_create $block "[$inst getName]_qn"]
      $qn connect $qn_net
    }
    set net [$qn getNet]
  }
  $exit connect $net
  set traced [trace_chain $block $index]
  if {[lmap inst $traced {$inst getName}] ne [lmap inst $order {$inst getName}]} {
    error "chain $index does not trace in its new order"
  }
  lappend regrouped [list $index $domain $order]
}

# Buffers that only drove a link are left without a load
set removed 0
while {[llength $old_links] > 0} {
  set net [$block findNet [lindex $old_links 0]]
  set old_links [lrange $old_links 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend old_links [$input getName]
  }
}
puts [format "Scan links across leaves: %d before, %d after; %d unloaded buffers removed" \
  $links_before $links_after $removed]

set order_file [open $pnr_dir/scan_chains_cts.txt w]
puts $order_file "# Generated by flow/pnr/cts.tcl: chain, clock, flops from scan_in to scan_out, grouped by clock leaf"
foreach chain [lsort -integer -index 0 $regrouped] {
  lassign $chain index domain order
  puts $order_file "$index $domain [lmap inst $order {$inst getName}]"
}
close $order_file
set links [open $reports/scan_links.rpt w]
puts $links [format "Scan links across clock leaves: %d before, %d after (%d flops)" $links_before $links_after \
  [tcl::mathop::+ {*}[lmap chain $regrouped {llength [lindex $chain 2]}]]]
close $links

global_connect

# ----------------------------------------------------------------------
# Repair with propagated clocks
# ----------------------------------------------------------------------

# The constraints are read again with the tree built, so that the port
# budgets hang on the new mean arrival.
set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement
read_sdc $sdc_file

utl::teeFileBegin $reports/cts_before_repair.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner ff -group_path_count 3 -sort_by_slack -digits 1
utl::teeFileEnd

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Tree, tie and repair cells join the supply nets
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack $reports/cts_slack.rpt
utl::teeFileBegin $reports/cts.rpt
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -sort_by_slack -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
report_design_area

# SRAM clock arrival against the registers of the same tree
set arrivals [open $reports/sram_clock_arrival.rpt w]
set core_mean [mean_arrival core_clk *]
puts $arrivals [format "core_clk mean register arrival at SS %7.1f ps" $core_mean]
foreach entry $macro_clocks {
  set name [[lindex $entry 0] getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts $arrivals [format "%-34s %7.1f ps  %+7.1f ps" $name $arrival [expr {$arrival - $core_mean}]]
}
close $arrivals

write_db $pnr_dir/5_1_cts.odb
