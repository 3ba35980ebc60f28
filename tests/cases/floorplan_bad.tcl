read_db $::env(INPUT)
set block [ord::get_db_block]

# Delay line mirrored, so its pins face the core edge instead of the IFFT.
set delay_line [$block findInst u_ifft/u_delay/u_macro]
$delay_line setPlacementStatus PLACED
$delay_line setLocationOrient MY
$delay_line setPlacementStatus FIRM

# One output moved to the north edge.
set die [$block getDieArea]
set pin [[$block findBTerm out_valid] getBBox]
set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
place_pin -pin_name out_valid -layer M5 -location [list $x [expr {[ord::dbu_to_microns [$die yMax]] - 0.144}]] \
  -pin_size {0.024 0.288} -force_to_die_boundary

write_db $::env(OUTPUT)
