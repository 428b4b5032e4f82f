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
