# ----------------------------------------------------------------------
# timing_model.tcl
# Late and early Liberty models of the final database
# ----------------------------------------------------------------------

# One corner and one mode a session. With several corners loaded, a
# timing model gets the slow corner's clock-to-output at every corner.
set mode      $::env(SIGNOFF_MODE)
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
if {$mode ni {func shift}} {
  error "timing_model.tcl: SIGNOFF_MODE must be func or shift, not '$mode'"
}
file mkdir $views_dir
source [file join [file dirname [info script]] model_setup.tcl]

suppress_message STA 1212
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_db $::env(PNR_DIR)/final.odb
set model_spef $::env(PNR_DIR)/final.spef
read_spef $model_spef
read_sdc_ideal_drivers $::env(PNR_SDC) {set_input_delay set_output_delay}

# ----------------------------------------------------------------------
# Writer's model
# ----------------------------------------------------------------------

# write_timing_model sets the derates aside and writes the late
# clock-to-output only. Its file gives the arcs and tables, and the
# figures below give their values.
set writer_model $::env(PNR_DIR)/model_${mode}_${corner}_writer.lib
write_timing_model -library_name nuc_engine_${mode}_$corner -cell_name nuc_engine $writer_model

# ----------------------------------------------------------------------
# Derated figures
# ----------------------------------------------------------------------

# The SDC's derates are in force here. The outputs are read at the SDC's
# port load and at a second load, which sets the slope of each table.
set near_load 10.0
set far_load  40.0

set checks      [input_figures [all_inputs]]
set clocked     [output_figures [all_outputs] $near_load]
set clocked_far [output_figures [all_outputs] $far_load]
set through     [through_figures [all_inputs] [all_outputs] $near_load]
set through_far [through_figures [all_inputs] [all_outputs] $far_load]

# ----------------------------------------------------------------------
# Late and early models
# ----------------------------------------------------------------------

proc interpolate {loads values load} {
  set last [expr {[llength $loads] - 2}]
  for {set index 0} {$index < $last && $load > [lindex $loads $index+1]} {incr index} {}
  lassign [lrange $loads $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc figure {figures key} {
  if {![dict exists $figures {*}$key]} {
    error "timing_model.tcl: no database figure for [join $key]"
  }
  return [dict get $figures {*}$key]
}

# Each value line of the writer's file is replaced. Check arcs take the
# derated setup and hold in both models. A delay table is moved and
# tilted so that it gives the derated figure at both loads, the late one
# in the late model and the early one in the early model. Transition
# tables and the clock tree paths are the writer's.
#
# OpenSTA adds an output pin's own capacitance (the block's wire to the
# port) to the load on the model's arc, so the tables are matched at the
# external load plus that capacitance.
proc write_model {file library kind} {
  global writer_model checks through through_far clocked clocked_far near_load far_load
  set in  [open $writer_model]
  set out [open $file w]
  set pin ""
  set related ""
  set type ""
  set group ""
  set loads {}
  set pin_load 0.0
  while {[gets $in line] >= 0} {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set pin_load 0.0
    } elseif {[regexp {^\s*capacitance : ([-\d.]+);} $line -> pin_load]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> group]} {
      set loads {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
      set loads [split [string map {" " ""} $axis] ,]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent table tail]} {
      set values [split [string map {" " ""} $table] ,]
      set rf [expr {[string match rise* $group] || $group eq "cell_rise" ? "rise" : "fall"}]
      set delays {}
      switch -glob $type,$group {
        setup_rising,*_constraint {
          set values [list [figure $checks [list $pin $related setup $rf]]]
        }
        hold_rising,*_constraint {
          set values [list [figure $checks [list $pin $related hold $rf]]]
        }
        rising_edge,cell_* {
          set delays [list $clocked $clocked_far]
        }
        combinational,cell_* {
          set delays [list $through $through_far]
        }
      }
      if {[llength $delays]} {
        set key [list $pin $related $kind $rf]
        if {$type eq "combinational"} {
          set key [list $related $pin $kind $rf]
        }
        set near [figure [lindex $delays 0] $key]
        set far  [figure [lindex $delays 1] $key]
        set writer_near [interpolate $loads $values [expr {$near_load + $pin_load}]]
        set writer_far  [interpolate $loads $values [expr {$far_load + $pin_load}]]
        set slope [expr {($far - $near) / ($writer_far - $writer_near)}]
        set values [lmap value $values {expr {$near + $slope * ($value - $writer_near)}}]
      }
      set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\")$tail"
    }
    puts $out $line
  }
  close $in
  close $out
}

write_model $views_dir/nuc_engine_${mode}_$corner.lib nuc_engine_${mode}_$corner late
write_model $views_dir/nuc_engine_${mode}_${corner}_early.lib nuc_engine_${mode}_${corner}_early early
