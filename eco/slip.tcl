source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/margins.tcl
set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports
set instance u_seq

# CONSTRAINTS WITH THE TREE AND START PARASITICS
# Timing is read from the start's sign-off parasitics, each corner from its own SPEF.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)/[dict get {slow SS typical TT fast FF} $corner].spef
}

proc loop_slack {label} {
  global instance
  set registers {}
  set loop {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match $instance/* $name]} continue
    lappend registers $cell
    if {[regexp "^$instance/(word|block|tail_valid|slipped)" $name]} {
      lappend loop $cell
    }
  }
  foreach {what from to} [list loop $registers $loop all $registers $registers] {
    set path [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
    puts [format "ECO %s: %s setup slack at SS %.1f ps (%s to %s)" $label $what [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
loop_slack start

# ROUTING LAYERS
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# START PLACEMENT
set before {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# EDIT PRIMITIVES
# The edits come from eco/cones.py. Registers are found by their RTL name, without the suffix that
# synthesis gives the cell.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $instance/* $name] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set key [string map {\\ ""} [string range $name [string length $instance/] end]]
    dict set registers [regsub {\$_\w+_$} $key ""] $inst
  }
}
set added {}
set added_flops {}
set changed_registers {}
set touched {}
set stale {}
set pending {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc register_of {name} {
  global registers
  set key [regsub {\$_\w+_$} $name ""]
  if {[dict exists $registers $key]} {
    return [dict get $registers $key]
  }
  return NULL
}

# The database keeps the brackets of a bus bit escaped in instance and net names.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_new_net {index} {
  global block instance
  return [odb::dbNet_create $block $instance/eco_net_$index]
}

proc eco_constant {value} {
  global block instance added
  set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
  set tie [odb::dbInst_create $block $master $instance/eco_tie_[llength $added]]
  set net [odb::dbNet_create $block $instance/eco_tie_net_[llength $added]]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend added $tie
  return $net
}

proc eco_register_output {name pin} {
  global block instance pending
  set inst [register_of $name]
  if {$inst eq "NULL"} {
    set net [odb::dbNet_create $block $instance/eco_[regsub -all {\W} [regsub {\$_\w+_$} $name ""] _]_$pin]
    dict set pending $name $pin $net
    return $net
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block [$inst getName]_$pin]
  }
  return [$iterm getNet]
}

# A net that the new netlist shares with the start netlist is taken at its start cell's output.
proc eco_start_output {name pin} {
  global block instance
  set inst [$block findInst $instance/[escaped $name]]
  if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "no start cell $name with a net on $pin"
  }
  return [[$inst findITerm $pin] getNet]
}

# A module input is taken where a start cell reads it, else from the top-level net that the new
# netlist connects it to.
proc eco_port {pins top_net} {
  global block instance
  foreach pin $pins {
    lassign $pin name terminal
    set inst [$block findInst $instance/[escaped $name]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $terminal]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  foreach name [list $top_net [escaped $top_net]] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      return [$bterm getNet]
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net for $top_net"
}

proc eco_gate {index master pins} {
  global block instance added
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set gate [odb::dbInst_create $block $cell $instance/eco_$index]
  foreach {pin net} $pins {
    [$gate findITerm $pin] connect $net
  }
  lappend added $gate
}

# A changed register keeps its cell, its scan and its clock, and takes the new cone at D. A new one
# is the scan twin of the synthesized flop.
proc eco_register {kind name master data} {
  global block instance added added_flops stale pending changed_registers
  if {$kind eq "changed"} {
    lappend changed_registers $name
    set inst [register_of $name]
    if {$inst eq "NULL"} {
      error "no register $name in the start database"
    }
    set iterm [$inst findITerm D]
    lappend stale [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $data
    touch $data
    return
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "no scan twin for $master"
  }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $instance/[escaped $name]]
  [$flop findITerm D] connect $data
  if {[dict exists $pending $name]} {
    dict for {pin net} [dict get $pending $name] {
      [$flop findITerm $pin] connect $net
    }
  }
  lappend added $flop
  lappend added_flops $flop
}

# EDITS
source $::env(EDITS)
puts "ECO: [llength $added] cells added, [llength $added_flops] of them flops"

# DEAD GATES
# What only the old cones read is removed, back to registers and ports. Nets go by name, because two
# registers may have shared an old cone, whose nets are then gone by the second visit.
set removed {}
proc sweep {name} {
  global block removed
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      touch $net
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    touch $net
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [[$other getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach name [lsort -unique $stale] {
  sweep $name
}
puts "ECO: [llength $removed] dead cells removed"

# PLACES OF THE NEW CELLS
# Each new cell starts at the middle of the start cells that share its nets, and the placer moves it
# to the nearest free site. Every start cell is locked meanwhile, so nothing else moves.
proc middle {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
set sequencer [dict values $registers]
foreach inst $added {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[lsearch -exact $added $peer] < 0 && [$peer getPlacementStatus] ne "NONE"} {
        lappend neighbours $peer
      }
    }
  }
  if {![llength $neighbours] || [llength $neighbours] > 40} {
    set neighbours $sequencer
  }
  $inst setLocation {*}[middle $neighbours]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN OF THE NEW FLOPS
# A new flop takes the clock leaf of the nearest sequencer register, and the flops join that
# register's chain right after it, so the rest of the chain keeps its order. Two flops keep the
# chain's inversion.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc nearest {inst candidates} {
  set best {}
  foreach other $candidates {
    set length [distance $inst $other]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $other]
    }
  }
  lindex $best 1
}
proc chain_next {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach bterm [$output getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend next $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend next $bterm
    }
  }
  return $next
}

set scan_flops {}
foreach inst $sequencer {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm QN] getNet] ne "NULL" &&
      [llength [chain_next [[$inst findITerm QN] getNet]]]} {
    lappend scan_flops $inst
  }
}
if {[llength $added_flops]} {
  foreach flop $added_flops {
    set leaf [[[nearest $flop $sequencer] findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    touch $leaf
    set enable [[[nearest $flop $sequencer] findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    touch $enable
    puts "ECO: [$flop getName] on clock leaf [$leaf getName]"
  }

  set anchor [nearest [lindex $added_flops 0] $scan_flops]
  set net [[$anchor findITerm QN] getNet]
  set next [chain_next $net]
  touch $net
  set previous $net
  foreach flop $added_flops {
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [$flop getName]_QN]
      [$flop findITerm QN] connect $output
    }
    touch $output
    set previous $output
  }
  foreach item $next {
    $item disconnect
    $item connect $previous
  }
  puts "ECO: [llength $added_flops] flops join the chain after [$anchor getName]"
  if {[llength $added_flops] % 2} {
    puts "ECO: warning, an odd number of flops changes the chain's inversion"
  }
}

# PORT BUFFERS
# A top input that only new cells read (slip, which reaches no cell in the base) gets a buffer between
# its pin and the logic, as the base's flow gives every input, placed at its pin.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set fresh 1
  foreach iterm $iterms {
    if {[lsearch -exact $added [$iterm getInst]] < 0} {
      set fresh 0
    }
  }
  if {!$fresh} continue
  set name eco_port_[$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  touch $net
  touch $output
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts "ECO: port buffer $name on [$bterm getName], [llength $iterms] loads"
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# DRIVE OF THE NEW CELLS
# Synthesis sized the cones without wires, and a cone's last gate may drive registers far apart (the
# read address bits of both polarizations). Each new cell whose output slew at the slow corner, with
# placement parasitics, is over 80% of the kit's 320 ps limit takes the next stronger cell of its
# function and Vt, cells that the flow does not use left out, and the new cells are legalized again.
proc drive_of {name} {
  if {![regexp {^(\w+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> function drive fast library]} {
    return {}
  }
  list $function $drive $fast $library
}
proc stronger {master} {
  set own [drive_of [$master getName]]
  if {![llength $own]} {
    return NULL
  }
  lassign $own function drive fast library
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set their [drive_of [$other getName]]
      if {![llength $their]} continue
      lassign $their other_function other_drive other_fast other_library
      if {$other_function ne $function || $other_library ne $library || $other_fast ne $fast} continue
      if {$other_drive > $drive && ($best eq "NULL" || $other_drive < $best_drive)} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set swaps 0
  foreach inst $added {
    if {[lsearch -exact $added_flops $inst] >= 0} continue
    set worst 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= 0.8 * 320} continue
    set master [stronger [$inst getMaster]]
    if {$master eq "NULL"} {
      puts "ECO: [$inst getName] ([[$inst getMaster] getName]) has output slew [format %.1f $worst] ps and no stronger cell"
      continue
    }
    puts "ECO: [$inst getName] [[$inst getMaster] getName] -> [$master getName], output slew [format %.1f $worst] ps"
    $inst swapMaster $master
    incr swaps
  }
  incr upsized $swaps
  if {!$swaps} break
  detailed_placement
}
puts "ECO: $upsized new cells given a stronger drive for slew"
# The estimate replaced the start's extracted parasitics on every net, the clock tree's too, which
# read the new flops' hold 28 ps better than the final extraction did (slip_q at -3.1 ps at FF, with
# no hold buffer). The start's parasitics are read again, and only the new nets keep the estimate.
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)/[dict get {slow SS typical TT fast FF} $corner].spef
}

# HOLD OF THE NEW CONES
# The new nets have no parasitics yet, which reads hold early. Each new or changed register whose D
# pin is under the flow's hold margin at the fast corner gets buffers in front of it, as the base's
# take register has one.
set hold_endpoints {}
foreach inst $added_flops {
  lappend hold_endpoints [get_pins [$inst getName]/D]
}
foreach name $changed_registers {
  lappend hold_endpoints [get_pins [[register_of $name] getName]/D]
}
set hold_buffers 0
foreach pin $hold_endpoints {
  for {set round 0} {$round < 4} {incr round} {
    set path [find_timing_paths -to $pin -path_delay min -corner fast]
    if {![llength $path] || [get_property $path slack] >= $::hold_margin * 1e-12} break
    set name $instance/eco_hold_$hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name ${name}_net
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    }
    lappend added $buffer
    incr hold_buffers
  }
}
if {$hold_buffers} {
  detailed_placement
}
puts "ECO: $hold_buffers hold buffers on [llength $hold_endpoints] new and changed registers"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Every net of a new cell, and every net that lost or gained a pin, loses its wires and is routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "ECO: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets to reroute"
global_route -end_incremental

# REPORT
set report [open $reports/eco.rpt w]
puts $report "added [llength $added]"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "removed [llength $removed]"
foreach item $removed {
  puts $report "  [join $item]"
}
puts $report "resized [llength $resized]"
foreach name $resized {
  puts $report "  $name"
}
puts $report "moved [llength $moved]"
foreach name $moved {
  puts $report "  $name"
}
puts $report "rerouted [llength [lsort -unique $rerouted]]"
foreach name [lsort -unique $rerouted] {
  puts $report "  $name"
}
close $report

# FROZEN TABLE
# Sign-off's frozen check may pass only the cells that this stage removed and the new flops, so the
# table is written here by name and committed; its rebuilt check holds the copy to this one.
set names [lsort [lmap item $removed {string map {\\ ""} [lindex $item 0]}]]
set table [open $::env(FROZEN_TABLE) w]
puts $table "# Written by eco/slip.tcl (make tile-eco) from the ECO stage's removed cells. Do not edit."
puts $table "\[frozen\]"
puts $table "start = \"build/tile/6_final.odb\""
puts $table "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"clock_tree\", \"placement\"\]"
puts $table "except = \["
foreach name [concat [lmap flop $added_flops {string map {\\ ""} [$flop getName]}] $names] {
  puts $table "  \"$name\","
}
puts $table "\]"
puts $table "reason = \"the slip change of the read sequencer adds two flops on existing clock leaves and replaces\
the next-state gates of the word counter, the block count, the tail flag and the read addresses by the\
resynthesized cones; the cells named are those that the ECO removed with the old cones, placement repair\
buffers and hold buffers inside them included\""
close $table

# SCAN CHAINS
# The top's chains are walked from their scan inputs and reported as the stitching stage reports them.
# The engines' chains and the flops left out are copied from the start's report.
proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set dbu [$block getDbUnitsPerMicron]

# Scan inputs and scan outputs that a net reaches through buffers.
proc scan_reach {net} {
  set loads {}
  set ends {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  list $loads $ends
}
set source [open $::env(START_CHAINS)]
set start_lines [split [string trim [read $source]] \n]
close $source
set lines [list [lindex $start_lines 0]]
foreach line [lrange $start_lines 1 end] {
  set fields [regexp -all -inline {\S+} $line]
  set chain [lindex $fields 0]
  if {![string is digit -strict $chain] || [lindex $fields 3] ne $::env(DESIGN)} {
    lappend lines $line
    continue
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set point [center $scan_in]
  set wire 0
  set order {}
  while {1} {
    lassign [scan_reach $net] loads ends
    if {[lsearch -exact $ends "scan_out\[$chain\]"] >= 0 && ![llength $loads]} break
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan inputs after [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    lappend order $inst
    set here [center $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
    set point $here
    set net [[$inst findITerm QN] getNet]
  }
  set here [center [$block findBTerm "scan_out\[$chain\]"]]
  set wire [expr {($wire + abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])) / $dbu}]
  set length [llength $order]
  lappend lines [format "%-5s %-8s %6s %-11s %-7s %6s %s %s" $chain [lindex $fields 1] $length $::env(DESIGN) \
    [expr {$length % 2 ? "yes" : "no"}] [format %.0f $wire] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "ECO: chain $chain has $length flops, [lindex $fields 2] at the start"
}
set report [open $::env(CHAIN_REPORT) w]
puts $report [join $lines \n]
close $report

# PATCHED DESIGN
# The touched nets are routed in a scratch session of their own with every other wire held
# (eco/route_touched.tcl), and their wires are spliced into this database (eco/splice_touched.tcl).
set file [open $::env(TOUCHED_NETS) w]
puts $file [join [lsort -unique $rerouted] \n]
close $file
write_def [file rootname $::env(OUTPUT)].def
write_db $::env(OUTPUT)
