# ----------------------------------------------------------------------
# eco_logic.tcl
# Functional patch of the routed database
# ----------------------------------------------------------------------

# Run by flow/Makefile.eco on the frozen final database, with the plan
# that eco_diff.py derived from the two syntheses. Every frozen cell keeps
# its place and master; the router takes the changed nets afterwards.
package require json
source [file join $::env(PNR_SCRIPTS) corners.tcl]
source [file join $::env(PNR_SCRIPTS) scan_chains.tcl]
load_routed $::env(ECO_INPUT) $::env(ECO_SPEF)
set_routing

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $pnr_dir/reports
set in [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $in]]
close $in
set log [open $reports/eco_logic.rpt w]

proc note {line} {
  puts $line
  puts $::log $line
}

# Database names escape the brackets of flat netlist names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no cell [db_name $name] in the frozen database"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin drives no net"
  }
  return [$iterm getNet]
}

# Input port nets are taken behind their input buffer, where there is one
set new_nets [dict create]
proc net_of {reference} {
  if {[dict exists $reference new]} {
    set name [dict get $reference new]
    if {![dict exists $::new_nets $name]} {
      dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
  }
  if {[dict exists $reference inst]} {
    return [output_net [find_inst [dict get $reference inst]] [dict get $reference pin]]
  }
  if {[dict exists $reference port]} {
    set port [$::block findBTerm [dict get $reference port]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "ECO: port [dict get $reference port] has no net"
    }
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [output_net [[lindex $loads 0] getInst] Y]
    }
    return $net
  }
  error "ECO: unknown net reference $reference"
}

# Nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc hook {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set frozen_nets [lmap net [$block getNets] {$net getName}]
# Frozen loads near the slew limit
# The ECO route also moves frozen wires. In eco-02 it took the long net
# to u_offset_store.memory_address_q[0]/D, at 313 ps against the 320 ps
# limit at SS in pnr-23, to 329 ps. Each frozen load above 85% of the
# limit at SS or FF gets a buffer halfway along its net, which the frozen
# database's own timing leaves ample slack for.
set slew_limit 320.0
set_max_transition [expr {0.85 * $slew_limit}] [current_design]
set near_limit {}
report_check_types -max_slew -violators > $reports/eco_slew_near_limit.rpt
set_max_transition $slew_limit [current_design]
set in [open $reports/eco_slew_near_limit.rpt]
while {[gets $in line] >= 0} {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin] && [lsearch -exact $near_limit $pin] < 0} {
    lappend near_limit $pin
  }
}
close $in

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Copied cells and new registers
# ----------------------------------------------------------------------

set added {}
foreach cell [dict get $plan new_cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "ECO: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend added $inst
  dict for {pin reference} [dict get $cell pins] {
    hook [$inst findITerm $pin] [net_of $reference]
  }
}

# DFFHQN of the synthesis becomes the SDFH of the same drive and
# threshold voltage, as scan_swap.tcl does for the frozen flops
set registers {}
foreach register [dict get $plan new_registers] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $register master] -> drive vt]} {
    error "ECO: register [dict get $register name] is a [dict get $register master]"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name [dict get $register name]]]
  lappend added $inst
  lappend registers [list $inst $register]
  hook [$inst findITerm D] [net_of [dict get $register data]]
  hook [$inst findITerm QN] [net_of [dict create new [dict get $register output]]]
}

# ----------------------------------------------------------------------
# Changed sinks
# ----------------------------------------------------------------------

set rewired 0
foreach rewire [dict get $plan rewires] {
  if {[dict exists $rewire port]} {
    error "ECO: output port [dict get $rewire pin] changes, which this stage does not patch"
  }
  set inst [find_inst [dict get $rewire inst]]
  set iterm [$inst findITerm [dict get $rewire pin]]
  if {$iterm eq "NULL"} {
    error "ECO: no pin [dict get $rewire pin] on [$inst getName]"
  }
  hook $iterm [net_of [dict get $rewire net]]
  incr rewired
}
note [format "ECO: %d cells copied, %d registers added, %d frozen sinks rewired" \
  [llength [dict get $plan new_cells]] [llength $registers] $rewired]

