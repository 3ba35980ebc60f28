# The flow's own opening script reads the database, the libraries and the SDC. Its read_sdc is wrapped
# so that every message of the SDC is kept for the check below.
rename read_sdc flow_read_sdc
proc read_sdc {args} {
  global sdc_messages
  tee -variable sdc_messages -quiet [list flow_read_sdc {*}$args]
}
source $::env(FLOW_DIR)/open.tcl

set failures 0
proc report {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc first {items count} {
  set text [join [lrange $items 0 [expr {$count - 1}]] {, }]
  if {[llength $items] > $count} {
    append text " and [expr {[llength $items] - $count}] more"
  }
  return $text
}

# CONSTRAINTS
# Any warning while the SDC is read means an object or a clock that matches nothing.
set unmatched [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_messages]
report [expr {[llength $unmatched] == 0}] "sdc objects" \
  "[llength $unmatched] warnings reading $::env(SDC_FILE)[expr {[llength $unmatched] ? ": [first $unmatched 4]" : ""}]"

set report_dir [file dirname $::env(REPORT)]
file mkdir $report_dir
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  -no_input_delay -no_output_delay > $::env(REPORT)
set file [open $::env(REPORT)]
set setup_text [read $file]
close $file
set warnings [regexp -all -inline -line {^(?:Warning|Error):.*$} $setup_text]
set scan_inputs [regexp -all -line {/SI$} $setup_text]
report [expr {[llength $warnings] == 0}] "unconstrained" \
  "[expr {[llength $warnings] ? [join $warnings { }] : "no unconstrained endpoint, unclocked register or loop"}][expr {$scan_inputs ? " ($scan_inputs of them scan inputs without a driver)" : ""}]"

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $faults] == 0}] "macros" \
  "[llength $macros] macros[expr {[llength $faults] ? ": [first $faults 4]" : " fixed inside the core, on grid, apart"}]"

# The legalizer's own check covers standard cells against rows, sites and the macros.
set placement_report $report_dir/check_placement.rpt
set failed [catch {check_placement -verbose -report_file_name $placement_report} message]
report [expr {!$failed}] "placement" [expr {$failed ? "$message, see $placement_report" : "every instance legal"}]

# SUPPLIES
set loose {}
set loose_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_count
      if {[llength $loose] < 4} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report [expr {$loose_count == 0}] "supply pins" \
  "$loose_count unconnected supply pins[expr {$loose_count ? ": [join $loose {, }]" : ""}]"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    report 0 "grid $supply" "no net $supply"
    continue
  }
  set failed [catch {check_power_grid -net $supply -error_file $report_dir/grid_$supply.rpt} result]
  report [expr {!$failed && $result == 1}] "grid $supply" \
    [expr {$failed || $result != 1 ? "check_power_grid: $result, see $report_dir/grid_$supply.rpt" : \
      "[llength [$net getITerms]] pins, every shape connected to the pins"}]
}

if {$failures} {
  puts "flow_gate: $failures items failed on $::env(INPUT)"
  exit 1
}
puts "flow_gate: every item passed on $::env(INPUT)"
