read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]

# TARGETS
# Macros: instance, master, orientation, edge that carries its signal pins, core edges it is flush with.
# The engine's pins face the FFT, the weighting and the IFFT. The tile's buffer pairs face each other
# across their pin channels, and the engines face the strip.
set targets {
  cdpc_engine {
    aspect {0.9 1.1}
    utilization {52.0 1.0 5.0}
    keepout 1.08
    signal_layer M5
    supply_layer M5
    macros {
      u_reorder/u_ram/u_macro   fakeregfile_128x64 MY east {west north}
      u_coef/u_table0/u_macro   fakeram7_128x64    MY east {north}
      u_coef/u_table1/u_macro   fakeram7_128x64    R0 west {north}
      u_ifft/u_delay/u_macro    fakeregfile_64x64  R0 west {east north}
    }
    pin_sides {* south}
    inputs_west_of_outputs 1
  }
  cdpc_tile {
    aspect {2.7 3.3}
    channel 12.0
    keepout 1.08
    signal_layer M7
    supply_layer M9
    macros {
      u_eng_x0                  cdpc_engine        R0 south {north}
      u_eng_x1                  cdpc_engine        R0 south {north}
      u_eng_y0                  cdpc_engine        R0 south {north}
      u_eng_y1                  cdpc_engine        R0 south {north}
      u_buf_x0_even/u_macro     fakeregfile_128x64 MY east  {south}
      u_buf_x0_odd/u_macro      fakeregfile_128x64 R0 west  {south}
      u_buf_x1_even/u_macro     fakeregfile_128x64 MY east  {south}
      u_buf_x1_odd/u_macro      fakeregfile_128x64 R0 west  {south}
      u_buf_y0_even/u_macro     fakeregfile_128x64 MY east  {south}
      u_buf_y0_odd/u_macro      fakeregfile_128x64 R0 west  {south}
      u_buf_y1_even/u_macro     fakeregfile_128x64 MY east  {south}
      u_buf_y1_odd/u_macro      fakeregfile_128x64 R0 west  {south}
    }
    engine_row {u_eng_x0 u_eng_x1 u_eng_y0 u_eng_y1}
    pin_sides {
      sym_* south  smp_* south  take south  slip south
      ring_in_* west  ring_out_* east
      scan_* north  test_mode north
    }
  }
}
if {![dict exists $targets $design]} {
  puts "FAIL design: no floorplan targets for $design"
  exit 1
}
set target [dict get $targets $design]

set failures 0
proc report {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [expr {[$block getDbUnitsPerMicron] / 100}]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
lassign [dict get $target aspect] low high
report [expr {$ratio >= $low && $ratio <= $high}] outline \
  [format "die %.2f x %.2f um, aspect %.2f, target %.2f to %.2f" [um [$die dx]] [um [$die dy]] $ratio $low $high]

# UTILIZATION
# Standard cells over the core less the macros, taps aside. The floorplan sizes the core to the target
# on the synthesized netlist. Scan flops (SDFH is a quarter wider than DFFHQN) and placement buffers
# then add about 3.5 points, which the upper tolerance covers.
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  }
}
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] goal below above
  set free [expr {[area $core] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free}]
  report [expr {$utilization >= $goal - $below && $utilization <= $goal + $above}] utilization \
    [format "%.1f%% (%.0f um2 of cells in %.0f um2 of core less macros), target %.0f%% -%.0f/+%.0f points" \
      $utilization $cell_area $free $goal $below $above]
}