# ----------------------------------------------------------------------
# Gates left without a load
# ----------------------------------------------------------------------

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set removed {}
set work {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [[$iterm getInst] getName]
      }
    }
  }
}
while {[llength $work] > 0} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $before $name] || ![is_logic $inst]} {
    continue
  }
  set loads 0
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        incr loads [$other isInputSignal]
      }
    } else {
      lappend inputs $net
    }
  }
  if {$loads > 0} {
    continue
  }
  lappend removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    touch $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [[$iterm getInst] getName]
      }
    }
  }
}
foreach line $removed {
  note "ECO: removed $line, left without a load"
}

# ----------------------------------------------------------------------
# First locations
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to,
# relaxed a few times through the new cells between them.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set location [dict create]
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $::location [$cell getName]]} {
        lappend points [dict get $::location [$cell getName]]
      } elseif {[dict exists $::before [$cell getName]]} {
        lappend points [centre $cell]
      }
    }
  }
  return $points
}

proc mean_point {points fallback} {
  if {[llength $points] == 0} {
    return $fallback
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Buffers on frozen loads near the slew limit
set slew_buffers 0
foreach name $near_limit {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} [file dirname $name]]/[file tail $name]]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    error "ECO: no pin $name for its slew buffer"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  lassign [centre [$iterm getInst]] x y
  if {$driver ne ""} {
    lassign [mean_point [list [list $x $y] [centre $driver]] {}] x y
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  set buffer ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  if {$buffer eq "" || $buffer eq $driver} {
    error "ECO: no slew buffer before $name"
  }
  lappend added $buffer
  note "ECO: [$buffer getName] halfway to $name, a frozen load near the slew limit"
  incr slew_buffers
}

set die [$block getCoreArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    dict set location [$inst getName] [mean_point [neighbours $inst] $middle]
  }
}

# ----------------------------------------------------------------------
# Clock leaves and scan chains of the new registers
# ----------------------------------------------------------------------

# A leaf is a clock net that drives registers. Its planned sink count is
# the tree builder's cluster size.
set leaf_size 20
proc leaf_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  return $sinks
}

# Frozen scan flops by clock root
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [is_scan_flop $inst]} {
    dict lappend flops_of [clock_root [$inst findITerm CLK]] $inst
  }
}

# Chains by their flops, from the frozen chain list
set chain_of [dict create]
set chains [dict create]
set in [open $::env(ECO_CHAINS_IN)]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set index [lindex $line 0]
  dict set chains $index [list [lindex $line 1] [lrange $line 2 end]]
  foreach name [lrange $line 2 end] {
    dict set chain_of $name $index
  }
}
close $in

# The load on a flop's QN net that leads on along its chain
proc chain_load {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[is_scan_flop $cell] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [llength [scan_loads [$output getNet]]] > 0} {
          return $iterm
        }
      }
    }
  }
  error "ECO: no chain load on the QN net of [$inst getName]"
}

# Gated registers share their gate's leaves only
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set over_plan [dict create]
foreach entry $registers {
  lassign $entry inst register
  set clock [dict get $register clock]
  set gate ""
  if {[dict exists $clock port]} {
    set root [dict get $clock port]
  } else {
    set gate [find_inst [dict get $clock inst]]
    set root [clock_root [$gate findITerm CLK]]
  }
  lassign [dict get $location [$inst getName]] x y

  # Nearest frozen flop of the same clock and gate on a leaf with room.
  # Where every such leaf is full, the least loaded ones are taken, the
  # nearest first, and the excess is reported.
  set best ""
  set best_key {}
  foreach flop [dict get $flops_of $root] {
    if {[clock_gate_of $flop] ne $gate} {
      continue
    }
    set sinks [leaf_sinks [[$flop findITerm CLK] getNet]]
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    set key [list [expr {max($sinks + 1, $leaf_size)}] $distance]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
      set best $flop
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "ECO: no leaf of $root for [$inst getName]"
  }
  set best_distance [lindex $best_key 1]
  set leaf [[$best findITerm CLK] getNet]
  hook [$inst findITerm CLK] $leaf
  hook [$inst findITerm SE] [[$best findITerm SE] getNet]

  # The new flop follows its neighbour on the neighbour's chain
  set next [chain_load $best]
  set qn [[$inst findITerm QN] getNet]
  hook [$inst findITerm SI] [[$best findITerm QN] getNet]
  if {[string match *dbBTerm* $next]} {
    touch [$next getNet]
    $next disconnect
    $next connect $qn
  } else {
    hook $next $qn
  }
  set index [dict get $chain_of [$best getName]]
  lassign [dict get $chains $index] domain members
  set position [lsearch -exact $members [$best getName]]
  dict set chains $index [list $domain [linsert $members [expr {$position + 1}] [$inst getName]]]
  dict set chain_of [$inst getName] $index
  dict set location [$inst getName] [centre $best]
  set sinks [leaf_sinks $leaf]
  if {$sinks > $leaf_size} {
    dict set over_plan [$leaf getName] $sinks
  }
  note [format "ECO: %s on leaf %s (%d sinks) beside %s, chain %s, %.1f um from its logic" \
    [$inst getName] [$leaf getName] $sinks [$best getName] $index [expr {double($best_distance) / $dbu}]]
}

