source $::env(FLOW_DIR)/open.tcl

# TIE CELLS AND PORT BUFFERS
# Synthesis leaves one tie cell for each module. Each load gets its own, so no constant net spans the block.
repair_tie_fanout */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout */TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs

# ROUTING LAYERS
# Set before placement, so that routability-driven placement sees the level's own layers.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# GLOBAL PLACEMENT
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# A second electrical pass cleans up the slews that sizing leaves behind.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design

write_db [file rootname $::env(OUTPUT)]_global.odb

# DETAILED PLACEMENT
# The half-density bands at the macro pins only steer global placement. The legalizer treats them as
# hard, and the taps in them then fail the row check, so they go before detailed placement.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers, tie cells and flops join the supply nets.
global_connect
write_db $::env(OUTPUT)
