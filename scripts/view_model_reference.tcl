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
# Database under the sign-off's derates
# ----------------------------------------------------------------------

# Ideal input drivers and no port delay, as in the model session. The
# derates, clock uncertainty and exceptions of the SDC stay.
source $root/flow/pnr/model_setup.tcl

suppress_message STA 1212
foreach lib $liberty {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_db $odb_file
set model_spef $spef
read_spef $model_spef
read_sdc_ideal_drivers $sdc_file {set_input_delay set_output_delay}

# ----------------------------------------------------------------------
# Figures of every port
# ----------------------------------------------------------------------

set near_load 10.0
set far_load  40.0

set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set checks      [input_figures [all_inputs]]
set clocked     [output_figures [all_outputs] $near_load]
set clocked_far [output_figures [all_outputs] $far_load]
set through     [through_figures [all_inputs] [all_outputs] $near_load]
set through_far [through_figures [all_inputs] [all_outputs] $far_load]
if {[dict size $checks] == 0 || [dict size $clocked] == 0} {
  fail "no input or output figures in the database"
}

# ----------------------------------------------------------------------
# Reference and wrapper
# ----------------------------------------------------------------------

set channel [open $work/reference.tcl w]
puts $channel "# Written by view_model_reference.tcl from [file tail $odb_file] at $corner, mode $mode"
foreach {key value} [list mode $mode corner $corner loads [list $near_load $far_load] periods $periods \
                       checks $checks clocked [list $clocked $clocked_far] \
                       through [list $through $through_far]] {
  puts $channel [list set reference($key) $value]
}
close $channel

# The wrapper carries every port at full width
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bus $name
  regexp {^(.*)\[(\d+)\]$} $name -> bus index
  set direction [expr {[get_property $port direction] eq "output" ? "output" : "input"}]
  if {![dict exists $buses $bus]} {
    dict set buses $bus [list $direction {}]
  }
  if {[info exists index]} {
    dict set buses $bus [list $direction [concat [lindex [dict get $buses $bus] 1] $index]]
    unset index
  }
}
set channel [open $work/view_model_top.v w]
puts $channel "// Written by view_model_reference.tcl"
puts $channel "module view_model_top ([join [dict keys $buses] {, }]);"
dict for {bus declaration} $buses {
  lassign $declaration direction indices
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $channel "  $direction $range$bus;"
}
set connections {}
foreach bus [dict keys $buses] {
  lappend connections ".$bus\($bus\)"
}
puts $channel "  nuc_engine u_model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

puts "PASS  view_model_reference: [dict size $checks] inputs and [dict size $clocked] outputs at $corner, mode $mode"
