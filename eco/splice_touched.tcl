# DESIGN AND SCRATCH ROUTES
# The scratch routes are read into a database of their own, so every layer, via and pin is looked up
# again by name in the patched design.
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports [file join [file dirname $::env(OUTPUT)] reports]
file mkdir $reports

set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $::env(ROUTES)
set scratch [[$scratch_db getChip] getBlock]

set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

# BLOCK VIAS
# A via that the scratch routing made and the design lacks is copied box by box.
set created_vias 0
proc block_via {via} {
  global block tech created_vias
  set copy [$block findVia [$via getName]]
  if {$copy ne "NULL"} {
    return $copy
  }
  set copy [odb::dbVia_create $block [$via getName]]
  foreach box [$via getBoxes] {
    odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  incr created_vias
  return $copy
}

proc layer_rule {rule} {
  global block tech
  set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
  if {$ndr eq "NULL"} {
    error "no non-default rule [[$rule getNonDefaultRule] getName] in the design"
  }
  return [$ndr getLayerRule [$tech findLayer [[$rule getLayer] getName]]]
}

# WIRES OF THE TOUCHED NETS
# Each path is encoded as the router wrote it. A junction refers to a point by its place in the wire,
# so the places in the scratch wire are mapped to those in the new one.
proc splice_net {source target} {
  global block tech opcodes
  set wire [odb::dbWire_create $target]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::dbWireDecoder]
  $decoder begin [$source getWire]
  set junctions {}
  set path {}
  while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $opcode {
      PATH - JUNCTION {
        set type [$decoder getWireType]
        set rule NULL
        if {[dict get $opcodes [$decoder peek]] eq "RULE"} {
          $decoder next
          set rule [layer_rule [$decoder getRule]]
        }
        if {$opcode eq "PATH"} {
          set path [list [$tech findLayer [[$decoder getLayer] getName]] $type]
        } else {
          set path [list [dict get $junctions [$decoder getJunctionValue]] $type]
        }
        if {$rule ne "NULL"} {
          lappend path $rule
        }
        $encoder newPath {*}$path
      }
      POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
      }
      VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addVia [block_via [$decoder getVia]]]
      }
      TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      RECT {
        set index [$decoder getJunctionId]
        set source_wire [$source getWire]
        $encoder addRect {*}[lmap offset {0 1 2 3} {$source_wire getData [expr {$index + $offset}]}]
      }
      ITERM {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        error "[$source getName]: wire opcode $opcode is not handled"
      }
    }
  }
  $encoder end
}

set names [open $::env(TOUCHED_NETS)]
set spliced 0
set routed {}
foreach name [split [read $names] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set source [$scratch findNet $name]
  set target [$block findNet $name]
  if {$source eq "NULL" || $target eq "NULL"} {
    error "touched net $name is missing from the scratch routes or the design"
  }
  dict set routed [$target getName] $target
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  if {[$source getWire] eq "NULL"} continue
  splice_net $source $target
  incr spliced
}
close $names
puts "Spliced nets: $spliced, block vias added: $created_vias"

# CHECKS
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
check_antennas -report_file $reports/eco_antennas.rpt

# FILL
set fill {}
foreach vt {L R SL} {
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
check_placement -verbose
global_connect

# CHECK OF THE SPLICED WIRES
# In the scratch session the held wires are special, so the router judges no pair of fixed shapes,
# such as a held M2 wire across a new flop's M2 obstruction, and release 1.1's first build met
# corner-spacing and short markers at sign-off that the scratch router had not reported. The router's
# checker therefore runs again here on the spliced design, where every signal wire is an ordinary
# wire, over the routed nets' region. A marker with a routed net, or with a cell, in it counts: a held
# net in it, or failing one a held net within MARKER_DISTANCE_UM of it, joins the nets to route and
# the scratch session runs again. The checker works in tiles and can report false markers at a tile's
# edge (on the engine's routed database, four markers between its own nets on a 30 um box were not
# found again on a 4 um box around each, while a flop placed over its wires was), so each marker that
# counts is checked again on a box of its own around it. A marker between held nets alone is between
# wires that the base top has unchanged, and is listed only.
set units [$block getDbUnitsPerMicron]
set margin [expr {round($::env(CHECK_MARGIN_UM) * $units)}]
set region {}
proc grow {box} {
  global region
  if {![llength $region]} {
    set region $box
    return
  }
  lassign $region x1 y1 x2 y2
  lassign $box a1 b1 a2 b2
  set region [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
}
dict for {name net} $routed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $region]} {
  error "no region to check: the routed nets have no guides or pins"
}
lassign $region x1 y1 x2 y2
set region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts [format "Check region: %.1f %.1f %.1f %.1f um" {*}[lmap v $region {expr {$v / double($units)}}]]

