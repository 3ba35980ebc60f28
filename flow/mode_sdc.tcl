# Hand-off SDC of one mode (SIGNOFF_MODE), written from the level's final database. The flow's stages
# leave scan_en and test_mode free (TEST_PINS_FREE); the integrator's SDC holds them per mode, as
# sign-off does, so that variable is dropped here.
unset -nocomplain ::env(TEST_PINS_FREE)

# The tree is built, so the port budgets count from the mean arrival at the port registers. The flag
# must be set before open.tcl reads the SDC, or each delay is written without its reference pin.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
puts "mode_sdc: $::env(SIGNOFF_MODE) constraints of $::env(DESIGN) in $::env(OUTPUT)"
