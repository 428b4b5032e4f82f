# ----------------------------------------------------------------------
# check_view_slack.tcl
# Port slacks of each timing model against the flat view
# ----------------------------------------------------------------------

# Usage: CHECK_STEP=flat|late|early|compare CHECK_MODE=func CHECK_CORNER=SS
#        CHECK_DRIVERS=ideal|sdc CHECK_LIBERTY="<Liberty files of the corner>"
#        CHECK_WORK=build/checks/views/slack/func_SS_ideal
#        sta -no_init -no_splash -exit check_view_slack.tcl
# The flat step must run first in each work folder, because the model
# steps take the clock arrival at the SDC's reference pins from it.
# CHECK_MODEL names the model file of a late or early step (by default the
# one in VIEW_DIR).

proc fail {text} {
  puts "FAIL  check_view_slack: $text"
  exit 1
}

if {![info exists ::check_view_slack_inner]} {
  set ::check_view_slack_inner 1
  if {[catch {source [info script]} message]} {
    fail "script error: $message"
  }
  exit 0
}

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step      [setting CHECK_STEP ""]
set mode      [setting CHECK_MODE ""]
set corner    [setting CHECK_CORNER ""]
set work      [setting CHECK_WORK ""]
set views_dir [setting VIEW_DIR $root/build/views]
set liberty   [setting CHECK_LIBERTY ""]
set drivers   [setting CHECK_DRIVERS ideal]
set sdc_file  $views_dir/nuc_engine_$mode.sdc

if {$step ni {flat late early compare}} {
  fail "CHECK_STEP must be flat, late, early or compare"
}
if {$mode ni {func shift}} {
  fail "CHECK_MODE must be func or shift"
}
if {$corner ni {SS TT FF}} {
  fail "CHECK_CORNER must be SS, TT or FF"
}
if {$drivers ni {ideal sdc}} {
  fail "CHECK_DRIVERS must be ideal or sdc"
}
if {$work eq ""} {
  fail "no work folder given (CHECK_WORK)"
}
set title "check_view_slack $mode $corner $step, $drivers drivers"
file mkdir $work

# A model slack may be better than the flat one by the rounding of the
# model's values (five decimals) and of its delay tables, as in the arc
# check. A model far from the block fails also when it is pessimistic.
# With the SDC's driving cells the differences are shown, not judged,
# because the models hold for an ideal driver at every pin.
set tolerance        0.5
set pessimism_limit  5.0

# ----------------------------------------------------------------------
# Figure files
# ----------------------------------------------------------------------

# One line a figure: kind, port, slack in ps. The kinds are setup and
# hold under the SDC, bound for the setup slack of a max-delay bound, and
# clocked for the setup slack once the bounded inputs are timed against
# the clocks instead.
proc write_figures {file figures} {
  set channel [open $file w]
  dict for {key slack} $figures {
    puts $channel [format "%-8s %-20s %.4f" {*}$key $slack]
  }
  close $channel
}

