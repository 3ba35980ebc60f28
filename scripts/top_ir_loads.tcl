# Replaces each engine of a top database by a load with a pin at every M5 to M6 via on its supply
# pins: openroad -exit scripts/top_ir_loads.tcl with INPUT and OUTPUT (databases).
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]

# PSM joins a macro's supply pin to the grid at one node in the middle of each pin shape, so an
# engine's current would enter halfway along each 120 um M5 pin and run along it to the nearest M6
# via, which read 2.5% on its own. The pin belongs to the engine, whose own run feeds the whole of
# it. A load with a single pin is therefore placed at each of the top's vias onto those pins, and
# the loads on one rail share their engine's power equally. One load with many pins would tie the
# vias together at the pin's node and give the mean voltage, not the worst.
proc via_landings {net bbox} {
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M5"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > [$bbox xMin] && $x < [$bbox xMax] && $y > [$bbox yMin] && $y < [$bbox yMax]} {
        lappend points [list [expr {$x - [$bbox xMin]}] [expr {$y - [$bbox yMin]}]]
      }
    }
  }
  return $points
}

set library [odb::dbLib_create [ord::get_db] top_ir_loads $tech]
set size 24
foreach {net type} {VDD POWER VSS GROUND} {
  set master [odb::dbMaster_create $library top_ir_load_$net]
  $master setWidth $size
  $master setHeight $size
  $master setType CORE
  set mpin [odb::dbMPin_create [odb::dbMTerm_create $master $net INOUT $type]]
  odb::dbBox_create $mpin $m5 0 0 $size $size
  $master setFrozen
  set load_master($net) $master
}

set engines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cdpc_engine"} continue
  set name [$inst getName]
  set bbox [$inst getBBox]
  set counts {}
  foreach net {VDD VSS} {
    set points [via_landings [$block findNet $net] $bbox]
    if {![llength $points]} {
      error "top_ir: no M5 to M6 via on $net over $name"
    }
    set index 0
    foreach point $points {
      lassign $point x y
      set load [odb::dbInst_create $block $load_master($net) "top_ir_load_${name}_${net}_$index"]
      $load setLocation [expr {$x + [$bbox xMin] - $size / 2}] [expr {$y + [$bbox yMin] - $size / 2}]
      $load setPlacementStatus FIRM
      [$load findITerm $net] connect [$block findNet $net]
      incr index
    }
    lappend counts $index
  }
  odb::dbInst_destroy $inst
  puts "top_ir: $name load at [lindex $counts 0] VDD and [lindex $counts 1] VSS vias"
  incr engines
}
if {$engines != 4} {
  error "top_ir: found $engines engines"
}
write_db $::env(OUTPUT)