# MACROS
# The pin edge is the instance edge nearest to the mean of its signal pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set best none
  foreach {edge distance} $distances {
    if {$best eq "none" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

# A macro is flush when its gap to the core edge is below one placement grid step (48 nm).
proc flush_edges {inst} {
  global core
  set box [$inst getBBox]
  set step [expr {[ord::microns_to_dbu 0.048]}]
  set edges {}
  if {[$box xMin] - [$core xMin] < $step} { lappend edges west }
  if {[$core xMax] - [$box xMax] < $step} { lappend edges east }
  if {[$box yMin] - [$core yMin] < $step} { lappend edges south }
  if {[$core yMax] - [$box yMax] < $step} { lappend edges north }
  return $edges
}

set planned {}
foreach {name master orientation edge flush} [dict get $target macros] {
  lappend planned $name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    report 0 "macro $name" "no $master instance of that name"
    continue
  }
  set placed_orientation [$inst getOrient]
  set placed_edge [pin_edge $inst]
  set placed_flush [flush_edges $inst]
  set missing {}
  foreach side $flush {
    if {$side ni $placed_flush} {
      lappend missing $side
    }
  }
  set ok [expr {$placed_orientation eq $orientation && $placed_edge eq $edge && [llength $missing] == 0}]
  report $ok "macro $name" [format "%s with pins %s, flush %s; target %s with pins %s, flush %s" \
    $placed_orientation $placed_edge [expr {[llength $placed_flush] ? [join $placed_flush ,] : "none"}] \
    $orientation $edge [join $flush ,]]
}
foreach inst $macros {
  if {[$inst getName] ni $planned} {
    report 0 "macro [$inst getName]" "[[$inst getMaster] getName] has no target"
  }
}

# KEEP-OUTS
# Rows stop short of every macro edge that does not face the core edge, or the macro carries a halo of
# that width. The clearance is the smallest gap between the macro and any row.
set keepout [dict get $target keepout]
set rows [$block getRows]
foreach inst $macros {
  set box [$inst getBBox]
  set clearance ""
  foreach row $rows {
    set row_box [$row getBBox]
    set dx [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax], 0)}]
    set dy [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax], 0)}]
    set gap [expr {max($dx, $dy)}]
    if {$clearance eq "" || $gap < $clearance} {
      set clearance $gap
    }
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set halo_width [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    set text [format "halo %.2f um" [um $halo_width]]
    set width $halo_width
  } else {
    set text [format "rows %.2f um away" [um $clearance]]
    set width $clearance
  }
  report [expr {$width >= [ord::microns_to_dbu $keepout] - $tolerance}] "keep-out [$inst getName]" \
    [format "%s, target %.2f um" $text $keepout]
}

# ENGINE ROW
# The engines stand along the north edge in their order, with narrow channels between them.
if {[dict exists $target engine_row]} {
  set previous ""
  set widest 0
  set order_ok 1
  foreach name [dict get $target engine_row] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set order_ok 0
      continue
    }
    set box [$inst getBBox]
    if {$previous ne ""} {
      set channel [expr {[$box xMin] - [$previous xMax]}]
      if {$channel < 0} {
        set order_ok 0
      }
      set widest [expr {max($widest, $channel)}]
    }
    set previous $box
  }
  set limit [dict get $target channel]
  report [expr {$order_ok && [um $widest] <= $limit}] "engine row" \
    [format "order %s, widest channel %.2f um, target %.2f um" \
      [expr {$order_ok ? "west to east" : "broken"}] [um $widest] $limit]
}

# PINS
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend sides unplaced
      continue
    }
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] == 0} {
    return unplaced
  }
  return [join $sides /]
}

