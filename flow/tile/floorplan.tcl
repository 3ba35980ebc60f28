source $::env(FLOW_DIR)/open.tcl

# OUTLINE
# Four engines stand in a row along the north edge with channels between them, over a strip along
# the south edge that holds the buffer bank and the top logic.
set engine [[ord::get_db] findMaster cdpc_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set engine_height [ord::dbu_to_microns [$engine getHeight]]
set channel 10.8
set strip 50.0
set core_width [expr {ceil((4 * $engine_width + 3 * $channel) / 0.216) * 0.216}]
set core_height [expr {ceil(($engine_height + $strip) / 0.27) * 0.27}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Outline: core %.2f x %.2f um, engine %.2f x %.2f um" $core_width $core_height $engine_width $engine_height]

# MACROS
# Each macro is found by instance and master and placed flush with the core edge. The buffer macros'
# pin edge (the left edge in R0) faces the channel of its pair. The origin goes to the nearest 48 nm
# step inside the core, which puts the pins on M4 and M5 tracks.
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
set middle [expr {0.216 * round(($left + $right) / 2 / 0.216)}]

# Engines X0, X1, Y0, Y1 from west to east, pins south toward the strip.
set x $left
foreach name {u_eng_x0 u_eng_x1 u_eng_y0 u_eng_y1} {
  place_flush $name cdpc_engine R0 $x [expr {$top - $engine_height}]
  set x [expr {$x + $engine_width + $channel}]
}

# Buffer bank: X pairs west of the pin field, Y pairs east of it, each pair facing across its own
# channel. The gap between bank and pin field keeps the strip's full height free for the gain logic.
set pin_field 36.0
set gain_gap 20.0
set pair_channel 8.0
set pair_gap 2.16
set buffer_width 8.36
set x [expr {$middle - $pin_field - $gain_gap - 2 * (2 * $buffer_width + $pair_channel) - $pair_gap}]
foreach engine_name {x0 x1 y0 y1} {
  place_flush u_buf_${engine_name}_even/u_macro fakeregfile_128x64 MY $x $bottom
  set x [expr {$x + $buffer_width + $pair_channel}]
  place_flush u_buf_${engine_name}_odd/u_macro fakeregfile_128x64 R0 $x $bottom
  set x [expr {$x + $buffer_width + $pair_gap}]
  if {$engine_name eq "x1"} {
    set x [expr {$middle + $pin_field + $gain_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}

# KEEP-OUTS
# Rows stop a halo short of every macro. Each buffer pair's channel is held at half density for the
# hold buffers that the macros' inputs need.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach engine_name {x0 x1 y0 y1} {
  set box [[$block findInst u_buf_${engine_name}_even/u_macro] getBBox]
  set x0 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list $x0 $bottom [expr {$x0 + $pair_channel}] [expr {$y1 + $halo}]] -max_density 50
}

# PINS
# South edge, west to east: symbols X, the first half of the samples, take, slip, clock and reset at
# the middle, the second half of the samples, symbols Y. Samples interleave X and Y bit by bit.
# The ring enters on the west edge and leaves on the east edge.
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}
proc samples {first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "smp_x0\[$i\]" "smp_y0\[$i\]" "smp_x1\[$i\]" "smp_y1\[$i\]"
  }
  return $names
}
proc place_one {port edge layer along} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[$block findBTerm $port] eq "NULL"} {
    error "no port $port"
  }
  set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
  switch $edge {
    south { set location [list $along 0.144] }
    north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - 0.144}]] }
    west { set location [list 0.144 $along] }
    east { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.144}] $along] }
  }
  set size [expr {$edge in {south north} ? {0.024 0.288} : {0.288 0.024}}]
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
proc place_row {ports edge layer start pitch} {
  set index 0
  foreach port $ports {
    place_one $port $edge $layer [expr {$start + $index * $pitch}]
    incr index
  }
  return $index
}
set pin_pitch 0.576
set south [concat sym_valid [bits sym_x 12] [samples 0 11] take slip clk rst_n [samples 12 23] [bits sym_y 12]]
set west [concat ring_clk ring_rst_n ring_in_valid [bits ring_in_data 8] {scan_in[19]} {scan_out[19]}]
set east [concat ring_out_valid [bits ring_out_data 8]]
set placed 0
set field_start [expr {$middle - ([llength $south] - 1) * $pin_pitch / 2}]
incr placed [place_row $south south M5 $field_start $pin_pitch]
incr placed [place_row $west west M4 [expr {$bottom + $strip / 2}] $pin_pitch]
incr placed [place_row $east east M4 [expr {$bottom + $strip / 2}] $pin_pitch]

# SCAN PINS
# Each engine's scan pins face south, so its chain ports sit on the south edge right below them.
# Scan ports on the north edge had run 260 um through the middle channel to the engines' pins. The
# top's own chains, scan enable and test mode spread along the strip. Ports that would fall inside
# the pin field move out to its nearer end.
set wanted {}
foreach {index name} {0 u_eng_x0 1 u_eng_x1 2 u_eng_y0 3 u_eng_y1} {
  set origin [[[$block findInst $name] getBBox] xMin]
  foreach pin {scan_in scan_out} {
    for {set bit 0} {$bit < 4} {incr bit} {
      set box [[$engine findMTerm "$pin\[$bit\]"] getBBox]
      lappend wanted [list "$pin\[[expr {4 * $index + $bit}]\]" \
        [ord::dbu_to_microns [expr {$origin + ([$box xMin] + [$box xMax]) / 2}]]]
    }
  }
}
foreach {chain fraction} {16 0.15 17 0.5 18 0.85} {
  set along [expr {$left + $fraction * ($right - $left)}]
  lappend wanted [list "scan_in\[$chain\]" $along] [list "scan_out\[$chain\]" $along]
}
lappend wanted [list scan_en $middle] [list test_mode $middle]
set field_end [expr {$field_start + ([llength $south] - 1) * $pin_pitch}]
set west_side {}
set east_side {}
foreach item $wanted {
  if {[lindex $item 1] < $middle} {
    lappend west_side $item
  } else {
    lappend east_side $item
  }
}
set limit [expr {$field_start - $pin_pitch}]
foreach item [lsort -real -decreasing -index 1 $west_side] {
  lassign $item port along
  set along [expr {min($along, $limit)}]
  place_one $port south M5 $along
  set limit [expr {$along - $pin_pitch}]
  incr placed
}
set limit [expr {$field_end + $pin_pitch}]
foreach item [lsort -real -increasing -index 1 $east_side] {
  lassign $item port along
  set along [expr {max($along, $limit)}]
  place_one $port south M5 $along
  set limit [expr {$along + $pin_pitch}]
  incr placed
}

set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr port_count
  }
}
if {$port_count != $placed} {
  error "the pin plan places $placed ports, the netlist has $port_count"
}

write_db $::env(OUTPUT)
