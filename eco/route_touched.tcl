# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# CELL TIMING
# The global router keeps a clock net to the clock layers only where no register clock pin is on it,
# and it finds those pins from Liberty, so one corner's cells are read.
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release
  }
}
foreach lib $::env(SLOW_MACRO_LIBS) {
  read_liberty $lib
}

# DESIGN
# The design is read from DEF. An .odb keeps the guides of every net, and the router stopped on those of
# the held nets (DRT-0218) once they were special.
read_def $::env(DEF)
set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports

# TOUCHED NETS
set touched {}
set names [open $::env(TOUCHED_NETS)]
foreach name [split [read $names] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "touched net $name is not in the design"
  }
  if {[$net isSpecial]} {
    error "touched net $name is a special net"
  }
  dict set touched $name 1
}
close $names
puts "Touched nets: [dict size $touched]"

# TOUCHED WIRES
set cleared 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
if {$cleared} {
  puts "Touched nets that still had wires, now cleared: $cleared"
}

# ROUTING LAYERS
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# GLOBAL ROUTE
# The global router counts other nets' wires against its capacity only while they are ordinary wires.
# Made special first, they left the engine's M2 its full 459,949 resources instead of 232,793, so the
# touched nets are routed globally before the held nets are made special.
global_route -congestion_report_file $reports/touched_congestion.rpt -verbose

# NEAR REGION
# A held wire far from every touched net's guides cannot meet the new wires, and its shapes only cost
# the router memory (over 12 GB on the engine with all of them), so only shapes within
# HOLD_DISTANCE_UM of a guide are held. The splice copies only the touched nets' wires, so the design
# keeps the rest.
set margin [expr {int($::env(HOLD_DISTANCE_UM) * [$block getDbUnitsPerMicron])}]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set near {}
foreach name [dict keys $touched] {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
        dict set near $x,$y 1
      }
    }
  }
}
puts "Near region: [dict size $near] bins of 10 um"

proc is_near {x1 y1 x2 y2} {
  global near bin
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {[dict exists $near $x,$y]} {
        return 1
      }
    }
  }
  return 0
}

# Each held shape is also filed by net in bins of 2 um, so that a marker's held nets can be found.
set held_bin [expr {2 * [$block getDbUnitsPerMicron]}]
set held_index {}
proc held_box {net layer x1 y1 x2 y2} {
  global block held_bin held_index
  if {![is_near $x1 $y1 $x2 $y2]} {
    return 0
  }
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  set name [$net getName]
  for {set x [expr {$x1 / $held_bin}]} {$x <= $x2 / $held_bin} {incr x} {
    for {set y [expr {$y1 / $held_bin}]} {$y <= $y2 / $held_bin} {incr y} {
      dict lappend held_index $x,$y [list $name $x1 $y1 $x2 $y2]
    }
  }
  return 1
}

