source $::env(FLOW_DIR)/open.tcl

# CONSTRAINTS WITH THE TREE AND PARASITICS
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(SPEF)

# SEQUENCER LOOP
# The loop is the word counter, the block count and the tail flag (and the slip flag where it exists),
# which take their next state from themselves and the registered take within one cycle.
set registers {}
set loop {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match u_seq/* $name]} continue
  lappend registers $cell
  if {[regexp {^u_seq/(word|block|tail_valid|slipped)} $name]} {
    lappend loop $cell
  }
}
# In the slip revision the new registers are spare flops, named in the ECO report's 'used' section as
# 'register KEY'; they belong to the sequencer and to its loop.
if {[info exists ::env(ECO_REPORT)]} {
  set report [open $::env(ECO_REPORT)]
  foreach line [split [read $report] \n] {
    if {[regexp {^  (\S+) \S+ register (\S+)$} $line -> name key]} {
      set cell [get_cells $name]
      lappend registers $cell
      lappend loop $cell
      puts "$::env(LABEL) register $key on $name"
    }
  }
  close $report
}
foreach {what from to} [list loop $registers $loop sequencer $registers $registers] {
  set path [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
  puts [format "%s %s setup slack at SS %.1f ps, %s to %s" $::env(LABEL) $what [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -from $registers -to $loop -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}
