# One file serves both modes: SIGNOFF_MODE picks func or shift, and the flow alone sets TEST_PINS_FREE to leave scan_en and test_mode unheld.
set timing_mode $::env(SIGNOFF_MODE)
set core_period [dict get {func 1000 shift 10000} $timing_mode]
set ring_period [dict get {func 8000 shift 10000} $timing_mode]

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
if {![info exists ::env(TEST_PINS_FREE)]} {
  # Scan enable and test mode are held per mode: 0 in func, 1 in shift, where they also open the clock
  # gates and pass the resets around their synchronizers.
  set_case_analysis [dict get {func 0 shift 1} $timing_mode] [get_ports {scan_en test_mode}]
} else {
  # Left free, scan enable and test mode only ever switch in test, so their paths get the shift period
  # of ten core cycles, with hold kept at the launch edge.
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
  # Into the ring domain they also meet the crossing bound below, which assumes the core period. In
  # test both clocks run at the shift period, so the bound is the shift period's.
  set_max_delay [expr {10 * $core_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] \
    -to [get_clocks ring_clk]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The buffer macros have a typical Liberty view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT ELECTRICAL
# A timing view is written without the port driver and load. write_timing_model counts the clock
# port's driver into every arc, and the output load into every clock-to-output arc on top of the
# load that the parent gives it (10 ps too late on the engine's outputs, runs/12).
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test [expr {0.4 * $core_period}]
set ring_test [expr {0.4 * $ring_period}]
if {$timing_mode eq "func"} {
  set core_inputs [list 450 {sym_valid sym_x* sym_y*} 400 {take slip} $core_test [concat $core_scan_in scan_en test_mode]]
  set core_outputs [list 450 smp_* $core_test $core_scan_out]
  set ring_inputs [list 3200 ring_in_* $ring_test {scan_in[19]}]
  set ring_outputs [list 3200 ring_out_* $ring_test {scan_out[19]}]
} else {
  set core_inputs [list $core_test [concat sym_valid sym_x* sym_y* take slip $core_scan_in scan_en test_mode]]
  set core_outputs [list $core_test [concat smp_* $core_scan_out]]
  set ring_inputs [list $ring_test {ring_in_* scan_in[19]}]
  set ring_outputs [list $ring_test {ring_out_* scan_out[19]}]
}
foreach {budget names} $core_inputs {
  set_input_delay {*}$core_outside -max $budget [get_ports $names]
  set_input_delay {*}$core_outside -min 0 [get_ports $names]
}
foreach {budget names} $core_outputs {
  set_output_delay {*}$core_outside -max $budget [get_ports $names]
  set_output_delay {*}$core_outside -min 0 [get_ports $names]
}
# Scan enable and test mode are timed against clk alone. Their paths into the ring domain fall under
# the clk to ring_clk bound below.
foreach {budget names} $ring_inputs {
  set_input_delay {*}$ring_outside -max $budget [get_ports $names]
  set_input_delay {*}$ring_outside -min 0 [get_ports $names]
}
foreach {budget names} $ring_outputs {
  set_output_delay {*}$ring_outside -max $budget [get_ports $names]
  set_output_delay {*}$ring_outside -min 0 [get_ports $names]
}

# RESETS
# rst_n and ring_rst_n are asynchronous and enter through reset_sync, so they get a bound of one core
# period in place of a budget, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The ring handshake crosses through sync_2ff both ways, and the held address, data and response are
# captured under the synchronized strobe. A bound of one core period keeps every bit settled before
# the strobe arrives. Hold has no meaning between asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