proc read_figures {file} {
  if {![file isfile $file]} {
    fail "no figures $file"
  }
  set figures {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^(setup|hold|bound|clocked)\s+(\S+)\s+(-?\d+\.\d+)$} $line -> kind port slack]} {
      close $channel
      fail "[file tail $file] line $number not understood: '$line'"
    }
    dict set figures [list $kind $port] $slack
  }
  close $channel
  if {[dict size $figures] == 0} {
    fail "[file tail $file] holds no figure"
  }
  return $figures
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# Setup, bound and clocked figures come from the late model, hold from
# the early one. A figure on one side only is a failure, and so is a
# model slack better than the flat one by more than the tolerance. Bound
# figures are shown, not judged.
if {$step eq "compare"} {
  set flat_figures [read_figures $work/flat.txt]
  set model_figures {}
  foreach {side kinds} {late {setup bound clocked} early {hold}} {
    dict for {key slack} [read_figures $work/$side.txt] {
      if {[lindex $key 0] ni $kinds} {
        fail "$side.txt holds a [lindex $key 0] figure"
      }
      dict set model_figures $key $slack
    }
  }

  set misses 0
  set worst {}
  set pessimistic {}
  set keys [lsort -unique [concat [dict keys $flat_figures] [dict keys $model_figures]]]
  puts "Port slacks at $corner, mode $mode, in ps"
  puts [format "%-8s %-20s %10s %10s %8s" Figure Port Flat Model Diff]
  foreach key [lsort -index 1 -dictionary $keys] {
    lassign $key kind port
    if {![dict exists $flat_figures $key] || ![dict exists $model_figures $key]} {
      set side [expr {[dict exists $flat_figures $key] ? "model" : "flat view"}]
      puts "MISS  $kind $port: no figure from the $side"
      incr misses
      continue
    }
    set flat_slack  [dict get $flat_figures $key]
    set model_slack [dict get $model_figures $key]
    set difference  [expr {$model_slack - $flat_slack}]
    puts [format "%-8s %-20s %10.2f %10.2f %8.2f" $kind $port $flat_slack $model_slack $difference]
    if {$kind eq "bound"} {
      continue
    }
    foreach {measure value} [list optimism $difference pessimism [expr {-$difference}]] {
      if {![dict exists $worst $kind $measure] || $value > [lindex [dict get $worst $kind $measure] 0]} {
        dict set worst $kind $measure [list $value $port]
      }
    }
    if {$difference > $tolerance && $drivers eq "ideal"} {
      puts "MISS  $kind $port: model slack better by [format %.2f $difference] ps (tolerance $tolerance ps)"
      incr misses
    } elseif {-$difference > $pessimism_limit && $drivers eq "ideal"} {
      puts "MISS  $kind $port: model slack worse by [format %.2f [expr {-$difference}]] ps\
            (limit $pessimism_limit ps)"
      incr misses
    } elseif {-$difference > $tolerance} {
      lappend pessimistic [format "%s %s %.2f ps" $kind $port [expr {-$difference}]]
    }
  }

  foreach kind {setup hold} {
    if {![dict exists $worst $kind]} {
      puts "MISS  no $kind figure compared"
      incr misses
    }
  }
  set summary {}
  dict for {kind measures} $worst {
    lassign [dict get $measures optimism] optimism optimism_port
    lassign [dict get $measures pessimism] pessimism pessimism_port
    set count [llength [lsearch -all -index 0 $keys $kind]]
    lappend summary [format "%s %d, %+.2f (%s)/%+.2f (%s)" $kind $count $optimism $optimism_port \
                       $pessimism $pessimism_port]
  }
  puts "Worst optimism/pessimism of the models in ps: [join $summary {; }]"
  foreach line $pessimistic {
    puts "PESSIMISTIC  $line"
  }
  if {$misses > 0} {
    puts "FAIL  $title: $misses misses"
    exit 1
  }
  if {$drivers eq "sdc"} {
    puts "PASS  $title: every port compared, differences shown, not judged"
  } else {
    puts "PASS  $title: no port slack of the models better than the flat view's by more than\
          $tolerance ps, [llength $pessimistic] worse by more"
  }
  exit 0
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

if {[llength $liberty] == 0} {
  fail "no Liberty files given (CHECK_LIBERTY)"
}
foreach file [concat [list $sdc_file $views_dir/nuc_engine.v] $liberty] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# Every message while the views are read is a failure, but for the
# kit's output-port timing groups (STA-1212)
proc quiet_read {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set messages [sta::redirect_string_end]
  if {$status} {
    fail "$what stopped: $message"
  }
  foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp {^Warning 1212: .* timing group from output port} $line]} {
      fail "$what: $line"
    }
  }
}

quiet_read "Liberty" {
  foreach lib $::liberty {
    read_liberty $lib
  }
}

# With ideal drivers the SDC's driving cells are left out. Its port
# loads stay, and must be in place before the first timing update,
# because OpenSTA times a port whose load changes after that without the
# port net's SPEF.
proc read_view_sdc {} {
  if {$::drivers eq "ideal"} {
    rename ::set_driving_cell ::set_driving_cell_sta
    proc ::set_driving_cell {args} {
      incr ::ideal_drivers
    }
  }
  set ::ideal_drivers 0
  quiet_read "SDC" {
    read_sdc $::sdc_file
  }
  if {$::drivers eq "ideal"} {
    rename ::set_driving_cell {}
    rename ::set_driving_cell_sta ::set_driving_cell
    if {$::ideal_drivers == 0} {
      fail "no set_driving_cell in [file tail $::sdc_file] to leave out"
    }
  }
  # OpenSTA crashes on a pin arrival before the generated clock is updated
  sta::update_generated_clks
}