dict for {name sinks} $over_plan {
  note "ECO: leaf $name has $sinks sinks, above the planned $leaf_size"
}

# Copied cells settle again around the placed registers
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    if {![is_scan_flop $inst]} {
      dict set location [$inst getName] [mean_point [neighbours $inst] $middle]
    }
  }
}

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------

foreach inst $added {
  lassign [dict get $location [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Frozen cells are locked, so that only the new ones move
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Setup repair of the new logic
# ----------------------------------------------------------------------

# The copied cones keep the sizes that synthesis gave them with ideal
# wires, and in the first trial the quotient to step paths read -254 ps
# at SS once placed. Frozen cells are not to be touched, so repair sizes
# and buffers only the new cells and the nets they drive or load. Pins
# are not swapped and buffers not removed, since either would rewire a
# frozen cell.
set untouchable {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouchable $inst
  }
}
set_repair_cells
estimate_parasitics -placement

# A frozen net that feeds three new loads or more gives them a buffer of
# their own. In eco-02 the reset term of the register file's write
# enables, a frozen AOI21x1, took 40 copied loads and read 30.6 fF
# against its 23.04 fF limit.
set isolated 0
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } elseif {[dict exists $new_names $name]} {
      lappend new_loads [list $name [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $new_loads] < 3 || ($driver ne "" && [dict exists $new_names $driver])} {
    continue
  }
  set points {}
  set pins {}
  foreach pin $new_loads {
    lassign $pin inst_name mterm
    lappend points [centre [$block findInst $inst_name]]
    lappend pins [sta::find_pin $inst_name/$mterm]
  }
  lassign [mean_point $points $middle] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_split_$isolated -net_name eco_split_net_$isolated
  incr isolated
}
note [format "ECO: %d frozen nets give their new loads a buffer" $isolated]

# Frozen nets are left to the frozen database's own repair
set untouchable_nets {}
foreach name $frozen_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouchable_nets $net
  }
}
repair_design
note [format "ECO: setup at SS before repair %.1f ps" [sta::worst_slack -max]]
repair_timing -setup -setup_margin 20 -repair_tns 100 -sequence "sizeup,buffer"
note [format "ECO: setup at SS after repair %.1f ps (placement estimate)" [sta::worst_slack -max]]
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
foreach inst $untouchable {
  $inst setDoNotTouch 0
}
foreach net $untouchable_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $added_names [$inst getName]]} {
    lappend added $inst
  }
}
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $added {
  if {![dict exists $location [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  lassign [dict get $location [$inst getName]] want_x want_y
  set moved [expr {max($moved, abs($x - $want_x) + abs($y - $want_y))}]
}
note [format "ECO: largest legalizing move of a new cell %.1f um" [expr {double($moved) / $dbu}]]

# ----------------------------------------------------------------------
# Chains and global route
# ----------------------------------------------------------------------

set out [open $::env(ECO_CHAINS_OUT) w]
puts $out "# Generated by flow/eco/eco_logic.tcl: chain, clock, flops from scan_in to scan_out, with the ECO's flops"
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] domain members
  set traced [lmap inst [trace_chain $block $index] {$inst getName}]
  if {$traced ne $members} {
    error "ECO: chain $index does not trace in its listed order"
  }
  puts $out "$index $domain $members"
}
close $out

foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set stripped 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
note [format "ECO: %d nets lose their wires for the route" $stripped]
global_route -end_incremental -congestion_report_file $reports/eco_logic_congestion.rpt
global_connect

set count [open $::env(ECO_COUNT) w]
puts $count [expr {[llength $added] + [llength $removed] + $rewired}]
close $count
close $log
write_db $::env(ECO_OUTPUT)