set misplaced {}
set counts {}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_pins $bterm
  set name [$bterm getName]
  set side [pin_side $bterm]
  dict incr counts $side
  set wanted ""
  foreach {pattern edge} [dict get $target pin_sides] {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side in {unplaced inside} || [string match */* $side] || ($wanted ne "" && $side ne $wanted)} {
    lappend misplaced "$name on $side"
  }
}
set summary {}
foreach side [lsort [dict keys $counts]] {
  lappend summary "[dict get $counts $side] $side"
}
report [expr {[llength $misplaced] == 0}] "pin sides" \
  "[join $summary {, }][expr {[llength $misplaced] ? "; misplaced: [join [lrange $misplaced 0 7] {, }]" : ""}]"

if {[dict exists $target inputs_west_of_outputs]} {
  set input_east ""
  set output_west ""
  foreach bterm $signal_pins {
    set box [$bterm getBBox]
    if {[$bterm getIoType] eq "INPUT"} {
      if {$input_east eq "" || [$box xMax] > [lindex $input_east 1]} {
        set input_east [list [$bterm getName] [$box xMax]]
      }
    } elseif {$output_west eq "" || [$box xMin] < [lindex $output_west 1]} {
      set output_west [list [$bterm getName] [$box xMin]]
    }
  }
  if {$input_east eq "" || $output_west eq ""} {
    report 0 "pin order" "no input or no output pin"
  } else {
    report [expr {[lindex $input_east 1] < [lindex $output_west 1]}] "pin order" \
      [format "easternmost input %s at %.2f um, westernmost output %s at %.2f um" \
        [lindex $input_east 0] [um [lindex $input_east 1]] [lindex $output_west 0] [um [lindex $output_west 1]]]
  }
}

# ROUTING LAYERS
proc level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

proc level_name {number} {
  global tech
  if {$number <= 0} {
    return none
  }
  set layer [$tech findRoutingLayer $number]
  return [expr {$layer eq "NULL" ? "level $number" : [$layer getName]}]
}

set signal_limit [level [dict get $target signal_layer]]
set supply_limit [level [dict get $target supply_layer]]
set problems {}

set database_limit [$block getMaxRoutingLayer]
if {$database_limit <= 0 || $database_limit > $signal_limit} {
  lappend problems "database limit [level_name $database_limit]"
}
if {[info exists ::env(MAX_ROUTING_LAYER)] && [level $::env(MAX_ROUTING_LAYER)] > $signal_limit} {
  lappend problems "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
}

set pin_top 0
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_top [expr {max($pin_top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$pin_top > $signal_limit} {
  lappend problems "pins up to [level_name $pin_top]"
}

# Routed signal wires are left to sign-off's routing check, which holds them to the same layer.
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$supply_top > $supply_limit} {
  lappend problems "supply wires up to [level_name $supply_top]"
}
report [expr {[llength $problems] == 0}] "routing layers" \
  [format "database limit %s, pins up to %s, supply up to %s; target signals to %s, supply to %s%s" \
    [level_name $database_limit] [level_name $pin_top] [level_name $supply_top] \
    [dict get $target signal_layer] [dict get $target supply_layer] \
    [expr {[llength $problems] ? "; over: [join $problems {, }]" : ""}]]

# SCAN FLOPS
# DFFHQN and DFFLQN have scan twins (SDFH, SDFL), so none of them may be left. Clock gates are not flops.
# The reset synchronizers' asynchronous-reset flops have no twin, and the synchronizers' first stages
# stay out of the chains on purpose, so neither counts against scan.
set scan_flops {}
set plain {}
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    if {[string match u_sync_*/first_stage* [$inst getName]]} {
      lappend unchained [$inst getName]
    } else {
      lappend scan_flops $inst
    }
  } elseif {[string match DFFASRHQN* $master] && [string match u_rst_*/* [$inst getName]]} {
    lappend unchained [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "scan: [llength $unchained] synchronizer flops kept out of the chains"
report [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] "scan flops" \
  "[llength $scan_flops] scan flops, [llength $plain] other sequential cells[expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}]"

# SCAN CHAINS
# A chain runs from scan_in[k] through SI pins, buffers and inverters, and the scan ports of hardened
# blocks, to scan_out[k]. Its clock domain is the clock port that each flop's clock traces back to.
proc single_stage {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_stage $master]} {
      set next NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set next [$candidate getNet]
        }
      }
      set net $next
    } else {
      return [$inst getName]
    }
  }
  return unresolved
}

# The next chain elements on a net: SI pins, block scan inputs and scan output ports, found through
# buffers and inverters.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[single_stage $master] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
set scan_inputs {}
foreach bterm $signal_pins {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs $index
  }
}
set scan_inputs [lsort -integer $scan_inputs]

if {$stitched == 0} {
  report [expr {[llength $scan_inputs] > 0}] "scan chains" \
    "not stitched yet, [llength $scan_flops] scan flops for [llength $scan_inputs] chains"
} else {
  set on_chain {}
  foreach index $scan_inputs {
    set item "scan chain $index"
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set domains {}
    set end ""
    set fault ""
    while {$end eq "" && $fault eq ""} {
      set loads [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
      if {[llength $loads] != 1} {
        set fault "[llength $loads] successors after $length flops"
        break
      }
      set load [lindex $loads 0]
      switch [lindex $load 0] {
        port {
          set end [lindex $load 1]
        }
        flop {
          set inst [lindex $load 1]
          if {[dict exists $on_chain [$inst getName]]} {
            set fault "[$inst getName] is on two chains or a loop"
            break
          }
          dict set on_chain [$inst getName] $index
          dict set domains [clock_root [$inst findITerm CLK]] 1
          incr length
          set net [output_net $inst]
        }
        block {
          lassign $load kind inst pin
          regsub {^scan_in} $pin scan_out out_pin
          dict set domains [clock_root [$inst findITerm clk]] 1
          set through [$inst findITerm $out_pin]
          set net [expr {$through eq "NULL" ? "NULL" : [$through getNet]}]
          incr length
        }
      }
    }
    set domain_list [dict keys $domains]
    if {$fault eq ""} {
      report [expr {$end eq "scan_out\[$index\]" && [llength $domain_list] == 1}] $item \
        "$length elements to $end, clock [join $domain_list {, }]"
    } else {
      report 0 $item $fault
    }
  }
  set loose [expr {[llength $scan_flops] - [dict size $on_chain]}]
  report [expr {$loose == 0}] "scan coverage" \
    "[dict size $on_chain] of [llength $scan_flops] scan flops on chains, $stitched SI pins connected"
}

if {$failures} {
  puts "floorplan_check: $failures items failed on $::env(INPUT)"
  exit 1
}
puts "floorplan_check: every item passed on $::env(INPUT)"
