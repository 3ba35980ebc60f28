source $::env(FLOW_DIR)/open.tcl

# CHAIN PLAN
# Each clock gets its chains, numbered west to east. The tile's chains 0 to 15 run inside the
# engines, four to an instance, and are only checked here. A synchronizer's first stage joins no
# chain, so that no chain ends on it and its input stays the crossing alone.
set plan [dict get {
  cdpc_engine {clk {0 1 2 3}}
  cdpc_tile   {clk {16 17 18} ring_clk {19}}
} $::env(DESIGN)]
set excluded [dict get {
  cdpc_engine {}
  cdpc_tile   {u_sync_*/first_stage*}
} $::env(DESIGN)]
set through [dict get {
  cdpc_engine {}
  cdpc_tile   {u_eng_x0 u_eng_x1 u_eng_y0 u_eng_y1}
} $::env(DESIGN)]

set dbu [$block getDbUnitsPerMicron]
set tie_low [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock gates and buffers are followed back to the clock port.
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set port ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$port ne "" || $driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  set clock_of_net($start) $port
  return $port
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A serpentine over bands of the long axis: out along the half nearer the scan input, back along
# the other half. Items are {inst x y}.
proc sweep {items pin} {
  global dbu
  set band [expr {2.16 * $dbu}]
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set long 1
    set short 2
    set ends [list [lindex $xs 0] [lindex $xs end]]
  } else {
    set long 2
    set short 1
    set ends [list [lindex $ys 0] [lindex $ys end]]
  }
  set pin_long [lindex $pin [expr {$long - 1}]]
  set pin_short [lindex $pin [expr {$short - 1}]]
  set origin [lindex $ends [expr {abs($pin_long - [lindex $ends 0]) > abs($pin_long - [lindex $ends 1])}]]

  set by_short [lsort -integer -index $short $items]
  set half [expr {[llength $items] / 2}]
  set low [lrange $by_short 0 [expr {$half - 1}]]
  set high [lrange $by_short $half end]
  set median [lindex $by_short $half $short]
  if {$pin_short < $median} {
    set legs [list $low $high]
  } else {
    set legs [list $high $low]
  }

  set order {}
  foreach leg $legs direction {1 -1} {
    set keyed {}
    foreach item $leg {
      set step [expr {$direction * (abs([lindex $item $long] - $origin) / int($band))}]
      set across [lindex $item $short]
      if {$step % 2} {
        set across [expr {-$across}]
      }
      lappend keyed [list $step $across [lindex $item 0]]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  list $bterm [$bterm getNet]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]

set chain_flops {}
set skipped {}
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] has its scan input connected already"
  }
  set name [$inst getName]
  set excluded_here 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set excluded_here 1
    }
  }
  if {$excluded_here} {
    lappend skipped $inst
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $plan $clock]} {
    error "$name is clocked from '$clock', which has no chain"
  }
  dict lappend chain_flops $clock [list $inst {*}[center $inst]]
}

foreach pattern $excluded {
  if {[llength [lsearch -all -glob [lmap inst $skipped {$inst getName}] $pattern]] == 0} {
    error "no scan flop matches $pattern"
  }
}

# Left out of the chains, a first stage shifts in a constant.
foreach inst $skipped {
  set tie [odb::dbInst_create $block $tie_low "scan_tie_[$inst getId]"]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_low_[$inst getId]"]
  [$tie findITerm L] connect $net
  [$inst findITerm SI] connect $net
}

