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

# POWER RECOVERY BY VT SWAP
# Where the level sets POWER_SETUP_MARGIN (ps), cells with setup slack move to a higher Vt, which
# shares the layout, so no wire moves: SLVT to RVT, or to LVT where RVT is too slow, and LVT to RVT.
# Cells are taken from the most slack down, and a swap stays only where setup at every corner keeps the
# margin and the worst hold slack gets no worse. The clock network's cells, those that drive a clock
# net, keep their Vt, so the tree's insertion delay and the views' clock arcs stay as built.
set swaps {}
if {[info exists ::env(POWER_SETUP_MARGIN)] && $::env(POWER_SETUP_MARGIN) ne ""} {
  set margin [expr {$::env(POWER_SETUP_MARGIN) * 1e-12}]
  set hold_floor [sta::worst_slack_cmd min]
  if {[sta::worst_slack_cmd max] < $margin} {
    puts [format "Power recovery: setup WNS %.1f ps is under the margin of %s ps, no swap" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] $::env(POWER_SETUP_MARGIN)]
  } else {
    set clock_cells {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set clock_cells [[$iterm getInst] getName] 1
        }
      }
    }
    set candidates {}
    foreach inst [get_cells *] {
      if {[$inst liberty_cell] eq "NULL" || [get_property $inst is_macro]} continue
      set name [get_full_name $inst]
      if {[dict exists $clock_cells $name]} continue
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
      set worst ""
      foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      # A cell on no constrained path (tie cells, the scan input's first stage in func) has no slack.
      if {$worst eq "" || $worst > 1e20} {
        set worst 1e20
      } else {
        set worst [expr {$worst * 1e-12}]
      }
      if {$worst < $margin} continue
      lappend candidates [list $name $worst $stem $flavour]
    }
    puts "Power recovery: [llength $candidates] candidates with $::env(POWER_SETUP_MARGIN) ps of setup slack or more"
    # Every candidate takes RVT at once. Then, round by round, each path that falls under the setup
    # margin, or under the hold slack found before the swaps, gets its swapped cells back one step
    # (RVT to LVT, and for a cell that was SLVT, LVT to SLVT), until no path falls short. If paths are
    # still short after 20 rounds, every swap is undone.
    set state {}
    foreach candidate $candidates {
      lassign $candidate name slack stem flavour
      if {[get_lib_cells -quiet */${stem}R] eq ""} continue
      replace_cell [get_cells $name] ${stem}R
      dict set state $name [list $stem $flavour R]
    }
    # Path slacks are in the SDC's unit, ps; a path at the bound itself is not short.
    set margin_ps [expr {$margin * 1e12 - 0.01}]
    set hold_ps [expr {$hold_floor * 1e12 - 0.01}]
    set reverted 0
    for {set round 0} {$round < 20} {incr round} {
      # Each search's paths are read before the next search, which makes them stale.
      set short 0
      set back {}
      foreach {delay bound} [list max $margin_ps min $hold_ps] {
        set paths [find_timing_paths -path_delay $delay -slack_max $bound -group_path_count 100000 -endpoint_path_count 1]
        incr short [llength $paths]
        foreach path $paths {
          foreach point [get_property $path points] {
            set inst [get_cells -quiet -of_objects [get_property $point pin]]
            if {$inst ne ""} {
              set name [get_full_name $inst]
              if {[dict exists $state $name]} {
                dict set back $name 1
              }
            }
          }
        }
      }
      if {!$short} break
      puts [format "Power recovery, round %d: %d paths short, %d swapped cells on them" $round $short [dict size $back]]
      if {![dict size $back]} break
      foreach name [dict keys $back] {
        lassign [dict get $state $name] stem flavour now
        set step [expr {$now eq "R" ? "L" : "SL"}]
        replace_cell [get_cells $name] $stem$step
        if {$step eq $flavour} {
          dict unset state $name
        } else {
          dict set state $name [list $stem $flavour $step]
        }
        incr reverted
      }
    }
    if {[sta::worst_slack_cmd max] < $margin || [sta::worst_slack_cmd min] < $hold_floor} {
      puts "Power recovery: paths still short after $round rounds, every swap undone"
      dict for {name entry} $state {
        lassign $entry stem flavour now
        replace_cell [get_cells $name] $stem$flavour
      }
      set state {}
    }
    set moved {SL_R 0 SL_L 0 L_R 0 kept 0}
    dict for {name entry} $state {
      lassign $entry stem flavour now
      dict set swaps $name $stem$now
      dict incr moved ${flavour}_$now
    }
    dict set moved kept [expr {[llength $candidates] - [dict size $state]}]
    puts "Power recovery: $reverted steps back in $round rounds"
    puts [format "Power recovery: %d candidates with %s ps of setup slack or more; SLVT to RVT %d, SLVT to LVT %d, LVT to RVT %d, kept %d; setup WNS %.1f ps, hold WNS %.1f ps" \
      [llength $candidates] $::env(POWER_SETUP_MARGIN) [dict get $moved SL_R] [dict get $moved SL_L] [dict get $moved L_R] \
      [dict get $moved kept] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
}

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
# A metal-only change sets VT_SWAPS to 0, since a swap changes the cell's master; its misses are only
# reported.
set vt_swaps [expr {![info exists ::env(VT_SWAPS)] || $::env(VT_SWAPS)}]
for {set round 0} {$round < ($vt_swaps ? 4 : 0)} {incr round} {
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
foreach name [expr {$vt_swaps ? $drivers : {}}] {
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
