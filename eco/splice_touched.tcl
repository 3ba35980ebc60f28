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

write_db $::env(OUTPUT)
