source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl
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
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR WITH ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
set slvt {}
foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
  if {![get_property $cell dont_use]} {
    lappend slvt $cell
  }
}
set_dont_use $slvt
repair_timing -hold -hold_margin 10
unset_dont_use $slvt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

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
set_thread_count 6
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

# FILL
# Every row gap is filled, decaps first, so that the wells run through.
set fill {}
foreach size {10 6 4 2 1} {
  lappend fill DECAPx${size}_ASAP7_75t_L
}
lappend fill FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
filler_placement $fill
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
