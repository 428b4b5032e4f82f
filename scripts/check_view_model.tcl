# ----------------------------------------------------------------------
# check_view_model.tcl
# Timing model pair against its routed-database figures
# ----------------------------------------------------------------------

# Usage: CHECK_MODEL_LATE=build/views/nuc_engine_func_SS.lib
#        CHECK_MODEL_EARLY=build/views/nuc_engine_func_SS_early.lib
#        CHECK_WORK=build/checks/views/func_SS
#        sta -no_init -no_splash -exit check_view_model.tcl
# With both models, the late one is read as the max library and the early
# one as the min library. With one, only its own figures are judged.
# CHECK_WORK holds reference.tcl and view_model_top.v, written by
# view_model_reference.tcl in the same mode and corner.

proc fail {text} {
  puts "FAIL  check_view_model: $text"
  exit 1
}

if {![info exists ::check_view_model_inner]} {
  set ::check_view_model_inner 1
  if {[catch {source [info script]} message]} {
    fail "script error: $message"
  }
  exit 0
}

# An arc may be optimistic by the rounding of the model's values (five
# decimals) and of the table interpolation. Pessimism beyond the limit
# means the model no longer describes the block.
set tolerance        0.5
set pessimism_limit  5.0

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set late_model  [setting CHECK_MODEL_LATE]
set early_model [setting CHECK_MODEL_EARLY]
set work        [setting CHECK_WORK]
if {$late_model eq "" && $early_model eq ""} {
  fail "no model given (CHECK_MODEL_LATE, CHECK_MODEL_EARLY)"
}
foreach file [concat $late_model $early_model [list $work/reference.tcl $work/view_model_top.v]] {
  if {![file isfile $file]} {
    fail "no file '$file'"
  }
}
source $work/reference.tcl
set name nuc_engine_$reference(mode)_$reference(corner)

# ----------------------------------------------------------------------
# Models in a wrapper
# ----------------------------------------------------------------------

# Judged figures of each reading
if {$late_model ne "" && $early_model ne ""} {
  set reading "[file tail $late_model] (max) and [file tail $early_model] (min)"
  set judged  {setup hold late early}
} elseif {$late_model ne ""} {
  set reading [file tail $late_model]
  set judged  {setup hold late}
} else {
  set reading [file tail $early_model]
  set judged  {setup hold early}
}
set title "check_view_model $reading"

# The models must read back without a message
sta::redirect_string_begin
set status [catch {
  if {$late_model ne "" && $early_model ne ""} {
    read_liberty -max $late_model
    read_liberty -min $early_model
  } else {
    read_liberty [concat $late_model $early_model]
  }
  read_verilog $work/view_model_top.v
  link_design view_model_top
} message]
set messages [sta::redirect_string_end]
if {$status} {
  fail "reading the models stopped: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  fail "reading the models: $line"
}

set misses 0
proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}

foreach {file expected} [list $late_model $name $early_model ${name}_early] {
  if {$file ne "" && [get_libs -quiet $expected] eq ""} {
    miss "no library $expected in [file tail $file]"
  }
}

# Propagated clocks, as at the top after its tree is built. With ideal
# clocks OpenSTA takes the model's clock tree path out of every arc.
dict for {clock period} $reference(periods) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Figures of the models
# ----------------------------------------------------------------------

# From slacks with no uncertainty and no port delay: setup is the period
# less the slack, hold the negated slack, a late clock-to-output or
# input-to-output delay the period less the setup slack and an early one
# the hold slack.
proc keep {figures key value} {
  set early [expr {[lindex $key end-1] eq "early"}]
  if {![dict exists $figures {*}$key] || ($value > [dict get $figures {*}$key]) != $early} {
    dict set figures {*}$key $value
  }
  return $figures
}

proc period_of {path_end} {
  return [dict get $::reference(periods) [get_name [get_property $path_end endpoint_clock]]]
}

proc delay_figure {path_end} {
  set slack [expr {[$path_end slack] * 1e12}]
  if {[$path_end min_max] eq "max"} {
    return [list late [expr {[period_of $path_end] - $slack}]]
  }
  return [list early $slack]
}

set inputs  [all_inputs]
set outputs [all_outputs]
set model_checks {}
set model_clocked {}
set model_through {}

dict for {port clocks} $reference(checks) {
  foreach clock [dict keys $reference(periods)] {
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] \
                          -path_delay min_max -group_path_count 1] {
        if {[get_name [get_property $path_end endpoint_clock]] ne $clock} {
          continue
        }
        set slack [expr {[$path_end slack] * 1e12}]
        if {[$path_end min_max] eq "max"} {
          set model_checks [keep $model_checks [list $port $clock setup $rf] [expr {[period_of $path_end] - $slack}]]
        } else {
          set model_checks [keep $model_checks [list $port $clock hold $rf] [expr {-$slack}]]
        }
      }
    }
    unset_input_delay -clock $clock [get_ports $port]
  }
}

