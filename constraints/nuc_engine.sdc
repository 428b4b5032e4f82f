# ----------------------------------------------------------------------
# nuc_engine.sdc
# Timing constraints of nuc_engine, all modes
# ----------------------------------------------------------------------

# Sign-off passes SIGNOFF_MODE (func or shift). The flow reads this file
# without it, as mode flow: functional clocks with scan_en and test_mode
# left free, so that shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set ::sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}
if {$::sdc_mode ni {flow func shift}} {
    error "nuc_engine.sdc: unknown mode $::sdc_mode"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

if {$::sdc_mode eq "shift"} {
    set core_period 10000
    set cfg_divide  1
} else {
    set core_period 943
    set cfg_divide  2
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is divided from core_clk in the SoC (passed through undivided in
# scan shift) and enters on its own port with its rising edges aligned to
# core_clk, so both form one timing domain.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by $cfg_divide [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The SoC must align the two ports' rising edges within 20 ps, the
# integration allowance. It is added to the uncertainty of every path
# between the two clocks.
set alignment 20
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
    set_clock_uncertainty -from $from -to $to -setup [expr {28 + $alignment}]
    set_clock_uncertainty -from $from -to $to -hold  [expr {8 + $alignment}]
}

# Ideal clocks until the tree is built. Sign-off and the flow's pass after
# clock tree synthesis set ::clock_tree_built to 1.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# Loads of scan_en past its buffer tree
proc scan_en_loads {net} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend loads {*}[scan_en_loads [get_nets -of_objects $output]]
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

if {$::sdc_mode eq "func"} {
    # Functional mode holds scan_en and test_mode low: scan muxes select
    # functional data, clock gates follow their enables and the reset
    # synchronizers are in use.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$::sdc_mode eq "shift"} {
    set scan_en_held {}
    foreach pin [scan_en_loads [get_nets scan_en]] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend scan_en_held $pin
        }
    }

    # Shift mode holds test_mode high, so the reset pins bypass their
    # synchronizers, and scan_en high at every load but the test enables of
    # the six clock gates, so chains shift. A constant 1 on an ICG's SE
    # removes its rising CLK to GCLK arc in OpenSTA, which would leave every
    # register behind the gates unclocked. The timer passes the clock through
    # a gate whose SE is free, and scan_en keeps its timing into the gates.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 $scan_en_held
}

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakerams have a typical timing view only, so their arcs carry 10%.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# at_mean_arrival ships with the sign-off tool, found here through the
# signoff command on the search path.
set signoff_path [lindex [auto_execok signoff] 0]
if {$signoff_path eq ""} {
    error "nuc_engine.sdc: the signoff command is not on the search path"
}
while {[file type $signoff_path] eq "link"} {
    set signoff_path [file join [file dirname $signoff_path] [file readlink $signoff_path]]
}
source [file join [file dirname [file dirname $signoff_path]] sdc.tcl]

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Budgets outside the block, in ps. In scan shift every port has half of
# the 10 ns period.
if {$::sdc_mode eq "shift"} {
    set west_budget 5000
    set east_budget 5000
    set axil_budget 5000
    set test_budget 5000
} else {
    set west_budget 470
    set east_budget 380
    set axil_budget 940
    set test_budget [expr {0.5 * $core_period}]
}

# West edge, SoC DMA: pixel stream in, offset load and unload
set west_inputs  [get_ports {pix_tvalid pix_tdata[*] pix_tlast pix_tuser ofs_in_tvalid ofs_in_tdata[*] ofs_in_tlast ofs_out_tready}]
set west_outputs [get_ports {pix_tready ofs_in_tready ofs_out_tvalid ofs_out_tdata[*] ofs_out_tlast}]
set_input_delay  {*}$core_outside -max $west_budget $west_inputs
set_input_delay  {*}$core_outside -min 0            $west_inputs
set_output_delay {*}$core_outside -max $west_budget $west_outputs
set_output_delay {*}$core_outside -min 0            $west_outputs

# East edge, tone mapper: base and detail streams out
set east_inputs  [get_ports {base_tready det_tready}]
set east_outputs [get_ports {base_tvalid base_tdata[*] base_tlast base_tuser det_tvalid det_tdata[*] det_tlast det_tuser}]
set_input_delay  {*}$core_outside -max $east_budget $east_inputs
set_input_delay  {*}$core_outside -min 0            $east_inputs
set_output_delay {*}$core_outside -max $east_budget $east_outputs
set_output_delay {*}$core_outside -min 0            $east_outputs

# South edge, AXI4-Lite and interrupt on cfg_clk
set axil_inputs  [get_ports {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] irq}]
set_input_delay  {*}$cfg_outside -max $axil_budget $axil_inputs
set_input_delay  {*}$cfg_outside -min 0            $axil_inputs
set_output_delay {*}$cfg_outside -max $axil_budget $axil_outputs
set_output_delay {*}$cfg_outside -min 0            $axil_outputs

# North edge, scan
set test_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0            $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0            $test_outputs

# The flow's own mode leaves scan_en and test_mode free for hold repair of
# the shift paths. Their setup at the functional period describes no mode
# (both are constants in func and are timed at 10 ns in shift), so it is cut
# there to keep repair from buffering their whole fanout.
if {$::sdc_mode eq "flow"} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set reset_bound 943

# The reset pins are asynchronous to both clocks. Each is sampled by its
# domain's two-flop synchronizer, and in test mode it drives that domain's
# reset directly. Their spread into the block is bounded to one core_clk
# period, so that a reset reaches every register and gated port in a cycle.
set_max_delay -ignore_clock_latency $reset_bound -from $reset_ports

# A max delay to an output port also carries the port's external delay.
# The budget is added back, so that paths from a reset pin to the gated
# ready and valid outputs keep the same bound inside the block.
set_max_delay -ignore_clock_latency [expr {$reset_bound + $west_budget}] -from $reset_ports -to $west_outputs
set_max_delay -ignore_clock_latency [expr {$reset_bound + $east_budget}] -from $reset_ports -to $east_outputs
set_max_delay -ignore_clock_latency [expr {$reset_bound + $axil_budget}] -from $reset_ports -to $axil_outputs

# An asynchronous pin has no edge to hold against. The first synchronizer
# stage resolves a change close to the clock.
set_false_path -hold -from $reset_ports