# ----------------------------------------------------------------------
# Flat view
# ----------------------------------------------------------------------

if {$step eq "flat"} {
  set spef $views_dir/nuc_engine.spef
  if {![file isfile $spef]} {
    fail "no file $spef"
  }
  quiet_read "netlist" {
    read_verilog $::views_dir/nuc_engine.v
    link_design nuc_engine
  }
  quiet_read "SPEF" {
    read_spef $::spef
  }
  read_view_sdc

  # Clock arrival at each reference pin of the port delays, late and
  # early, as OpenSTA adds it to a max and a min port delay
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set references {}
  foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $references $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "reference pin $name not in the netlist"
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      fail "no clock arrival at reference pin $name"
    }
    dict set references $name [list max $late min $early]
  }
  set channel [open $work/reference_pins.tcl w]
  puts $channel [list set reference_pins $references]
  close $channel
  dict for {name arrival} $references {
    puts [format "reference pin %s: late %.2f ps, early %.2f ps" $name [dict get $arrival max] \
            [dict get $arrival min]]
  }
} else {

  # ----------------------------------------------------------------------
  # Model in a one-cell top
  # ----------------------------------------------------------------------

  set suffix [expr {$step eq "early" ? "_early" : ""}]
  set model [setting CHECK_MODEL $views_dir/nuc_engine_${mode}_$corner$suffix.lib]
  set library nuc_engine_${mode}_$corner$suffix
  foreach file [list $model $work/reference_pins.tcl] {
    if {![file isfile $file]} {
      fail "no file $file"
    }
  }
  source $work/reference_pins.tcl
  quiet_read "model" {
    read_liberty $::model
  }
  if {[get_lib_cells -quiet $library/nuc_engine] eq ""} {
    fail "no cell nuc_engine in library $library ([file tail $model])"
  }

  # Ports as the view netlist declares them
  set channel [open $views_dir/nuc_engine.v]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] && [llength $names]} {
      break
    }
  }
  close $channel
  if {[llength $names] == 0} {
    fail "no port declarations in nuc_engine.v"
  }
  set top_file $work/top_$step.v
  set channel [open $top_file w]
  puts $channel "module view_slack_top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  nuc_engine u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  quiet_read "top netlist" {
    read_verilog $::top_file
    link_design view_slack_top
  }

  # The SDC names the block's own pins in two places. A reference pin of
  # a port delay is replaced by the flat view's clock arrival there, added
  # to the delay. A case value on a pin inside the block is left out,
  # because the model was written in the mode it sets.
  set inside_pins {}
  rename ::get_pins ::get_pins_sta
  proc ::get_pins {args} {
    set name [lindex $args end]
    set token "inside_pin:$name"
    dict set ::inside_pins $token $name
    return [list $token]
  }
  proc inside_pin {object} {
    return [expr {[llength $object] == 1 && [dict exists $::inside_pins [lindex $object 0]]}]
  }
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::${command}_sta
    proc ::$command {args} [string map [list COMMAND $command] {
      set index [lsearch -exact $args -reference_pin]
      if {$index < 0} {
        return [COMMAND_sta {*}$args]
      }
      set pin [lindex $args $index+1]
      if {![inside_pin $pin]} {
        error "COMMAND -reference_pin on '$pin'"
      }
      set name [dict get $::inside_pins [lindex $pin 0]]
      if {![dict exists $::reference_pins $name]} {
        error "reference pin $name has no arrival from the flat step"
      }
      set rest [lreplace $args $index $index+1]
      set bounds {}
      foreach flag {-max -min} {
        if {$flag in $rest} {
          lappend bounds [string range $flag 1 end]
        }
      }
      if {[llength $bounds] != 1} {
        error "COMMAND -reference_pin without exactly one of -max and -min"
      }
      set delay [lindex $rest 0]
      if {![string is double -strict $delay]} {
        error "COMMAND: delay '$delay' is not a number"
      }
      set arrival [dict get $::reference_pins $name $bounds]
      set delay [expr {"COMMAND" eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      incr ::moved_delays
      return [COMMAND_sta $delay {*}[lrange $rest 1 end]]
    }]
  }
  rename ::set_case_analysis ::set_case_analysis_sta
  proc ::set_case_analysis {value objects} {
    if {[inside_pin $objects]} {
      incr ::inside_cases
      return
    }
    return [set_case_analysis_sta $value $objects]
  }
  rename ::current_design ::current_design_sta
  proc ::current_design {{name ""}} {
    if {$name ne "nuc_engine"} {
      error "current_design '$name'"
    }
  }

  set moved_delays 0
  set inside_cases 0
  read_view_sdc
  foreach command {get_pins set_input_delay set_output_delay set_case_analysis current_design} {
    rename ::$command {}
    rename ::${command}_sta ::$command
  }
  puts "SDC at the top: $moved_delays port delays moved off reference pins,\
        $inside_cases case values inside the block left out"
  if {$moved_delays == 0} {
    fail "no port delay on a reference pin in [file tail $sdc_file]"
  }

  # The model's values already hold the derates of the SDC (integration
  # notes, section 10.1), so its own arcs must not be derated again
  foreach bound {early late} {
    set_timing_derate -cell_delay -$bound 1.0 [get_lib_cells $library/nuc_engine]
  }
}

