# ----------------------------------------------------------------------
# check_view_sdc.tcl
# Hand-off SDC read back on the hand-off netlist
# ----------------------------------------------------------------------

# Usage: CHECK_MODE=func CHECK_LIBERTY="<SS Liberty files>"
#        sta -no_init -no_splash -exit check_view_sdc.tcl
# Reads nuc_engine.v, nuc_engine.spef and nuc_engine_<mode>.sdc from VIEW_DIR (build/views
# by default) in a fresh OpenSTA session.

proc fail {text} {
  puts "FAIL  check_view_sdc: $text"
  exit 1
}

if {![info exists ::check_view_sdc_inner]} {
  set ::check_view_sdc_inner 1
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

set mode      [setting CHECK_MODE ""]
set views_dir [setting VIEW_DIR $root/build/views]
set liberty   [setting CHECK_LIBERTY ""]
set netlist   $views_dir/nuc_engine.v
set sdc_file  [setting CHECK_SDC $views_dir/nuc_engine_$mode.sdc]
set spef      $views_dir/nuc_engine.spef
set title     "check_view_sdc [file tail $sdc_file] as $mode"

# Mode values of the specification: core_clk period in ps, cfg_clk
# divider, the case values of scan_en and test_mode at their ports, and
# the level at the scan flops' and the clock gates' SE pins. In shift the
# gates' SE stays free (X), or OpenSTA passes no rising edge through them.
set expected {
  func  {period 943   divide 2 scan_en 0 test_mode 0 flop_se 0 gate_se 0}
  shift {period 10000 divide 1 scan_en X test_mode 1 flop_se 1 gate_se X}
}

if {$mode ni [dict keys $expected]} {
  fail "CHECK_MODE must be func or shift"
}
if {[llength $liberty] == 0} {
  fail "no Liberty files given (CHECK_LIBERTY)"
}
foreach file [concat [list $netlist $sdc_file] $liberty] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

set misses 0
proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}

# Every message while the netlist and the SDC are read is a miss
proc quiet_read {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set messages [sta::redirect_string_end]
  foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      miss "$what: $line"
    }
  }
  if {$status} {
    fail "$what stopped: $message"
  }
}

# ----------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------

# The kit's output-port timing groups (STA-1212) are known
foreach lib $liberty {
  read_liberty $lib
}
quiet_read "netlist" {
  read_verilog $::netlist
  link_design nuc_engine
}
quiet_read "SDC" {
  read_sdc $::sdc_file
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

set period [dict get $expected $mode period]
set divide [dict get $expected $mode divide]

set core_clk [get_clocks -quiet core_clk]
set cfg_clk  [get_clocks -quiet cfg_clk]
if {$core_clk eq "" || $cfg_clk eq ""} {
  fail "core_clk or cfg_clk is not defined"
}
sta::update_generated_clks

set core_period [get_property $core_clk period]
if {abs($core_period - $period) > 0.001} {
  miss "core_clk period $core_period ps, expected $period ps"
}
if {![get_property $cfg_clk is_generated]} {
  miss "cfg_clk is not a generated clock"
}
set cfg_period [get_property $cfg_clk period]
if {abs($cfg_period - $divide * $period) > 0.001} {
  miss "cfg_clk period $cfg_period ps, expected $divide x $period ps"
}

# The divider as written, since a period alone would pass a multiply_by
set channel [open $sdc_file]
set text [read $channel]
close $channel
if {![regexp -line {^create_generated_clock -name cfg_clk .*-divide_by (\d+) } $text -> written]} {
  miss "no create_generated_clock -divide_by for cfg_clk"
} elseif {$written != $divide} {
  miss "cfg_clk -divide_by $written, expected $divide"
}

foreach clock [list $core_clk $cfg_clk] {
  if {![get_property $clock is_propagated]} {
    miss "[get_name $clock] is not propagated"
  }
}

foreach port {scan_en test_mode} {
  set value [sta::pin_case_logic_value [sta::find_pin $port]]
  if {$value ne [dict get $expected $mode $port]} {
    miss "$port has case value $value, expected [dict get $expected $mode $port]"
  }
}

puts [format "%s: core_clk %.1f ps, cfg_clk %.1f ps, scan_en %s, test_mode %s" $mode \
        $core_period $cfg_period [sta::pin_case_logic_value [sta::find_pin scan_en]] \
        [sta::pin_case_logic_value [sta::find_pin test_mode]]]

# ----------------------------------------------------------------------
# Scan enables and clocked registers
# ----------------------------------------------------------------------

foreach {kind pattern} {flop SDFH* gate ICG*} {
  set cells [get_cells -filter "ref_name =~ $pattern" *]
  if {[llength $cells] == 0} {
    fail "no $pattern cells in the netlist"
  }
  set levels [dict create]
  foreach pin [get_pins -of_objects $cells -filter "lib_pin_name == SE"] {
    dict incr levels [sta::pin_sim_logic_value $pin]
  }
  set want [dict get $expected $mode ${kind}_se]
  dict for {level count} $levels {
    if {$level ne $want} {
      miss "$count SE pins of $pattern cells at $level, expected $want"
    }
  }
  puts "$kind SE pins: [join [lmap {level count} $levels {format "%d at %s" $count $level}] {, }]"
}

# A register behind a gate that passes no rising edge has no arrival
set registers [all_registers]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  miss "[llength $unclocked] of [llength $registers] registers see no rising clock edge, as [lindex $unclocked 0]"
}
puts "registers clocked: [expr {[llength $registers] - [llength $unclocked]}] of [llength $registers]"

# ----------------------------------------------------------------------
# Worst slack on the view SPEF
# ----------------------------------------------------------------------

# Shown for the run record against the sign-off's figures, not judged
if {[file isfile $spef]} {
  quiet_read "SPEF" {
    read_spef $::spef
  }
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    puts [format "worst %s %.1f ps at %s" $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }
} else {
  miss "no SPEF $spef"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$misses > 0} {
  puts "FAIL  $title: $misses misses"
  exit 1
}
puts "PASS  $title: read back without a message, clocks, case values and scan enables of the mode, every register clocked"
