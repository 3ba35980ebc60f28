source $::env(FLOW_DIR)/open.tcl

# TIMING VIEW
# The arcs are written without derates, since the top derates the block's cell as it does any other.
unset_timing_derate
estimate_parasitics -placement
write_timing_model -library_name cdpc_engine_$corners -cell_name cdpc_engine $::env(LIBERTY)

# PHYSICAL VIEW
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
