# One file serves both modes: SIGNOFF_MODE picks func or shift, and the flow alone sets TEST_PINS_FREE to leave scan_en unheld.
set timing_mode $::env(SIGNOFF_MODE)
set core_period [dict get {func 1000 shift 10000} $timing_mode]

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
if {![info exists ::env(TEST_PINS_FREE)]} {
  # Scan enable is held per mode: 0 in func, 1 in shift, where it also opens the clock gates.
  set_case_analysis [dict get {func 0 shift 1} $timing_mode] [get_ports scan_en]
} else {
  # Left free, scan enable only ever switches in test, so its paths get the shift period of ten core
  # cycles, with hold kept at the launch edge.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The macros have a typical Liberty view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]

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
set port_budget [dict get [list func 500 shift [expr {0.4 * $core_period}]] $timing_mode]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay {*}$core_outside -max $port_budget $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max $port_budget [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
