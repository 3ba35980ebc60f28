source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/margins.tcl
set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports
set instance u_seq
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS WITH THE TREE AND START PARASITICS
# Timing is read from the start's sign-off parasitics, each corner from its own SPEF.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)/[dict get {slow SS typical TT fast FF} $corner].spef
}

# The loop is the word counter, the block count, the tail flag and the block-end flop.
set loop_extra {}
proc loop_slack {label} {
  global instance loop_extra
  set registers {}
  set loop {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[lsearch -exact $loop_extra $name] >= 0} {
      lappend registers $cell
      lappend loop $cell
      continue
    }
    if {![string match $instance/* $name]} continue
    lappend registers $cell
    if {[regexp "^$instance/(word|block|tail_valid)" $name]} {
      lappend loop $cell
    }
  }
  foreach {what from to} [list loop $registers $loop all $registers $registers] {
    set path [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
    puts [format "ECO %s: %s setup slack at SS %.1f ps (%s to %s)" $label $what \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
loop_slack start

# Hold slack at FF of the sequencer's and the spare flops' D pins before the patch, in ps.
set start_hold {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match $instance/* $name] && ![string match spare_* $name]} continue
  set path [find_timing_paths -to [get_pins $name/D] -path_delay min -corner fast]
  if {[llength $path]} {
    dict set start_hold $name/D [get_property $path slack]
  }
}

# START PLACEMENT
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# FREE SPARES
# A spare is free while its output has no net, or, for a flop, while its D pin is on its tie net.
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(seq|slip|site\d+)_\d+$} $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {![string match spare_low_* [[[$inst findITerm D] getNet] getName]]} continue
  } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  dict lappend free $master $inst
}
dict for {master insts} $free {
  puts "ECO: [llength $insts] free spares of $master"
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {point} {
  global dbu
  format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}

proc middle {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# The nearest free spare of a master to a point, taken from the free list.
# With a home point, a spare farther from it than the point is counted that much farther away.
proc take_spare {master point {home {}}} {
  global free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "no free spare of $master is left"
  }
  lassign $point x y
  set best {}
  foreach inst [dict get $free $master] {
    lassign [center $inst] cx cy
    set length [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$home ne ""} {
      set length [expr {$length + max(0, [distance [center $inst] $home] - [distance $point $home])}]
    }
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $inst]
    }
  }
  return [claim_spare $master [lindex $best 1]]
}
proc claim_spare {master inst} {
  global free
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]

  # The base keeps its spares dont_touch against repair; a used one is freed with its tie net.
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# The database keeps the brackets of a bus bit escaped in instance and net names.
proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the start database"
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the start database"
}

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# A spare pin leaves its tie net for a net of the patch.
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# PATCH
# eco/patch.py writes the patch as lists: nets, gates, selects and flops. Each is placed on a spare
# only once every list is read, since a gate's place follows from the nets that it joins.
set patch_nets {}
set patch_cells {}
set patch_selects {}
set patch_flops {}
proc eco_net {index kind name} {
  global patch_nets
  dict set patch_nets $index [list $kind $name]
}
proc eco_cell {index master pins} {
  global patch_cells
  lappend patch_cells [list $index $master $pins]
}
proc eco_select {index master pins output moved} {
  global patch_selects
  lappend patch_selects [list $index $master $pins $output $moved]
}
proc eco_flop {key data} {
  global patch_flops
  lappend patch_flops [list $key $data]
}
source $::env(EDITS)
puts "ECO: patch of [dict size $patch_nets] nets, [llength $patch_cells] gates, [llength $patch_selects] selects,\
[llength $patch_flops] flops"

# NETS
set net_of {}
set points_of {}
set used {}
set port_buffers {}
dict for {index item} $patch_nets {
  lassign $item kind name
  switch $kind {
    base {
      set net [find_net $name]
      dict set net_of $index $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set points_of $index [list [center [$driver getInst]]]
      }
    }
    new {
      dict set net_of $index [odb::dbNet_create $block eco_net_$index]
    }
    constant {
      if {$name ne "0"} {
        error "the patch needs a constant $name, and the spares are tied low"
      }
      dict set net_of $index constant
    }
    port {
      # The port meets a buffer at its pin before the logic, as the base's inputs do.
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      set port_net [$bterm getNet]
      set buffer [take_spare BUFx2_ASAP7_75t_R [center $bterm]]
      set net [odb::dbNet_create $block eco_port_$name]
      rewire [$buffer findITerm A] $port_net
      rewire [$buffer findITerm Y] $net
      lappend used [list [$buffer getName] BUFx2_ASAP7_75t_R "port buffer of $name"]
      dict set net_of $index $net
      dict set points_of $index [list [center $buffer]]
    }
    flop {
      dict set net_of $index [list flop [lindex $name 0]]
    }
    default {
      error "unknown patch net kind $kind"
    }
  }
}

# FLOPS
# The block-end flop goes next to the word counter and the slip register next to its pin. A spare
# flop keeps its clock leaf, its scan enable and its place in the chain; only D changes.
set flop_of {}
foreach item $patch_flops {
  lassign $item key data
  if {$key eq "slip_q"} {
    set point [center [$block findBTerm slip]]
  } else {
    set points {}
    foreach inst [$block getInsts] {
      if {[string match "$instance/word*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend points [center $inst]
      }
    }
    set point [middle $points]
  }
  set flop [take_spare SDFHx1_ASAP7_75t_R $point]
  dict set flop_of $key $flop
  lappend loop_extra [$flop getName]
  set qn [[$flop findITerm QN] getNet]
  if {$qn eq "NULL"} {
    error "spare flop [$flop getName] is on no scan chain"
  }
  touch $qn
  lappend used [list [$flop getName] [[$flop getMaster] getName] "register $key"]
  puts "ECO: $key on [$flop getName], clock [[[$flop findITerm CLK] getNet] getName]"
}
dict for {index net} $net_of {
  if {[lindex $net 0] eq "flop"} {
    set flop [dict get $flop_of [lindex $net 1]]
    dict set net_of $index [[$flop findITerm QN] getNet]
    dict set points_of $index [list [center $flop]]
  }
}

# PLACES OF THE GATES
# A select sits at the pins that it takes over. A gate sits at the middle of the cells that drive
# its base nets, and a gate with only patch nets at the middle of the gates that share them, found
# in a few passes.
set targets {}
foreach item $patch_selects {
  lassign $item index master pins output moved
  set points {}
  foreach pin $moved {
    lappend points [center [find_inst [lindex $pin 0]]]
  }
  dict set targets select$index [middle $points]
  dict lappend points_of $output [middle $points]
}
set sequencer [list]
foreach inst [$block getInsts] {
  if {[string match $instance/* [$inst getName]]} {
    lappend sequencer [center $inst]
  }
}
set default_point [middle $sequencer]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach item $patch_cells {
    lassign $item index master pins
    set points {}
    foreach {pin net} $pins {
      if {[dict exists $points_of $net]} {
        lappend points {*}[dict get $points_of $net]
      }
    }
    set point [expr {[llength $points] ? [middle $points] : $default_point}]
    dict set targets cell$index $point
    foreach {pin net} $pins {
      if {$pin eq "Y" && [lindex [dict get $patch_nets $net] 0] eq "new"} {
        dict set points_of $net [list $point]
      }
    }
  }
}

# GATES AND SELECTS ON SPARES
# A spare input reads the copy of its base net, through the net's buffers, whose driver is nearest, so
# that a long net such as the core reset is not routed again for one more load.
# A buffer whose input a select takes over carries the patched value, not the base's, so the search
# never passes it: reading past it would feed a select its own output (a loop) or give a gate the
# patched value where the patch needs the base's.
set moved_pins {}
foreach item $patch_selects {
  foreach pin [lindex $item 4] {
    dict set moved_pins [string map {\\ ""} [join $pin /]] 1
  }
}
proc nearest_copy {net point} {
  global moved_pins
  lassign $point x y
  set best {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set here [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$here getName]]} continue
    dict set seen [$here getName] 1
    set driver [$here getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [center [$driver getInst]] dx dy
      set length [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $here]
      }
    }
    foreach iterm [$here getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      if {[string match spare_* [$inst getName]]} continue
      if {[dict exists $moved_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![$output isSpecial]} {
        lappend queue $output
      }
    }
  }
  expr {$best eq "" ? $net : [lindex $best 1]}
}

proc connect_spare {inst pins} {
  global net_of patch_nets
  foreach {pin net} $pins {
    set target [dict get $net_of $net]
    if {$target eq "constant"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    if {[$iterm isInputSignal] && [lindex [dict get $patch_nets $net] 0] eq "base"} {
      set target [nearest_copy $target [center $inst]]
    }
    rewire $iterm $target
  }
}
foreach item $patch_selects {
  lassign $item index master pins output moved
  # A select's inputs come from the sequencer's gates, so a spare beyond its registers as seen from
  # the sequencer lengthens them twice: one 46 um past its registers drew three inputs 117 um long.
  set spare [take_spare $master [dict get $targets select$index] $default_point]
  connect_spare $spare [concat $pins [list Y $output]]
  set out [dict get $net_of $output]
  foreach pin $moved {
    set iterm [[find_inst [lindex $pin 0]] findITerm [lindex $pin 1]]
    rewire $iterm $out
  }
  lappend used [list [$spare getName] $master "select $index of [llength $moved] pins"]
}
foreach item $patch_cells {
  lassign $item index master pins
  set spare [take_spare $master [dict get $targets cell$index]]
  connect_spare $spare $pins
  lappend used [list [$spare getName] $master "gate $index"]
}
foreach item $patch_flops {
  lassign $item key data
  rewire [[dict get $flop_of $key] findITerm D] [dict get $net_of $data]
}

# SLEW OF THE PATCH'S NETS
# The start's parasitics do not hold the patch's nets, so their slew is judged on placement estimates
# for every net. A patch net whose worst load reads over 60% of the kit's 320 ps limit at the slow
# corner gets spare buffers: the margin covers what an estimate can lose by extraction (a base net read
# 227 ps on its last global route and 375 ps extracted, 1.65 times; plan, timing repair). Its loads are grouped along the strip,
# at most 30 um and 10 loads a group. A spare buffer beside the driver drives a trunk, the groups
# within 30 um of it hang on the trunk, and toward each side a chain of spare buffers, each about 50 um
# on from the last, runs out to the farther groups from the nearest to the farthest; a group more
# than 30 um from the chain's last buffer gets a buffer of its own at its middle. The spare buffers
# nearest to those points are taken (the site groups along the strip each hold one). The select
# terms reach the sequencer's registers from 164 to 403 um along the strip, and without buffers they
# read 580 ps once extracted (release 1.3's trial).
set slew_limit [expr {0.6 * 320}]
set slew_index 0
# Spare gates serve as buffers with the inputs named here on the net and the others left on their
# tie-low net: AND2x2 with both inputs, OR2x2 with A, AO21x1 and AO22x1 with A1 and A2. The cluster
# holds 14 spare buffers and a site group one, so a patch whose select terms and long nets take more
# would otherwise reach for buffers 60 um away. The strongest free one within the given distance of
# the point is taken, the nearest among equals; none found is no error.
set buffer_inputs {BUFx4_ASAP7_75t_R A BUFx2_ASAP7_75t_R A AND2x2_ASAP7_75t_R {A B} OR2x2_ASAP7_75t_R A
  AO21x1_ASAP7_75t_R {A1 A2} AO22x1_ASAP7_75t_R {A1 A2}}
set buffer_drive {BUFx4_ASAP7_75t_R 0 BUFx2_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2}
proc spare_buffer {point why within} {
  global free used buffer_inputs buffer_drive
  set best {}
  foreach master [dict keys $buffer_inputs] {
    if {![dict exists $free $master]} continue
    foreach inst [dict get $free $master] {
      set length [distance [center $inst] $point]
      if {$length >= $within} continue
      set drive [dict get $buffer_drive $master]
      if {$best eq "" || $drive < [lindex $best 3] || ($drive == [lindex $best 3] && $length < [lindex $best 0])} {
        set best [list $length $master $inst $drive]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best length master inst
  claim_spare $master $inst
  lappend used [list [$inst getName] $master $why]
  return $inst
}
proc buffered_net {input inst} {
  global block slew_index buffer_inputs
  set net [odb::dbNet_create $block eco_slew_$slew_index]
  incr slew_index
  foreach pin [dict get $buffer_inputs [[$inst getMaster] getName]] {
    rewire [$inst findITerm $pin] $input
  }
  rewire [$inst findITerm Y] $net
  return $net
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [net_loads $net] {
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc buffer_net {net} {
  global dbu
  set name [$net getName]
  set keyed {}
  foreach iterm [net_loads $net] {
    lappend keyed [list [lindex [center [$iterm getInst]] 0] $iterm]
  }
  set groups {}
  set group {}
  set start ""
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item x iterm
    if {$start ne "" && ($x - $start > 30 * $dbu || [llength $group] >= 8)} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start $x
    }
    lappend group $iterm
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # Each group of loads gets a buffer of its own beside the driver, and a group over 60 um away a
  # second one beside it where a free one stands within 15 um. A buffer of an earlier round that
  # drives one group gets none beside it.
  set driver [center [[$net getFirstOutput] getInst]]
  set buffers 0
  set keyed {}
  foreach group $groups {
    lappend keyed [list [distance $driver [middle [lmap iterm $group {center [$iterm getInst]}]]] $group]
  }
  foreach item [lsort -integer -decreasing -index 0 $keyed] {
    set group [lindex $item 1]
    set target [middle [lmap iterm $group {center [$iterm getInst]}]]
    set output $net
    set where "[llength $group] loads of $name at [um $target] um"
    if {![string match eco_slew_* $name] || [llength $groups] > 1} {
      set inst [spare_buffer $driver "driver of $where" [expr {15 * $dbu}]]
      if {$inst ne ""} {
        set output [buffered_net $output $inst]
        incr buffers
      }
    }
    if {[distance $driver $target] > 60 * $dbu} {
      set inst [spare_buffer $target "buffer of $where" [expr {15 * $dbu}]]
      if {$inst ne ""} {
        set output [buffered_net $output $inst]
        incr buffers
      } else {
        puts "ECO: no free spare buffer within 15 um of $where"
      }
    }
    foreach iterm $group {
      rewire $iterm $output
    }
  }
  puts [format "ECO: %s buffered, %d groups of loads, %d spare buffers" $name [llength $groups] $buffers]
}
set slew_buffers [llength $used]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set slow {}
  foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
    set worst [worst_load_slew $net]
    if {$worst > $slew_limit} {
      puts [format "ECO: %s worst load slew %.1f ps at SS (placement estimate), %d loads" [$net getName] $worst \
        [llength [net_loads $net]]]
      lappend slow $net
    }
  }
  if {![llength $slow]} break
  if {$round == 3} {
    error "[llength $slow] patch nets over [format %.0f $slew_limit] ps after three rounds of spare buffers"
  }
  foreach net $slow {
    buffer_net $net
  }
}
puts "ECO: [expr {[llength $used] - $slew_buffers}] spare buffers for slew, every patch net under\
[format %.0f $slew_limit] ps by placement estimates"

# HOLD OF THE PATCH
# The new nets get placement estimates and every other net keeps the start's extracted parasitics.
# A changed or new register whose D pin is under the routing stage's hold margin at the fast corner,
# and worse than before the patch, gets a spare buffer in front of it, nearest first; no cell is
# added or resized.
set margin [expr {$::route_hold_margin ne "" ? $::route_hold_margin : $::hold_margin}]
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)/[dict get {slow SS typical TT fast FF} $corner].spef
}
set endpoints {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend endpoints "[[$iterm getInst] getName]/D"
    }
  }
}
set endpoints [lsort -unique $endpoints]
set hold_buffers 0
foreach name $endpoints {
  for {set round 0} {$round < 3} {incr round} {
    set pin [get_pins $name]
    set path [find_timing_paths -to $pin -path_delay min -corner fast]
    if {![llength $path]} break
    set slack [get_property $path slack]
    set start [expr {[dict exists $start_hold $name] ? [dict get $start_hold $name] : $margin}]
    if {$slack >= min($margin, $start)} break
    puts [format "ECO: %s hold %.1f ps at FF, %.1f ps before the patch" $name $slack $start]
    set iterm [sta::sta_to_db_pin $pin]
    set buffer [take_spare BUFx2_ASAP7_75t_R [center [$iterm getInst]]]
    set net [odb::dbNet_create $block eco_hold_$hold_buffers]
    rewire [$buffer findITerm A] [$iterm getNet]
    rewire [$buffer findITerm Y] $net
    rewire $iterm $net
    lappend used [list [$buffer getName] BUFx2_ASAP7_75t_R "hold buffer of $name"]
    incr hold_buffers
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $::env(START_SPEF)/[dict get {slow SS typical TT fast FF} $corner].spef
    }
  }
}
puts "ECO: $hold_buffers spare hold buffers on [llength $endpoints] changed and new registers"
loop_slack patched

# TOUCHED NETS
# Every net that gained or lost a pin loses its wires and is routed again. A tie net left with no
# load keeps its tie cell and no wire.
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the patch added $name"
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
if {[dict size $before] != [llength [$block getInsts]] || [llength $moved] || [llength $resized]} {
  error "the patch changed cells: [llength $moved] moved, [llength $resized] resized"
}
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend rerouted $name
}
puts "ECO: [llength $used] spares used, 0 cells added, removed, moved or resized, [llength $rerouted] nets to route"

# REPORT
set report [open $reports/eco.rpt w]
puts $report "used [llength $used]"
foreach item $used {
  puts $report "  [join $item]"
}
set left {}
dict for {master insts} $free {
  foreach inst $insts {
    regexp {^spare_([a-z]+)} [$inst getName] -> cluster
    dict incr left "$cluster $master"
  }
}
puts $report "left"
foreach key [lsort [dict keys $left]] {
  puts $report "  $key [dict get $left $key]"
}
puts $report "routed [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}
close $report

# SCAN CHAINS
# The chains are walked from their scan inputs and must be the start's, flop by flop.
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
foreach line [lrange $start_lines 1 end] {
  set fields [regexp -all -inline {\S+} $line]
  set chain [lindex $fields 0]
  if {![string is digit -strict $chain] || [lindex $fields 3] ne $::env(DESIGN)} continue
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    lassign [scan_reach $net] loads ends
    if {[lsearch -exact $ends "scan_out\[$chain\]"] >= 0 && ![llength $loads]} break
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan inputs after [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $order] != [lindex $fields 2] || [[lindex $order 0] getName] ne [lindex $fields 6] ||
      [[lindex $order end] getName] ne [lindex $fields 7]} {
    error "chain $chain changed: [llength $order] flops from [[lindex $order 0] getName]"
  }
  puts "ECO: chain $chain unchanged, [llength $order] flops"
}
file copy -force $::env(START_CHAINS) $::env(CHAIN_REPORT)

# PATCHED DESIGN
# The touched nets are routed in a scratch session of their own with every other wire held
# (eco/route_touched.tcl), and their wires are spliced into this database (eco/splice_touched.tcl).
set file [open $::env(TOUCHED_NETS) w]
puts $file [join [lsort $rerouted] \n]
close $file
write_def [file rootname $::env(OUTPUT)].def
write_db $::env(OUTPUT)