# STITCHING
# SDFH has only QN, so every flop inverts the shifted data and a chain of odd length inverts. No
# lockup latch is needed because a chain never leaves its clock. Gated and free branches of clk meet
# in one chain, and the hold between them is repaired with the rest of the shift paths.
set report_lines {}
set chained 0
foreach {clock chains} $plan {
  set items [lsort -integer -index 1 [dict get $chain_flops $clock]]
  set count [llength $items]
  set chain_count [llength $chains]
  set first 0
  foreach chain $chains slice [lsearch -all $chains *] {
    set length [expr {$count / $chain_count + ($slice < $count % $chain_count)}]
    set group [lrange $items $first [expr {$first + $length - 1}]]
    incr first $length

    lassign [port_net "scan_in\[$chain\]"] scan_in scan_in_net
    lassign [port_net "scan_out\[$chain\]"] scan_out scan_out_net
    set order [sweep $group [center $scan_in]]

    # Scan input buffer at the pin
    if {[llength [$scan_in_net getITerms]] > 0} {
      error "scan_in\[$chain\] already has loads"
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer$chain"]
    lassign [center $scan_in] pin_x pin_y
    set core [$block getCoreArea]
    set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_in_net
    set previous [odb::dbNet_create $block "scan_in_buffered$chain"]
    [$buffer findITerm Y] connect $previous

    set point [center $scan_in]
    set wire 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      set next [center $inst]
      set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
      set point $next
    }
    lassign [center $scan_out] pin_x pin_y
    set wire [expr {($wire + abs($pin_x - [lindex $point 0]) + abs($pin_y - [lindex $point 1])) / $dbu}]

    # Tie-off of the scan output
    # The RTL ties scan_out low, through the output buffer when there is one.
    set driver [driver_of $scan_out_net]
    set sink $scan_out
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm A]
      set driver [driver_of [$sink getNet]]
    }
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is not tied low"
    }
    set tie_net [$driver getNet]
    odb::dbInst_destroy [$driver getInst]
    $sink disconnect
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
    $sink connect $previous

    incr chained $length
    lappend report_lines [list $chain $clock $length $::env(DESIGN) [expr {$length % 2 ? "yes" : "no"}] \
      [format %.0f $wire] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# ENGINE CHAINS
# The tile's scan ports reach each engine's own chains through port buffers only.
proc follow_buffers {net direction} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$direction eq "load"} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next $iterm
        }
      }
    } else {
      set next [list [driver_of $net]]
    }
    if {[llength $next] != 1 || [lindex $next 0] eq "NULL"} {
      return ""
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm [expr {$direction eq "load" ? "Y" : "A"}]] getNet]
  }
  return ""
}

if {[llength $through] > 0} {
  set engine_chains {}
  set source [open $::env(ENGINE_CHAIN_REPORT)]
  foreach line [split [read $source] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[string is digit -strict [lindex $fields 0]]} {
      dict set engine_chains [lindex $fields 0] $fields
    }
  }
  close $source
}
foreach engine $through engine_index [lsearch -all $through *] {
  for {set local 0} {$local < 4} {incr local} {
    set chain [expr {4 * $engine_index + $local}]
    lassign [port_net "scan_in\[$chain\]"] scan_in scan_in_net
    lassign [port_net "scan_out\[$chain\]"] scan_out scan_out_net
    if {[follow_buffers $scan_in_net load] ne "$engine/scan_in\[$local\]"} {
      error "scan_in\[$chain\] does not reach $engine/scan_in\[$local\]"
    }
    if {[follow_buffers $scan_out_net driver] ne "$engine/scan_out\[$local\]"} {
      error "scan_out\[$chain\] does not come from $engine/scan_out\[$local\]"
    }
    if {![dict exists $engine_chains $local]} {
      error "the engine's chain report has no chain $local"
    }
    lassign [dict get $engine_chains $local] - clock length level inverting wire first last
    lappend report_lines [list $chain $clock $length $level $inverting $wire $engine/$first $engine/$last]
  }
}

# REPORT
if {$chained + [llength $skipped] != $flop_count} {
  error "$flop_count scan flops, $chained in chains and [llength $skipped] left out"
}
set report [open $::env(CHAIN_REPORT) w]
# The wire figure is the Manhattan length from pin to pin through the flops' centres, in um.
puts $report [format "%-5s %-8s %6s %-11s %-7s %6s %s" chain clock length level inverts wire "first and last flop"]
foreach line [lsort -integer -index 0 $report_lines] {
  lassign $line chain clock length level inverting wire first last
  puts $report [format "%-5s %-8s %6s %-11s %-7s %6s %s %s" $chain $clock $length $level $inverting $wire $first $last]
}
foreach inst $skipped {
  puts $report "left out: [$inst getName]"
}
close $report
puts "Scan: $chained of $flop_count flops stitched, [llength $skipped] left out"
foreach line [lsort -integer -index 0 $report_lines] {
  puts "  chain [lindex $line 0] on [lindex $line 1]: [lindex $line 2] flops, [lindex $line 5] um"
}

# REPAIR AND LEGALIZATION
# The scan nets are new, and some span the block from its pins.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
write_db $::env(OUTPUT)