foreach load $reference(loads) {
  set_load $load $outputs
  set figures {}
  foreach clock [dict keys $reference(periods)] {
    set_output_delay 0 -clock $clock $outputs
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -from [get_clocks $clock] -${rf}_to $outputs \
                          -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
        lassign [delay_figure $path_end] kind value
        set output [get_full_name [get_property $path_end endpoint]]
        set figures [keep $figures [list $output $clock $kind $rf] $value]
      }
    }
    unset_output_delay -clock $clock $outputs
  }
  lappend model_clocked $figures

  set figures {}
  set clock [lindex [dict keys $reference(periods)] 0]
  set_output_delay 0 -clock $clock $outputs
  foreach port $inputs {
    set name [get_full_name $port]
    if {[dict exists $reference(periods) $name]} {
      continue
    }
    set_input_delay 0 -clock $clock $port
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -from $port -${rf}_to $outputs -path_delay min_max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        lassign [delay_figure $path_end] kind value
        set output [get_full_name [get_property $path_end endpoint]]
        set figures [keep $figures [list $name $output $kind $rf] $value]
      }
    }
    unset_input_delay -clock $clock $port
  }
  unset_output_delay -clock $clock $outputs
  lappend model_through $figures
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# Late figures (setup, hold, late delays) are optimistic below the
# database, early delays above it.
set worst {}
proc compare {label kind database model} {
  if {$kind ni $::judged} {
    return
  }
  if {$model eq ""} {
    miss "[join $label] $kind: no arc in the model"
    return
  }
  if {$database eq ""} {
    miss "[join $label] $kind: model arc with no path in the database"
    return
  }
  set difference [expr {$model - $database}]
  set optimism [expr {$kind eq "early" ? $difference : -$difference}]
  puts [format "%-18s %-9s %-6s %-5s %-6s %9.2f %9.2f %7.2f" {*}$label $kind $database $model $difference]
  foreach {measure value} [list optimism $optimism pessimism [expr {-$optimism}]] {
    if {![dict exists $::worst $kind $measure] || $value > [dict get $::worst $kind $measure]} {
      dict set ::worst $kind $measure $value
    }
  }
  if {$optimism > $::tolerance} {
    miss "[join $label] $kind optimistic by [format %.2f $optimism] ps (tolerance $::tolerance ps)"
  } elseif {-$optimism > $::pessimism_limit} {
    miss "[join $label] $kind pessimistic by [format %.2f [expr {-$optimism}]] ps (limit $::pessimism_limit ps)"
  }
}

proc value {figures key} {
  return [expr {[dict exists $figures {*}$key] ? [dict get $figures {*}$key] : ""}]
}

# Every key of either side, three levels deep, then the transitions
proc keys3 {database model} {
  set keys {}
  foreach figures [list $database $model] {
    dict for {first level} $figures {
      dict for {second level} $level {
        dict for {third level} $level {
          if {[list $first $second $third] ni $keys} {
            lappend keys [list $first $second $third]
          }
        }
      }
    }
  }
  return $keys
}

puts "Reading $reading, reference $reference(corner) $reference(mode), figures in ps"
puts [format "%-18s %-9s %-6s %-5s %-6s %9s %9s %7s" Port Clock/Pin Load Edge Figure Database Model Diff]

foreach key [keys3 $reference(checks) $model_checks] {
  lassign $key port clock kind
  foreach rf {rise fall} {
    compare [list $port $clock - $rf] $kind [value $reference(checks) [concat $key $rf]] \
      [value $model_checks [concat $key $rf]]
  }
}
foreach load $reference(loads) database_clocked $reference(clocked) model_figures $model_clocked \
        database_through $reference(through) model_path $model_through {
  foreach {database model} [list $database_clocked $model_figures $database_through $model_path] {
    foreach key [keys3 $database $model] {
      lassign $key port other kind
      foreach rf {rise fall} {
        compare [list $port $other $load $rf] $kind [value $database [concat $key $rf]] \
          [value $model [concat $key $rf]]
      }
    }
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set summary {}
foreach kind $judged {
  if {![dict exists $worst $kind]} {
    miss "no $kind figure compared"
    continue
  }
  lappend summary [format "%s %+.2f/%+.2f" $kind [dict get $worst $kind optimism] \
                     [dict get $worst $kind pessimism]]
}
puts "Worst optimism/pessimism in ps: [join $summary {, }]"
if {$misses > 0} {
  puts "FAIL  $title: $misses misses"
  exit 1
}
puts "PASS  $title: no arc optimistic by more than $tolerance ps, none pessimistic by more than $pessimism_limit ps"