# The held nets with a shape within a distance of a box (database units).
proc held_near {x1 y1 x2 y2 distance} {
  global held_bin held_index
  set x1 [expr {$x1 - $distance}]
  set y1 [expr {$y1 - $distance}]
  set x2 [expr {$x2 + $distance}]
  set y2 [expr {$y2 + $distance}]
  set nets {}
  for {set x [expr {$x1 / $held_bin}]} {$x <= $x2 / $held_bin} {incr x} {
    for {set y [expr {$y1 / $held_bin}]} {$y <= $y2 / $held_bin} {incr y} {
      if {![dict exists $held_index $x,$y]} continue
      foreach shape [dict get $held_index $x,$y] {
        lassign $shape name a1 b1 a2 b2
        if {$a2 >= $x1 && $a1 <= $x2 && $b2 >= $y1 && $b1 <= $y2} {
          dict set nets $name 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# HELD WIRES AS OBSTRUCTIONS
# Every other net becomes special without wires, so that neither router routes it, and its wire shapes
# become routing obstructions, which neither router moves. Wires marked FIXED stalled the router. Held
# as special wires, the shapes were safe from the router but not judged by its corner-spacing rule: a
# test design with two M3 wires 18 nm apart whose ends miss by 3 nm gave the router's checker a
# corner-spacing marker with the first wire as an ordinary wire, a FIXED wire or an obstruction, and
# none as a special wire; and the first build of release 1.1 reached sign-off with 76 such markers
# between new and held wires. Each path segment becomes a rectangle with the same extensions, and each
# via its boxes at its point. The decoder's getRect takes output arguments that Tcl cannot pass, so a
# patch's four offsets are read from the wire's data after its opcode.
proc via_layer {via layer} {
  if {[[$via getBottomLayer] getName] eq [$layer getName]} {
    return [$via getTopLayer]
  }
  return [$via getBottomLayer]
}

set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

proc hold_net {net} {
  global opcodes block
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set last {}
  set shapes 0
  while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
        if {$opcode eq "JUNCTION"} {
          set last [concat [$wire getCoord [$decoder getJunctionValue]] -1]
        }
      }
      RULE {
        set width [[$decoder getRule] getWidth]
      }
      POINT - POINT_EXT {
        if {$opcode eq "POINT"} {
          set point [concat [$decoder getPoint] -1]
        } else {
          set point [$decoder getPoint_ext]
        }
        if {[llength $last]} {
          lassign $last x1 y1 ext1
          lassign $point x2 y2 ext2
          set half [expr {$width / 2}]
          if {$ext1 < 0} {
            set ext1 $half
          }
          if {$ext2 < 0} {
            set ext2 $half
          }
          if {$x1 > $x2 || $y1 > $y2} {
            lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
          }
          if {$y1 == $y2} {
            incr shapes [held_box $net $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] \
              [expr {$x2 + $ext2}] [expr {$y2 + $half}]]
          } else {
            incr shapes [held_box $net $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] \
              [expr {$x2 + $half}] [expr {$y2 + $ext2}]]
          }
        }
        set last $point
      }
      VIA - TECH_VIA {
        if {$opcode eq "VIA"} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $last x y
        foreach box [$via getBoxes] {
          incr shapes [held_box $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set layer [via_layer $via $layer]
        set width [$layer getWidth]
        set last [list $x $y -1]
      }
      RECT {
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
        lassign $last x y
        incr shapes [held_box $net $layer [expr {$x + $left}] [expr {$y + $bottom}] \
          [expr {$x + $right}] [expr {$y + $top}]]
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $shapes
}

set held 0
set held_shapes 0
set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  if {[$net getWire] eq "NULL"} {
    $net setSpecial
    incr bare
    continue
  }
  set shapes [hold_net $net]
  incr held_shapes $shapes
  incr held [expr {$shapes > 0}]
}
puts "Held nets: $held with $held_shapes obstruction shapes near the touched nets; $bare without wires"

# DETAILED ROUTE
# The router's result depends on its thread count, so the count is pinned. Held wires cannot move, so
# a marker against one stays: after a few iterations the held nets in markers are listed, and the
# stage runs again with them among the nets to route. A marker between routed nets alone that the
# router cannot clear is hemmed in by held wires: on the top of release 1.1's flow, after the first
# round had freed 18 held nets, one M2 short between two new nets beside the new cells' pins stayed
# through the last four iterations. The held nets with a held shape within MARKER_DISTANCE_UM of such
# a marker are then listed instead, so that the next session can move them.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/touched_route_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
proc is_held {net} {
  expr {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}
# A marker against an obstruction is against a held wire: the held nets with a shape within
# OBSTRUCTION_DISTANCE_UM of the marker are those in it. A marker against a held net's pin names the
# net. Any other marker is between routed nets, or a routed net and a cell, and is hemmed in.
set units [$block getDbUnitsPerMicron]
set markers 0
set conflicts {}
set hemmed {}
set drc [open $reports/touched_route_drc.rpt]
set number {(-?[0-9.]+)}
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
    set marker_held 0
    set obstruction 0
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set obstruction [regexp {obstruction:} $sources]
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {[$block findNet $name] eq "NULL"} {
        set name [string map {\\ ""} $name]
      }
      if {[is_held [$block findNet $name]]} {
        dict set conflicts $name 1
        set marker_held 1
      }
    }
  }
  if {[regexp "bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $line -> x1 y1 x2 y2 layer]} {
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    if {$obstruction} {
      set nets [held_near {*}$box [expr {round($::env(OBSTRUCTION_DISTANCE_UM) * $units)}]]
      foreach name $nets {
        dict set conflicts $name 1
      }
      set marker_held [expr {$marker_held || [llength $nets]}]
    }
    if {!$marker_held} {
      lappend hemmed $box
    }
  } elseif {[string match "*bbox*" $line]} {
    error "unparsed marker line: $line"
  }
}
close $drc
set near {}
set distance [expr {round($::env(MARKER_DISTANCE_UM) * $units)}]
foreach box $hemmed {
  foreach name [held_near {*}$box $distance] {
    dict set near $name 1
  }
}
puts "Router violations: $markers, held nets in them: [dict size $conflicts]; [llength $hemmed] between routed nets only, with [dict size $near] held nets within $::env(MARKER_DISTANCE_UM) um"
foreach name [dict keys $near] {
  dict set conflicts $name 1
}
set file [open $::env(CONFLICTS) w]
puts -nonewline $file [join [dict keys $conflicts] \n]
close $file
if {$markers} {
  if {![dict size $conflicts]} {
    error "$markers router violations, none against a held net or near one"
  }
  puts "Held nets to route as well: [join [dict keys $conflicts]]"
  exit
}

# UNROUTED TOUCHED NETS
set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] || ![design_is_routed -verbose]} {
  error "unrouted touched nets: [llength $unrouted] ([lrange $unrouted 0 9])"
}

write_db $::env(OUTPUT)