# ----------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength $clock_ports] == 0} {
  fail "no clock defined by [file tail $sdc_file]"
}

proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc keep {figures kind port slack} {
  if {![dict exists $figures [list $kind $port]] || $slack < [dict get $figures [list $kind $port]]} {
    dict set figures [list $kind $port] $slack
  }
  return $figures
}

# Worst slack of each input over the paths that end inside the block,
# and of each output over every path into it. A path from an input to an
# output is counted at the output only.
proc port_figures {delay kind kinds {ports *}} {
  set figures {}
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "output"} {
      set path_ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 \
                       -endpoint_path_count 1]
    } else {
      set path_ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 \
                       -endpoint_path_count 1]
    }
    foreach path_end $path_ends {
      set endpoint [get_property $path_end endpoint]
      set output [is_port $endpoint]
      if {[get_property $port direction] ne "output" && $output} {
        continue
      }
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      set this $kind
      if {[$path_end is_path_delay]} {
        set this [lindex $kinds 1]
      }
      set figures [keep $figures $this $name $slack]
    }
  }
  return $figures
}

set figures {}
if {$step in {flat late}} {
  set figures [dict merge $figures [port_figures max setup {setup bound}]]
}
if {$step in {flat early}} {
  set figures [dict merge $figures [port_figures min hold {hold bound_hold}]]
}

# A max-delay bound without clock latency (from the reset pins) leaves
# out the clock arrival at the register in the flat view but not in the
# model's setup arcs, and the arrival at the reference pin of an output
# delay in the flat view but not in the delay moved off that pin. The
# bounded inputs are therefore timed again against every clock with the
# bounds removed, and every port with a bound figure is taken again.
set bounded {}
dict for {key slack} $figures {
  lassign $key kind port
  if {$kind eq "bound" && ![dict exists $figures [list setup $port]]} {
    lappend bounded $port
  }
}
if {[llength $bounded] && $step in {flat late}} {
  unset_path_exceptions -setup -from [get_ports $bounded]
  foreach port $bounded {
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    }
  }
  set again {}
  dict for {key slack} $figures {
    if {[lindex $key 0] eq "bound"} {
      lappend again [lindex $key 1]
    }
  }
  set figures [dict merge $figures [port_figures max clocked {clocked clocked_bound} $again]]
}

dict for {key slack} $figures {
  if {[lindex $key 0] ni {setup hold bound clocked}} {
    fail "[join $key] slack $slack ps: no such figure is expected"
  }
}

if {[dict size $figures] == 0} {
  fail "no port figure"
}
write_figures $work/$step.txt $figures
set counts {}
foreach kind {setup hold bound clocked} {
  set count [llength [lsearch -all -index 0 [dict keys $figures] $kind]]
  if {$count} {
    lappend counts "$count $kind"
  }
}
set ports [lsort -unique [lmap key [dict keys $figures] {lindex $key 1}]]
puts "PASS  $title: [join $counts {, }] figures of [llength $ports] ports in [file tail $work]/$step.txt"
