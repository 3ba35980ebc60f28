source $::env(FLOW_DIR)/open.tcl
if {[llength $corners] != 1} {
  error "views are written one corner a session, CORNERS names $corners"
}

# PARASITICS
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING VIEW
# The arcs are written without derates, since the top derates the block's cell as it does any other.
unset_timing_derate
write_timing_model -library_name $::env(DESIGN)_$corners -cell_name $::env(DESIGN) $::env(LIBERTY)

# PIN LIMITS
# The written view sets no transition limit on its pins, and its arcs hold for the sharp edges that
# the block was signed off with (a BUFx4 at every input, the clock's too). Unlimited, the engines'
# configuration inputs took up to 564 ps at the slow corner from wires that cross two engines, and
# two engines' clock pins 148 and 163 ps at the fast corner, from which the engines' registers
# clocked 19 ps later across the hierarchy than the view's clock tree path said (runs/09). Each
# data input therefore gets the kit's 320 ps, the limit of the cells that it drives, and each clock
# input the 60 ps that sign-off allows at a register's clock pin, in every corner's view.
proc limit_input_pins {liberty clock_limit data_limit} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    }
  }
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$liberty: the time unit is not 1ps"
  }
  set out ""
  set from 0
  set counts {clock 0 data 0}
  foreach {match name indent} [regexp -all -inline -indices {pin\("([^"]+)"\) \{\n(\s*)direction : input;\n} $text] {
    set pin [string range $text {*}$name]
    if {$pin in $supplies} continue
    set kind [expr {$pin in $clock_ports ? "clock" : "data"}]
    set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
    set end [lindex $match 1]
    append out [string range $text $from $end] [string range $text {*}$indent] "max_transition : $limit;\n"
    set from [expr {$end + 1}]
    dict incr counts $kind
  }
  append out [string range $text $from end]
  set inputs 0
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $supplies} {
      incr inputs
    }
  }
  if {[dict get $counts clock] + [dict get $counts data] != $inputs || [dict get $counts clock] != [llength $clock_ports]} {
    error "$liberty: limits set on [dict get $counts clock] clock and [dict get $counts data] data pins of $inputs inputs"
  }
  set file [open $liberty w]
  puts -nonewline $file $out
  close $file
  puts "Pin limits: [dict get $counts clock] clock pins at $clock_limit ps, [dict get $counts data] data pins at $data_limit ps"
}
limit_input_pins $::env(LIBERTY) 60 320

# EARLY OUTPUTS
# write_timing_model gives each output one clock-to-output arc, from the latest arrival, and the
# parent reads it for hold as well. Hold binds at the fast corner and setup there has hundreds of ps
# to spare, so the fast view's arcs are moved to the earliest arrival, output by output and edge by
# edge. The top's hold on the engines' outputs read 19 ps better than flat timing before (runs/10).
proc early_outputs {liberty} {
  set block [ord::get_db_block]
  set shifts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set shift {}
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {[string is double -strict $late] && [string is double -strict $early] && $early <= $late} {
        dict set shift $edge [expr {$early - $late}]
      }
    }
    if {[dict size $shift] == 2} {
      dict set shifts [$bterm getName] $shift
    }
  }

  set file [open $liberty]
  set text [read $file]
  close $file
  set out ""
  set from 0
  set moved 0
  set largest 0.0
  foreach {match name} [regexp -all -inline -indices {pin\("([^"]+)"\) \{\n\s*direction : output;} $text] {
    set port [string range $text {*}$name]
    set start [lindex $match 1]
    if {[regexp -indices -start $start {\n\s*(pin|bus)\(} $text next]} {
      set end [lindex $next 0]
    } else {
      set end [string length $text]
    }
    set body [string range $text $start [expr {$end - 1}]]
    if {![regexp {timing_type : rising_edge;} $body]} continue
    if {[regexp -all {timing_type : rising_edge;} $body] != 1 || ![dict exists $shifts $port]} {
      error "$liberty: $port has a clock-to-output arc but no single early and late arrival"
    }
    foreach edge {rise fall} {
      set delta [dict get $shifts $port $edge]
      set largest [expr {min($largest, $delta)}]
      set pattern "cell_$edge\\(\[^)\]*\\)\[^\\n\]*\\n\\s*index_1\\(\"\[^\"\]*\"\\);\\n\\s*values\\(\"(\[^\"\]*)\"\\)"
      if {![regexp -indices $pattern $body all values]} {
        error "$liberty: no cell_$edge table on $port"
      }
      set shifted [join [lmap value [split [string range $body {*}$values] ,] {format %.5f [expr {[string trim $value] + $delta}]}] ,]
      set body [string replace $body {*}$values $shifted]
    }
    append out [string range $text $from [expr {$start - 1}]] $body
    set from $end
    incr moved
  }
  append out [string range $text $from end]
  if {!$moved} {
    error "$liberty: no clock-to-output arc found"
  }
  set file [open $liberty w]
  puts -nonewline $file $out
  close $file
  puts [format "Early outputs: %d arcs moved, by up to %.1f ps" $moved [expr {-$largest}]]
}
if {$corners eq "fast"} {
  early_outputs $::env(LIBERTY)
}

# PHYSICAL VIEW
if {[info exists ::env(LEF)]} {
  source $::env(FLOW_DIR)/abstract_lef.tcl
  write_partition_lef $::env(LEF)
}
