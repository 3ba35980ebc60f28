source $::env(FLOW_DIR)/open.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps feed the strip's cells. M6 straps cross the whole tile, engines included, and
# land on the engines' M5 supply pins. The M7 to M9 mesh carries the supply from the bumps. The
# upper layers have about 0.4 ohm a square and each engine draws about 60 mW through its M5 pins, so
# every layer from M6 up gives a quarter or more of its area to each rail. A mesh a quarter as dense
# (runs/08) dropped 17% on VDD.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs stand clear of the engines' pin row at their south edge. With the first pair at 1.0 um
# a VDD strap lay over that row, and detailed routing stalled at 31 markers.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the cut spacing rules, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The buffer macros' M4 supply bars take vias from the M5 straps that cross them, and the engines'
# M5 supply pins from the M6 straps.
define_pdn_grid -name buffers -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid buffers -layers {M4 M5}
define_pdn_grid -name engines -macro -cells cdpc_engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M6}

pdngen
write_db $::env(OUTPUT)