# Markers are read as the router writes them: a type line, a sources line and a box line each.
proc read_markers {file} {
  set markers {}
  set marker {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set marker [dict create type [string trim $type] sources {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      dict set marker sources [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {bbox = \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\) - \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\) on Layer (\S+)} \
        $line -> a1 b1 a2 b2 layer]} {
      dict set marker box [list $a1 $b1 $a2 $b2]
      dict set marker layer $layer
      lappend markers $marker
    } elseif {[string match "*bbox*" $line] || [string match "*srcs*" $line]} {
      error "unparsed marker line in $file: $line"
    }
  }
  close $stream
  set count [regexp -all {violation type:} [read [set stream [open $file]]]]
  close $stream
  if {$count != [llength $markers]} {
    error "$file: $count markers, [llength $markers] read"
  }
  return $markers
}

proc source_net {source} {
  global block
  if {![string match net:* $source]} {
    return NULL
  }
  set name [string range $source 4 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "marker source $source is not a net of the design"
  }
  return $net
}

# A wire is near one of the boxes when a segment between two of its points, widened by its layer's width, or one
# of its vias' points, meets the box.
proc wire_near {net boxes} {
  global opcodes
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set half 0
  while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set half [expr {[[$decoder getLayer] getWidth]}]
        set last {}
        if {$opcode eq "JUNCTION"} {
          set last [lrange [$wire getCoord [$decoder getJunctionValue]] 0 1]
        }
      }
      POINT - POINT_EXT {
        if {$opcode eq "POINT"} {
          set point [lrange [$decoder getPoint] 0 1]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {![llength $last]} {
          set last $point
        }
        lassign $last x1 y1
        lassign $point x2 y2
        foreach box $boxes {
          lassign $box ax1 ay1 ax2 ay2
          if {max($x1, $x2) + $half >= $ax1 && min($x1, $x2) - $half <= $ax2
              && max($y1, $y2) + $half >= $ay1 && min($y1, $y2) - $half <= $ay2} {
            return 1
          }
        }
        set last $point
      }
    }
  }
  return 0
}

set checked $reports/spliced_drc.rpt
drt::check_drc -box $region -output_file $checked
set markers [read_markers $checked]
set counted {}
set held_only 0
foreach marker $markers {
  set routed_source 0
  set cell_source 0
  foreach source [dict get $marker sources] {
    set net [source_net $source]
    if {$net eq "NULL"} {
      incr cell_source
    } elseif {[dict exists $routed [$net getName]]} {
      incr routed_source
    }
  }
  if {$routed_source || $cell_source} {
    lappend counted $marker
  } else {
    incr held_only
  }
}
puts "Checker markers in the region: [llength $markers], [llength $counted] with a routed net or a cell, $held_only between held nets only"

set confirmed {}
set index 0
foreach marker $counted {
  lassign [dict get $marker box] a1 b1 a2 b2
  set box [list [expr {round($a1 * $units) - $margin}] [expr {round($b1 * $units) - $margin}] \
    [expr {round($a2 * $units) + $margin}] [expr {round($b2 * $units) + $margin}]]
  set file $reports/spliced_drc_$index.rpt
  drt::check_drc -box $box -output_file $file
  set again 0
  foreach other [read_markers $file] {
    lassign [dict get $other box] c1 d1 c2 d2
    if {[dict get $other type] eq [dict get $marker type] && [dict get $other layer] eq [dict get $marker layer]
        && $c2 >= $a1 && $c1 <= $a2 && $d2 >= $b1 && $d1 <= $b2} {
      set again 1
    }
  }
  if {$again} {
    lappend confirmed $marker
  } else {
    puts "Marker not found again on its own box (tile edge): [dict get $marker type] [dict get $marker sources] [dict get $marker box] [dict get $marker layer]"
  }
  incr index
}

set conflicts {}
set hemmed {}
set distance [expr {round($::env(MARKER_DISTANCE_UM) * $units)}]
foreach marker $confirmed {
  puts "Marker: [dict get $marker type] [dict get $marker sources] [dict get $marker box] [dict get $marker layer]"
  set freed 0
  foreach source [dict get $marker sources] {
    set net [source_net $source]
    if {$net ne "NULL" && ![dict exists $routed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      dict set conflicts [$net getName] 1
      incr freed
    }
  }
  if {!$freed} {
    lassign [dict get $marker box] a1 b1 a2 b2
    lappend hemmed [list [expr {round($a1 * $units) - $distance}] [expr {round($b1 * $units) - $distance}] \
      [expr {round($a2 * $units) + $distance}] [expr {round($b2 * $units) + $distance}]]
  }
}
# No held net is in such a marker: the held nets with a wire within MARKER_DISTANCE_UM of it are freed.
if {[llength $hemmed]} {
  set near 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    if {[wire_near $net $hemmed]} {
      dict set conflicts [$net getName] 1
      incr near
    }
  }
  puts "[llength $hemmed] markers without a held net in them; held nets within $::env(MARKER_DISTANCE_UM) um: $near"
  if {!$near} {
    error "markers with no held net in them or near them"
  }
}
set file [open $::env(CONFLICTS) w]
puts -nonewline $file [join [dict keys $conflicts] \n]
close $file
if {[llength $confirmed]} {
  puts "Spliced design: [llength $confirmed] markers; held nets to route as well: [join [dict keys $conflicts]]"
  exit
}
puts "Spliced design: no marker with a routed net or a cell in the region"

write_db $::env(OUTPUT)
