# Flat timing across the hierarchy: the top's and the engines' final netlists with their own
# parasitics, one corner and one mode per session. Run by scripts/flat_timing.sh.
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(SIGNOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]

# LIBRARIES
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS AND PARASITICS
# The engine's netlist defines cdpc_engine, which the top's netlist instantiates four times.
read_verilog $out/cdpc_engine/layout/final.v
read_verilog $out/cdpc_tile/layout/final.v
link_design cdpc_tile
set spef_top [glob -nocomplain $out/cdpc_tile/parasitics/*$::env(SPEF_CORNER)*.spef]
set spef_engine [glob -nocomplain $out/cdpc_engine/parasitics/*$::env(SPEF_CORNER)*.spef]
if {[llength $spef_top] != 1 || [llength $spef_engine] != 1} {
  puts "flat_timing: FAIL, no single SPEF for corner $corner ($spef_top / $spef_engine)"
  exit 1
}
read_spef $spef_top
foreach engine {u_eng_x0 u_eng_x1 u_eng_y0 u_eng_y1} {
  read_spef -path $engine $spef_engine
}

# CONSTRAINTS
# The top's SDC with the tree built: port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc flow/cdpc_tile.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# REPORTS
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "FIGURE flat_setup_slack_%s_%s_ns %.4f" $mode $corner [expr {$setup / 1e-9}]]
puts [format "FIGURE flat_hold_slack_%s_%s_ns %.4f" $mode $corner [expr {$hold / 1e-9}]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_tns
