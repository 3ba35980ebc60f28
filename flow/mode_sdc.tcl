# Hand-off SDC of one mode (SIGNOFF_MODE), written from the level's final database. The flow's stages
# leave scan_en and test_mode free (TEST_PINS_FREE); the integrator's SDC holds them per mode, as
# sign-off does, so that variable is dropped here.
unset -nocomplain ::env(TEST_PINS_FREE)
source $::env(FLOW_DIR)/open.tcl
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
puts "mode_sdc: $::env(SIGNOFF_MODE) constraints of $::env(DESIGN) in $::env(OUTPUT)"
