source $::env(FLOW_DIR)/open.tcl
estimate_parasitics -placement

# TIMING VIEW
# The arcs are written without derates, since the top derates the block's cell as it does any other.
unset_timing_derate
write_timing_model -library_name cdpc_engine_$corners -cell_name cdpc_engine $::env(LIBERTY)

# PHYSICAL VIEW
if {[info exists ::env(LEF)]} {
  source $::env(FLOW_DIR)/abstract_lef.tcl
  write_partition_lef $::env(LEF)
}
