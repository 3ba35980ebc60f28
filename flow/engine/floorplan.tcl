source $::env(FLOW_DIR)/open.tcl

# OUTLINE
# The core is sized from the synthesized cell area at the planned utilization, plus the macros.
set utilization 0.52
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set side [expr {sqrt($cell_area / $utilization + $macro_area)}]
set core_width [expr {ceil($side / 0.216) * 0.216}]
set core_height [expr {ceil($side / 0.27) * 0.27}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Outline: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" $core_width $core_height $cell_area $macro_area]

# MACROS
# Each macro is found by instance and master, placed flush with the core edge, and turned so that its
# pin edge (the left edge in R0) faces the logic it serves. The origin goes to the nearest 48 nm step
# inside the core, which puts the pins on M4 and M5 tracks.
proc place_flush {name master orientation x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "no $master instance named $name"
  }
  set core [$block getCoreArea]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {0.048 * round($x / 0.048)}]
  set y [expr {0.048 * round($y / 0.048)}]
  if {$x < [ord::dbu_to_microns [$core xMin]]} { set x [expr {$x + 0.048}] }
  if {$x + $width > [ord::dbu_to_microns [$core xMax]]} { set x [expr {$x - 0.048}] }
  if {$y < [ord::dbu_to_microns [$core yMin]]} { set y [expr {$y + 0.048}] }
  if {$y + $height > [ord::dbu_to_microns [$core yMax]]} { set y [expr {$y - 0.048}] }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $inst
}
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set middle [expr {($left + $right) / 2}]

# Reorder buffer at the north-west corner, pins east into the FFT.
place_flush u_reorder/u_ram/u_macro fakeregfile_128x64 MY $left [expr {$top - 33.6}]

# Delay line at the north-east corner, pins west into the IFFT.
place_flush u_ifft/u_delay/u_macro fakeregfile_64x64 R0 [expr {$right - 8.36}] [expr {$top - 28.0}]

# Coefficient tables on the north edge, facing each other across one pin channel above the weighting.
set table_channel 10.8
place_flush u_coef/u_table0/u_macro fakeram7_128x64 MY [expr {$middle - $table_channel / 2 - 16.72}] [expr {$top - 21.6}]
place_flush u_coef/u_table1/u_macro fakeram7_128x64 R0 [expr {$middle + $table_channel / 2}] [expr {$top - 21.6}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# KEEP-OUTS
# Rows stop a halo short of every macro. The pin edges get a half-density band for the hold buffers
# that the macros' inputs need.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
set pin_band 5.4
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $halo + $pin_band}] $y1] -max_density 50
  } else {
    create_blockage -region [list [expr {$x0 - $halo - $pin_band}] [expr {$y0 - $halo}] $x0 $y1] -max_density 50
  }
}

# PINS
# South edge, west to east: scan inputs, data and configuration inputs, the clock at the middle,
# outputs, scan outputs. Pins sit on M5 tracks.
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
set inputs [concat [bits scan_in 4] scan_en rst_n blk_start [bits blk_sym 12] cfg_we cfg_re cfg_swap \
  [bits cfg_addr 7] [bits cfg_wdata 32]]
set outputs [concat cfg_bank [bits cfg_rdata 32] out_valid [bits out_sample 40] [bits scan_out 4]]
set ports [concat $inputs clk $outputs]
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr port_count
  }
}
if {$port_count != [llength $ports]} {
  error "the pin order lists [llength $ports] ports, the netlist has $port_count"
}
set pin_left [expr {$left + 2.0}]
set pitch [expr {floor(($right - 2.0 - $pin_left) / ([llength $ports] - 1) / 0.048) * 0.048}]
set index 0
foreach port $ports {
  if {[$block findBTerm $port] eq "NULL"} {
    error "no port $port"
  }
  set x [expr {0.012 + 0.048 * round(($pin_left + $index * $pitch - 0.012) / 0.048)}]
  place_pin -pin_name $port -layer M5 -location [list $x 0.144] -pin_size {0.024 0.288} -force_to_die_boundary
  incr index
}

write_db $::env(OUTPUT)
