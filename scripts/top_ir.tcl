set output $::env(OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Standard cells only, at TT. The buffer macros and the engines are left without their Liberty views
# because analyze_power_grid adds a power set with set_pdnsim_inst_power to the power that OpenSTA
# finds for a cell with a Liberty view, so each SRAM would carry its Liberty power on top of 2 mW.
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$release
  }
}

# DESIGN
read_db $::env(INPUT)
read_spef $::env(SPEF)
set block [ord::get_db_block]

# CLOCKS AND MODE
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# STANDARD CELL POWER
# Vectorless: every data net toggles at 0.2 per core cycle and the clock nets at their clock rate.
# Activity propagated from the inputs grows through the gain multipliers' adder trees and gave
# 224 mW of combinational power, twice the whole tile's estimate, so a flat rate is used instead.
set_power_activity -global -activity 0.2 -duty 0.5
report_power -digits 6 > $output/power.rpt

# MACRO POWER
# Each engine's power is shared equally between its loads on each rail (scripts/top_ir_loads.tcl).
set sram_watts 0.002
set engine_watts [expr {$::env(ENGINE_POWER_MW) / 1000.0}]
set srams 0
set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
    incr srams
  } elseif {[regexp {^top_ir_load_(VDD|VSS)$} $master -> net]} {
    regexp {^top_ir_load_(.*)_(VDD|VSS)_[0-9]+$} [$inst getName] -> engine
    dict lappend loads "$engine $net" [$inst getName]
  }
}
if {!$srams || [dict size $loads] != 8} {
  error "top_ir: found $srams buffer macros and loads for [dict keys $loads]"
}
dict for {key names} $loads {
  foreach name $names {
    set_pdnsim_inst_power -inst $name -power [expr {$engine_watts / [llength $names]}]
  }
}
puts [format "top_ir: %d buffer macros at %.3f mW, 4 engines at %.3f mW" $srams [expr {$sram_watts * 1e3}] \
  [expr {$engine_watts * 1e3}]]

# LAYER RESISTANCE
# The platform gives M8 and M9 none. Their values are the kit's OpenRCX rules (rcx_patterns.rules,
# RESOVER at the layer's minimum width of 0.04 um), in the units of the platform's setRC.tcl.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# BUMP POINTS
# A point that misses its own net's M9 strap would be moved to the nearest grid node without a
# warning, so every point must lie on one.
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file [open $::env(VSRC_$net)]
  set points 0
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line ,] x y
    set x [ord::microns_to_dbu [string trim $x]]
    set y [ord::microns_to_dbu [string trim $y]]
    set found 0
    foreach strap $straps {
      lassign $strap x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "top_ir: $net point ($line) is not on a $net strap on M9"
    }
    incr points
  }
  close $file
  puts "top_ir: $net fed at $points points on [llength $straps] M9 straps"
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $output/${net}_open.rpt
  analyze_power_grid -net $net -vsrc $::env(VSRC_$net) -voltage_file $output/${net}_voltage.csv \
    -error_file $output/${net}_error.rpt
}
puts "top_ir: done"
