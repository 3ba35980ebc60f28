source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/margins.tcl
set reports [file join [file dirname $::env(OUTPUT)] reports]

# CONSTRAINTS WITH THE TREE
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# ROUTING LAYERS
# Signals stay at or below the level's top layer. M1 carries only the cells' pins, and the clock keeps
# to M4 and above.
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# GLOBAL ROUTE
# Global routing stops on any overflow, so the detailed router never starts on a congested plan.
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
# The repaired design is legalized and then routed afresh. The incremental route stopped on a repair
# buffer's net (GRT-0183, heap underflow in the maze router), and a whole global route takes half a
# minute here.
estimate_parasitics -global_routing
if {[split_slow_clock_leaves]} {
  estimate_parasitics -global_routing
}
repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
if {$::route_hold_margin eq ""} {
  repair_hold $::hold_margin $::scan_hold_margin
}
detailed_placement

# PORT HOLD
# Paths from the input ports lost up to 15 ps of hold slack between global routing and extraction,
# against a few ps elsewhere, so each one under 25 ps gets a buffer at its register. Scan enable and
# test mode fan out to every flop and are left to the repair above.
set test_ports [get_ports -quiet {scan_en test_mode}]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $test_ports $port] < 0 && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
for {set round 0} {$round < 3} {incr round} {
  set loads {}
  foreach path [find_timing_paths -path_delay min -from $inputs -slack_max 25 -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $loads} {
      lappend loads $pin
    }
  }
  puts "Port hold round $round: [llength $loads] registers"
  if {![llength $loads]} break
  foreach pin $loads {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name port_hold \
      -net_name port_hold_net
  }
  estimate_parasitics -global_routing
}
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion_repaired.rpt -verbose

# SETUP ON THE LAST ROUTE
# The hold and port buffers and the fresh route took 20 ps of the top's setup margin (runs/08), so
# setup is repaired once more where it fell below the margin.
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] * 1e12 < $::setup_margin} {
  repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $reports/congestion_final.rpt -verbose
}

# HOLD ON THE LAST ROUTE
# Setup repair swaps cells to faster Vt and takes hold back, 23 ps at the top with a 10 ps margin
# (runs/12), so where the level sets a routing hold margin, hold is repaired after the last setup
# repair, and the margin covers only the step from this estimate to extraction. Buffers that would
# take setup under its margin are left out. Only the nets that the buffers change are routed again: a
# fresh global route moved the top's worst setup path by 43 ps. The buffers' legalization can still
# cost setup (36 ps on the gain multiplier in one trial), so setup is repaired again where it fell
# under its margin, and hold after it, at most three times.
if {$::route_hold_margin ne ""} {
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -global_routing
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$round > 0 && $setup >= $::setup_margin} break
    puts [format "Hold round %d: setup WNS %.1f ps" $round $setup]
    global_route -start_incremental
    # Slew on the last route: the repair above comes before legalization and the fresh route, whose
    # estimate can be higher. Where the level sets a margin for this route, slew is repaired to it
    # before hold, so that hold is repaired on the buffered nets.
    if {$round == 0 && [margin ROUTE_SLEW_MARGIN ""] ne ""} {
      repair_design -slew_margin [margin ROUTE_SLEW_MARGIN ""] -cap_margin $::slew_margin
    }
    if {$round > 0} {
      repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
    }
    repair_hold $::route_hold_margin $::route_scan_hold_margin $::setup_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt -verbose
  }
}

# ANTENNAS
repair_antennas
check_antennas -report_file $reports/antennas_global.rpt

estimate_parasitics -global_routing
report_figures global_route
global_connect
write_db [file rootname $::env(OUTPUT)]_global.odb

# DETAILED ROUTE
# The router's result depends on its thread count, so the count is pinned. The layers are those set
# for global routing.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set markers 0
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc
puts "Router violations: $markers"
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
check_antennas -report_file $reports/antennas.rpt
write_db [file rootname $::env(OUTPUT)]_detailed.odb

# FILL
# Filler only: decaps added after routing can break spacing to the wires. A gap takes the filler of its
# neighbours' Vt, so all three are offered.
set fill {}
foreach vt {L R SL} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
