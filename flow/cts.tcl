source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/margins.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 and up, so it is estimated as
# M5 (19 ohm/um), which keeps the builder from overbuilding it.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked ahead of the registers, so
# their clock pins leave the clock nets here and join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master] && ![string match fakeregfile* $master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict lappend sram_clocks [list [$inst getName] [$net getName]] $iterm
      $iterm disconnect
    }
  }
}
puts "SRAMs taken off the clock nets: [dict size $sram_clocks]"

# TREE
# Clock buffers come from the first Vt, as the flops do. A hardened engine's clock pin is a sink with
# its own insertion delay, the clock tree path of its Liberty view, and the builder balances the
# engines' registers against the top's through it.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets

# Each SRAM gets a buffer of its own, fed from the net above the leaf of the nearest register on its
# clock net. The macro then sits at the registers' depth without loading their leaf, which made the
# leaf's registers 50 to 90 ps late. Its clock pins take 25 fF each, hence the large buffer.
proc register_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      # Dummy loads that balance the tree drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {key iterms} $sram_clocks {
  lassign $key name root
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best {}
  foreach leaf [register_leaves [$block findNet $root]] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no register below $root for $name"
  }
  set parent NULL
  foreach iterm [[lindex $best 1] getITerms] {
    set driver [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set parent [[$driver findITerm A] getNet]
    }
  }
  if {$parent eq "NULL"} {
    error "the leaf of $name is not driven by a tree buffer"
  }
  set label [string map {/ _} $name]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_$label]
  set net [odb::dbNet_create $block clknet_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "$name on [$parent getName] beside [[lindex $best 1] getName]"
}

# ENGINE CLOCK PINS
# The builder fed each pair of engines from one buffer beside the nearer clock pin, so the farther
# pin sat 120 um down the wire, took a 163 ps edge at the fast corner and its engine's registers
# clocked 19 ps later across the hierarchy than the engine's view says; the pair's pins also arrived
# 52 ps apart at the slow corner (runs/09). A buffer that drives engines' clock pins alone moves to the
# middle of its pins, and each pin gets a buffer of its own beside it, so that the pins of a pair
# arrive together with the sharp edge that the engine was signed off with.
set engine_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set engine_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set pins {}
  set others 0
  set driver NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver $inst
    } elseif {[$master isBlock] && ![string match fake* [$master getName]]} {
      lappend pins $iterm
    } else {
      incr others
    }
  }
  if {![llength $pins]} continue
  if {$driver ne "NULL" && !$others && [llength $pins] > 1} {
    set sum_x 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
    }
    lassign [$driver getLocation] x y
    $driver setLocation [expr {$sum_x / [llength $pins]}] $y
    puts "[$driver getName] moved to the middle of [llength $pins] engine clock pins"
  }
  foreach iterm $pins {
    set label [string map {/ _} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block $engine_buffer clkbuf_$label]
    set leaf [odb::dbNet_create $block clknet_$label]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a buffer of its own"
    incr engine_pins
  }
}
if {$engine_pins} {
  detailed_placement
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which the SDC finds only once
# the tree is built, so it is read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
report_figures cts_built

# SLOW CLOCK PINS
if {[split_slow_clock_leaves]} {
  detailed_placement
  estimate_parasitics -placement
}

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin

# HOLD REPAIR
# The margin covers the step from estimated to extracted parasitics.
repair_hold $::hold_margin $::scan_hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_figures cts

write_db $::env(OUTPUT)
write_verilog [file rootname $::env(OUTPUT)].v
