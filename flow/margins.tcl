# REPAIR MARGINS
# Each level sets its own through the environment, in ps and percent. The defaults are the engine's,
# which met sign-off with them. The top's repairs at estimated parasitics came out 28 ps short of setup,
# 15 ps short of hold and 20 pins over the slew limit once the routed top was extracted (runs/06).
proc margin {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set ::setup_margin [margin SETUP_MARGIN 0]
set ::hold_margin [margin HOLD_MARGIN 10]
set ::slew_margin [margin SLEW_MARGIN 0]
set ::clock_pin_slew [margin CLOCK_PIN_SLEW 0]
set ::scan_hold_margin [margin SCAN_HOLD_MARGIN $::hold_margin]
set ::clock_pin_distance [margin CLOCK_PIN_DISTANCE 0]
set ::route_hold_margin [margin ROUTE_HOLD_MARGIN ""]
set ::route_scan_hold_margin [margin ROUTE_SCAN_HOLD_MARGIN $::route_hold_margin]
puts "Margins: setup $::setup_margin ps, hold $::hold_margin ps, slew $::slew_margin %, clock pins [expr {$::clock_pin_slew > 0 ? "$::clock_pin_slew ps" : "unchecked"}]"
if {$::scan_hold_margin != $::hold_margin || $::route_hold_margin ne ""} {
  puts "Hold margins: tree $::hold_margin ps, scan inputs $::scan_hold_margin ps; routing [expr {$::route_hold_margin eq "" ? "as the tree, before the port step" : "$::route_hold_margin ps, scan inputs $::route_scan_hold_margin ps, after the last setup repair"}]"
}

# CLOCK PINS OVER THE SLEW LIMIT
# Sign-off allows 60 ps at a register's clock pin at the typical corner, about 80 ps at the slow one,
# and the engine's view sets 60 ps at its clock pin. A clock net whose far registers or engines see
# more than the level's bound at the slow corner gets a buffer in front of them; the flow's estimate
# of a clock wire is M5's, as the tree's. Four ring port registers at the far end of a ring clock leaf saw
# 77 ps at the typical corner after routing (runs/06). A pin farther from its driver than the level's
# distance is split too, whatever its estimate: a ring register 89 um from a repair buffer on its
# clock estimated 43 ps at the slow corner and saw 63 ps at the typical one once the router had kept
# its wire on M2 and M3 (runs/16).
proc driver_distance {net pin} {
  if {$::clock_pin_distance <= 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc split_slow_clock_leaves {} {
  if {$::clock_pin_slew <= 0} {
    return 0
  }
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]] -filter "direction==input"] {
      # Registers, SRAMs and the engines: tree buffers are the tree's own. The builder fed two engines'
      # clock pins from one buffer beside the nearer, and the farther took 163 ps at the fast corner
      # (runs/09), an edge for which the engine's view does not hold.
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {![$master isBlock] && ![$master isSequential]} continue
      if {[get_property $pin slew_max] > $::clock_pin_slew || [driver_distance $net $pin] > $::clock_pin_distance} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} continue
    # insert_buffer legalizes the new buffer, and with no legalization yet in the session the placer's
    # grid is empty (a floating-point exception on a single load).
    if {!$split} {
      detailed_placement
    }
    puts "Clock net [$net getName]: [llength $pins] pins over $::clock_pin_slew ps or $::clock_pin_distance um from the driver, worst [format %.1f [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]] ps"
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -buffer_name clock_split \
      -net_name clock_split_net
    # The buffer goes to the middle of its sinks, and the next legalization finds it a site.
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    [$iterm getNet] setSigType CLOCK
    incr split
  }
  return $split
}

# HOLD REPAIR
# SLVT is barred from the hold buffers, which only add delay, to keep the SLVT share down. A scan
# input whose margin is below the others' is held out of the first pass by a hold false path that
# lives only in this session, and the second pass repairs every endpoint to the lower margin. The
# sign-off SDC has no such exception.
proc repair_hold {margin scan_margin {setup_margin 0}} {
  set slvt {}
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    if {![get_property $cell dont_use]} {
      lappend slvt $cell
    }
  }
  set_dont_use $slvt
  if {$scan_margin < $margin} {
    set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]
    puts "Hold repair: [llength $scan_inputs] scan inputs held out to $scan_margin ps, the rest to $margin ps"
    set_false_path -hold -to $scan_inputs
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    unset_path_exceptions -hold -to $scan_inputs
    set margin $scan_margin
  }
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  unset_dont_use $slvt
}
