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
proc read_sdc_ideal_drivers {file} {
  set renamed {set_driving_cell set_load}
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

# ----------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------

# A clock gate whose SE pin is a constant 1 loses its rising CLK to GCLK
# arc in OpenSTA, so no register behind the six gates launches or
# captures a path (scan_out[0] among them). Every other load of scan_en
# is held at 1 instead, and the port and the gates' SE pins stay free.
# The false path keeps scan_en itself untimed, as it is in shift.
proc scan_en_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set out [get_pins -of_objects $cell -filter "direction == output"]
      lappend loads {*}[scan_en_loads [get_nets -of_objects $out]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc hold_shift_past_gates {} {
  set held {}
  set gates {}
  foreach pin [scan_en_loads [get_nets scan_en]] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gates $pin
    } else {
      lappend held $pin
    }
  }
  if {[llength $gates] == 0 || [llength $held] == 0} {
    error "model_setup.tcl: scan_en reaches [llength $gates] gate and [llength $held] other pins"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $held
  set_false_path -from [get_ports scan_en]
  puts "shift: scan_en held at 1 on [llength $held] pins, free on [llength $gates] gate pins"
}
