# ----------------------------------------------------------------------
# model_setup.tcl
# Constraints under which the timing models are written
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------

# The SDC is read without its driving cells and port loads, because
# neither set_drive 0 nor set_load 0 clears them in OpenSTA. The buffer
# on core_clk would add 45 ps of clock latency to the model's arcs at SS.
# With the SDC's 10 fF on each output, every clock-to-output arc of the
# models came out 22 to 28 ps above the routed database at SS (12 ps at
# FF) in pnr-16, as if the output driver's delay into that load were
# counted once in the arrival and again in the table's load axis; read
# without it, the arcs of the same database agree within 1.3 ps.
proc read_sdc_ideal_drivers {file {dropped {}}} {
  set renamed [concat {set_driving_cell set_load} $dropped]
  foreach command $renamed {
    rename ::$command ::${command}_sdc
    proc ::$command {args} {}
  }
  set status [catch {read_sdc $file} message options]
  foreach command $renamed {
    rename ::$command {}
    rename ::${command}_sdc ::$command
  }
  if {$status} {
    return -options $options $message
  }
  set_drive 0 [all_inputs]
}

# The port figures below also read the SDC without its port delays
# (dropped set_input_delay and set_output_delay), because an input delay
# with a reference pin can be neither replaced nor removed in OpenSTA.

# ----------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------

# Figures of every port in ps, as write_timing_model defines them, under
# whatever derates the session holds. An input arrives at its clock's
# edge: setup is its data delay less the capture latency plus the check's
# margin, hold the capture latency less the data delay plus the margin.
# A clock-to-output is the arrival at the output after the launch edge.
proc path_figure {path_end} {
  set data    [expr {[$path_end data_arrival_time] * 1e12}]
  set latency [expr {[$path_end target_clk_delay] * 1e12}]
  set margin  [expr {[$path_end margin] * 1e12}]
  if {[$path_end min_max] eq "max"} {
    return [list setup [expr {$data - $latency + $margin}]]
  }
  return [list hold [expr {$latency - $data + $margin}]]
}

proc worse {figures key value} {
  if {![dict exists $figures {*}$key] || $value > [dict get $figures {*}$key]} {
    dict set figures {*}$key $value
  }
  return $figures
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# The latest arrival of the max paths, the earliest of the min paths
proc bound {figures key rf path_end value} {
  set late [expr {[$path_end min_max] eq "max"}]
  set key [concat $key [expr {$late ? "late" : "early"}] $rf]
  if {![dict exists $figures {*}$key] || ($value > [dict get $figures {*}$key]) == $late} {
    dict set figures {*}$key $value
  }
  return $figures
}

# Setup and hold of each input against each clock: input, clock, setup or
# hold, rise or fall. Run it with no port delay on the outputs. A max
# delay (the reset pins) ranks its paths by a slack without the capture
# latency, so for those every endpoint is read.
proc input_figures {inputs} {
  set figures {}
  set clock_ports [clock_ports]
  foreach port $inputs {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach clock [all_clocks] {
      set_input_delay 0 -clock $clock $port
      foreach rf {rise fall} {
        set path_ends [find_timing_paths -${rf}_from $port -to $clock -path_delay min_max \
                         -group_path_count 1]
        foreach path_end $path_ends {
          if {[$path_end is_path_delay]} {
            set path_ends [find_timing_paths -${rf}_from $port -to $clock -path_delay min_max \
                             -group_path_count 100000 -endpoint_path_count 1]
            break
          }
        }
        foreach path_end $path_ends {
          if {[get_name [get_property $path_end endpoint_clock]] ne [get_name $clock]} {
            continue
          }
          lassign [path_figure $path_end] check value
          set figures [worse $figures [list $name [get_name $clock] $check $rf] $value]
        }
      }
      unset_input_delay -clock $clock $port
    }
  }
  return $figures
}

# OpenSTA times a net without its SPEF once a load is set on its port
# after the first timing update, so the models of pnr-23 left out the
# wire of every output net (det_tdata[32] at SS: 454.34 ps against
# 457.53 ps in the flat view, run views-01). The SPEF that the session
# read, ::model_spef, is read again after each load.
proc load_outputs {load outputs} {
  set_load $load $outputs
  read_spef $::model_spef
}

# Late and early clock-to-output of each output by launch clock: output,
# clock, late or early, rise or fall, at the given load on every output.
proc output_figures {outputs load} {
  set figures {}
  load_outputs $load $outputs
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock $outputs
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -from $clock -${rf}_to $outputs -path_delay min_max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set name  [get_full_name [get_property $path_end endpoint]]
        set value [expr {[$path_end data_arrival_time] * 1e12}]
        set figures [bound $figures [list $name [get_name $clock]] $rf $path_end $value]
      }
    }
    unset_output_delay -clock $clock $outputs
  }
  return $figures
}

# Input-to-output delays: input, output, late or early, rise or fall of
# the output. Run it last and with no port delay set. The SDC cuts hold
# from the reset pins, whose paths to the gated outputs still need an
# early delay, so the hold exceptions from the inputs are removed here.
proc through_figures {inputs outputs load} {
  set figures {}
  set clock_ports [clock_ports]
  unset_path_exceptions -hold -from $inputs
  set clock [lindex [all_clocks] 0]
  load_outputs $load $outputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $inputs {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set_input_delay 0 -clock $clock $port
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -from $port -${rf}_to $outputs -path_delay min_max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set output [get_full_name [get_property $path_end endpoint]]
        set value  [expr {[$path_end data_arrival_time] * 1e12}]
        set figures [bound $figures [list $name $output] $rf $path_end $value]
      }
    }
    unset_input_delay -clock $clock $port
  }
  unset_output_delay -clock $clock $outputs
  return $figures
}
