source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/figures.tcl
set final [file rootname $::env(OUTPUT)]

# FINAL DATABASE
# A net that shares its name with an instance reads back from SPEF as that instance's pin, so such
# nets are renamed. Extraction drops the router's patches, so the database and the DEF for the GDS
# are written first.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}
global_connect
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $::env(OUTPUT)
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# PARASITICS
# The platform has one set of extraction rules. Each corner reads the SPEF on its own: read once for
# both, it left the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
foreach corner $corners {
  read_spef -corner $corner $final.spef
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $final.sdc
report_figures final

# PICTURE
save_image -web -width 700 $final.png

# HOLD BY VT SWAP
# Hold misses that appear only once extracted are mended by moving cells of their data paths, and the
# capturing register, from LVT to RVT, which share one layout, so no wire moves. The swaps are written
# out and made on the written database in a session of their own, because extraction has dropped the
# router's patches from this one. A swap that would cost setup is undone.
proc rvt_twin {inst} {
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}
proc endpoint_path {name} {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports $name]
  }
  return [find_timing_paths -path_delay min -to $endpoint]
}
set swaps {}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1]
  if {![llength $paths]} break
  # A swap invalidates the paths and pins found before it (OpenSTA aborts on a stale path), so each
  # endpoint is found again by name.
  set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
  foreach endpoint $endpoints {
    set cells {}
    foreach point [lreverse [get_property [endpoint_path $endpoint] points]] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne "" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
        lappend cells [get_full_name $inst]
      }
    }
    foreach name $cells {
      set slack [get_property [endpoint_path $endpoint] slack]
      if {$slack >= 2.0} break
      set inst [get_cells $name]
      set twin [rvt_twin $inst]
      if {$twin eq ""} continue
      set master [get_property $inst ref_name]
      replace_cell $inst $twin
      set after [get_property [endpoint_path $endpoint] slack]
      if {[sta::worst_slack_cmd max] < 0 || $after <= $slack} {
        replace_cell $inst $master
      } else {
        dict set swaps $name $twin
      }
    }
  }
}

# SLEW BY VT SWAP
# The driver of a cell pin that comes within 5% of the cells' 320 ps slew limit once extracted moves
# from LVT or RVT to SLVT, which shares the layout too. Sign-off's extraction read 1% over the limit
# on a BUFx2 that the repairs, with a 30% margin on estimated parasitics, had left under it. Macro
# pins have no limit in their views and are left out. A swap that costs hold is undone.
set slew_limit 320
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property [get_cells -of_objects $pin] is_macro]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[lsearch -exact $drivers $name] < 0} {
      lappend drivers $name
    }
  }
}
foreach name $drivers {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin] || [get_lib_cells -quiet */$twin] eq ""} continue
  set hold [sta::worst_slack_cmd min]
  replace_cell $inst $twin
  if {[sta::worst_slack_cmd min] < min($hold, 0.0)} {
    replace_cell $inst $master
  } else {
    dict set swaps $name $twin
  }
}
set_max_transition $slew_limit [current_design]
puts "Slew by Vt swap: [llength $drivers] drivers near the limit"

set file [open $final.swaps w]
dict for {name twin} $swaps {
  puts $file "$name $twin"
}
close $file
puts "Vt swaps: [dict size $swaps] cells"
if {[dict size $swaps]} {
  report_figures final_swapped
}
