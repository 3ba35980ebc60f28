source $::env(FLOW_DIR)/open.tcl

# TIMING
# Setup at the slow corner and hold at the fast one, derated, with ideal clocks until the tree is built.
estimate_parasitics -placement
set report $::env(REPORT)
tee -file $report -quiet { report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 }
tee -file $report -append -quiet { report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 }
tee -file $report -append { report_wns -max -digits 1 }
tee -file $report -append { report_tns -max -digits 1 }
tee -file $report -append { report_wns -min -digits 1 }
tee -file $report -append { report_check_types -max_slew -max_capacitance -max_fanout -violators }
tee -file $report -append { report_design_area }
tee -file $report -append { check_setup -verbose }

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}

# CELLS AND UTILIZATION
set cells 0
set flavours {L 0 R 0 SL 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set summary [list \
  [format "Cells: %d, of which LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $flavours L] \
    [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]] \
  [format "Utilization: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" [expr {100 * $cell_area / $row_area}] \
    $cell_area $row_area] \
  "Unconnected supply pins: $unconnected"]
set file [open $report a]
foreach line $summary {
  puts $line
  puts $file $line
}
close $file

# PICTURE
save_image -web -width 1200 $::env(IMAGE)
