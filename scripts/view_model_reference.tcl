# ----------------------------------------------------------------------
# view_model_reference.tcl
# Routed-database figures for the timing model check
# ----------------------------------------------------------------------

# Usage: CHECK_MODE=func CHECK_CORNER=SS CHECK_WORK=build/checks/views/func_SS
#        openroad -exit -no_init -no_splash view_model_reference.tcl
# Reads CHECK_LIBERTY (the corner's Liberty), PNR_SDC, CHECK_ODB and
# CHECK_SPEF, and writes reference.tcl and view_model_top.v to CHECK_WORK
# for check_view_model.tcl.

proc fail {text} {
  puts "FAIL  view_model_reference: $text"
  exit 1
}

# A Tcl error anywhere below must still end in a FAIL line, so the file
# sources itself once inside a catch.
if {![info exists ::view_model_reference_inner]} {
  set ::view_model_reference_inner 1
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

set mode     [setting CHECK_MODE ""]
set corner   [setting CHECK_CORNER ""]
set work     [setting CHECK_WORK ""]
set liberty  [setting CHECK_LIBERTY ""]
set odb_file [setting CHECK_ODB $root/build/pnr/final.odb]
set spef     [setting CHECK_SPEF $root/build/pnr/final.spef]
set sdc_file [setting PNR_SDC $root/constraints/nuc_engine.sdc]

if {$mode ni {func shift}} {
  fail "CHECK_MODE must be func or shift"
}
if {$corner ni {SS TT FF}} {
  fail "CHECK_CORNER must be SS, TT or FF"
}
if {$work eq ""} {
  fail "no work folder given (CHECK_WORK)"
}
if {[llength $liberty] == 0} {
  fail "no Liberty files given (CHECK_LIBERTY)"
}
foreach file [concat [list $odb_file $spef $sdc_file] $liberty] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
file mkdir $work

# ----------------------------------------------------------------------
# Ports compared
# ----------------------------------------------------------------------

# In each mode, one input and one output reach registers behind a clock
# gate (pix_tdata[0], scan_in[1], scan_out[0]) and one of each is on
# cfg_clk.
set compared {
  func  {inputs  {pix_tdata[0] ofs_out_tready axil_wdata[0]}
         outputs {base_tdata[0] scan_out[0] axil_rdata[0]}}
  shift {inputs  {scan_in[0] scan_in[1] scan_in[6]}
         outputs {scan_out[2] scan_out[0] scan_out[6]}}
}
set inputs     [dict get $compared $mode inputs]
set outputs    [dict get $compared $mode outputs]
set model_load 10.0

# ----------------------------------------------------------------------
# Database under the model's constraints
# ----------------------------------------------------------------------

source $root/flow/pnr/model_setup.tcl

suppress_message STA 1212
foreach lib $liberty {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_db $odb_file
read_spef $spef
read_sdc_ideal_drivers $sdc_file

# write_timing_model sets the derates aside, and clock uncertainty is a
# constraint of the top, so both are left out here too.
unset_timing_derate
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set_clock_uncertainty -from $from -to $to 0
  }
}
set_clock_uncertainty 0 [all_clocks]

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}

proc worst_path {direction port delay} {
  set paths [find_timing_paths $direction $port -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $delay path $direction [get_full_name $port]"
  }
  return [lindex $paths 0]
}

# Launch and capture clock of a port's worst path. The figures below take
# the capture edge one period after the launch edge, so both clocks must
# share a period.
proc path_clocks {path} {
  set clocks {}
  foreach {key property} {launch startpoint_clock capture endpoint_clock} {
    set clock [get_property $path $property]
    if {$clock eq ""} {
      fail "a path to [get_full_name [get_property $path endpoint]] has no $property"
    }
    dict set clocks $key [get_name $clock]
  }
  set periods [lmap key {launch capture} {dict get $::periods [dict get $clocks $key]}]
  if {[lindex $periods 0] != [lindex $periods 1]} {
    fail "[dict get $clocks launch] and [dict get $clocks capture] have different periods"
  }
  return $clocks
}

# Each port keeps the clock of its SDC delay, because the port-budget
# procedures refuse to move or remove an input delay with a reference pin.
# An input then arrives at 0 ps, as in the model, so setup is the period
# less the slack and hold is the negated slack.
set input_figures {}
foreach name $inputs {
  set port   [get_ports $name]
  set clocks [path_clocks [worst_path -from $port max]]
  set_input_delay 0 -clock [dict get $clocks launch] $port
  set period [dict get $periods [dict get $clocks capture]]
  set setup  [expr {$period - [get_property [worst_path -from $port max] slack]}]
  set hold   [expr {-[get_property [worst_path -from $port min] slack]}]
  dict set input_figures $name [dict merge $clocks [dict create setup $setup hold $hold]]
}

# An output is captured at the port with no external delay, so its late
# clock-to-output is the period less the setup slack and its early one
# the hold slack.
set output_figures {}
foreach name $outputs {
  set port   [get_ports $name]
  set clocks [path_clocks [worst_path -to $port max]]
  set_output_delay 0 -clock [dict get $clocks capture] $port
  set_load $model_load $port
  set period [dict get $periods [dict get $clocks capture]]
  set late   [expr {$period - [get_property [worst_path -to $port max] slack]}]
  set early  [get_property [worst_path -to $port min] slack]
  dict set output_figures $name [dict merge $clocks [dict create late $late early $early]]
}

# ----------------------------------------------------------------------
# Reference and wrapper
# ----------------------------------------------------------------------

set channel [open $work/reference.tcl w]
puts $channel "# Written by view_model_reference.tcl from [file tail $odb_file] at $corner, mode $mode"
foreach {key value} [list mode $mode corner $corner load $model_load periods $periods \
                       inputs $input_figures outputs $output_figures] {
  puts $channel [list set reference($key) $value]
}
close $channel

# The wrapper carries the clocks and the compared buses at full width
set buses {}
foreach name [concat [dict keys $periods] $inputs $outputs] {
  regsub {\[\d+\]$} $name {} bus
  if {![dict exists $buses $bus]} {
    set bits [get_ports -quiet $bus]
    if {[llength $bits] == 0} {
      set bits [get_ports $bus\[*\]]
    }
    set indices {}
    foreach bit $bits {
      if {[regexp {\[(\d+)\]$} [get_full_name $bit] -> index]} {
        lappend indices $index
      }
    }
    set direction [expr {[get_property [lindex $bits 0] direction] eq "output" ? "output" : "input"}]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    dict set buses $bus "$direction $range$bus;"
  }
}
set channel [open $work/view_model_top.v w]
puts $channel "// Written by view_model_reference.tcl"
puts $channel "module view_model_top ([join [dict keys $buses] {, }]);"
dict for {bus declaration} $buses {
  puts $channel "  $declaration"
}
set connections {}
foreach bus [dict keys $buses] {
  lappend connections ".$bus\($bus\)"
}
puts $channel "  nuc_engine u_model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

puts "PASS  view_model_reference: [llength $inputs] inputs and [llength $outputs] outputs at $corner, mode $mode"
