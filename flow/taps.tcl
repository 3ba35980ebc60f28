source $::env(FLOW_DIR)/open.tcl

# TAPS AND END CAPS
# The halo matches the rows cut at the floorplan, so no row is cut again.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08
global_connect

write_db $::env(OUTPUT)
