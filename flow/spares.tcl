source $::env(FLOW_DIR)/open.tcl

# SPARE MIX
set mix {
  seq {
    AO22x1_ASAP7_75t_R 80
    AO21x1_ASAP7_75t_R 48
    XOR2x1_ASAP7_75t_R 44
    AND2x2_ASAP7_75t_R 36
    OR2x2_ASAP7_75t_R 34
    OA21x2_ASAP7_75t_R 30
    INVx1_ASAP7_75t_R 28
    OAI21x1_ASAP7_75t_R 26
    NAND2x1_ASAP7_75t_R 24
    XNOR2x1_ASAP7_75t_R 22
    AND3x1_ASAP7_75t_R 18
    NOR2x1_ASAP7_75t_R 18
    AND4x1_ASAP7_75t_R 14
    AOI21x1_ASAP7_75t_R 14
    OR3x1_ASAP7_75t_R 14
    NOR3x1_ASAP7_75t_R 12
    BUFx2_ASAP7_75t_R 10
    BUFx4_ASAP7_75t_R 4
    SDFHx1_ASAP7_75t_R 6
  }
  slip {
    BUFx2_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
    SDFHx1_ASAP7_75t_R 2
  }
  site {
    INVx1_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 1
    NOR2x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
  }
}
set site_pitch 60.0 ;# um along the strip
set site_heights {0.25 0.75} ;# of the strip's height

# ROWS
set row_height 0
set site_width 0
set first_row_y ""
set segment 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set width [$row getSpacing]
  set row_y($segment) $y
  set row_orient($segment) [$row getOrient]
  set row_span($segment) [list $x [expr {$x + [$row getSiteCount] * $width}]]
  set taken($segment) {}
  dict lappend rows_at $y $segment
  set row_height [[$row getSite] getHeight]
  set site_width $width
  if {$first_row_y eq "" || $y < $first_row_y} {
    set first_row_y $y
  }
  incr segment
}
dict for {y segments} $rows_at {
  if {($y - $first_row_y) % $row_height} {
    error "row at y [ord::dbu_to_microns $y] um is off the row pitch"
  }
}

# Sites under a box
proc occupy {x_min y_min x_max y_max} {
  global rows_at first_row_y row_height row_span taken site_width
  set first [expr {($y_min - $first_row_y) / $row_height}]
  set last [expr {($y_max - $first_row_y + $row_height - 1) / $row_height - 1}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$first_row_y + $k * $row_height}]
    if {![dict exists $rows_at $y]} continue
    foreach segment [dict get $rows_at $y] {
      lassign $row_span($segment) start end
      if {$x_max <= $start || $x_min >= $end} continue
      set low [expr {$start + max(0, ($x_min - $start) / $site_width) * $site_width}]
      set high [expr {$start + min(($end - $start) / $site_width,
        ($x_max - $start + $site_width - 1) / $site_width) * $site_width}]
      lappend taken($segment) [list $low $high]
    }
  }
}

# TAKEN SITES
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    occupy [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# FREE SITES
set free_sites 0
foreach segment [array names row_y] {
  lassign $row_span($segment) position end
  set free($segment) {}
  foreach interval [lsort -integer -index 0 $taken($segment)] {
    lassign $interval low high
    if {$low > $position} {
      lappend free($segment) [list $position $low]
      incr free_sites [expr {($low - $position) / $site_width}]
    }
    set position [expr {max($position, $high)}]
  }
  if {$end > $position} {
    lappend free($segment) [list $position $end]
    incr free_sites [expr {($end - $position) / $site_width}]
  }
}
puts "Spares: [array size row_y] row segments with $free_sites free sites"

# Nearest free run to a point
# The run holds a spare and its tie cell to the right, and the distance is taken to the spare's centre.
proc nearest_slot {x y width offset} {
  global row_y free row_height site_width
  set rows {}
  foreach segment [array names row_y] {
    lappend rows [list [expr {abs($row_y($segment) + $row_height / 2 - $y)}] $segment]
  }
  set best {}
  foreach item [lsort -integer -index 0 $rows] {
    lassign $item dy segment
    if {$best ne "" && $dy >= [lindex $best 2]} break
    foreach interval $free($segment) {
      lassign $interval low high
      if {$high - $low < $width} continue
      set position [expr {$low + round(double($x - $offset - $low) / $site_width) * $site_width}]
      set position [expr {min(max($position, $low), $high - $width)}]
      set distance [expr {hypot($position + $offset - $x, $dy)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $segment $position $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no free run of [ord::dbu_to_microns $width] um is left in the rows"
  }
  return $best
}

# Masters mixed evenly
proc interleave {masters} {
  set keyed {}
  set order 0
  dict for {master count} $masters {
    for {set k 0} {$k < $count} {incr k} {
      lappend keyed [list [expr {($k + 0.5) / $count}] $order $master]
    }
    incr order
  }
  lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# SPARE CELLS
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Clock and scan enable of the spare flops
set clock_net NULL
foreach inst [$block getInsts] {
  if {[string match u_seq/take_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
if {$clock_net eq "NULL"} {
  error "no clocked register u_seq/take_q* to take the clock net from"
}
set scan_enable [[$block findBTerm scan_en] getNet]
puts "Spares: flops on clock net [$clock_net getName] and scan enable [$scan_enable getName]"

# Spare with its tie cell
# The tie net reaches only this spare's inputs, and its output stays open. A flop's scan input and
# output are left for the stitch stage. Flops get no dont_touch, since the tree builder stops at a
# dont_touch sink.
proc add_spare {cluster index master_name x y} {
  global block db tie_master row_y row_orient clock_net scan_enable free chosen spares untouched
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set suffix ${cluster}_$index
  set width [expr {[$master getWidth] + [$tie_master getWidth]}]
  lassign [nearest_slot $x $y $width [expr {[$master getWidth] / 2}]] segment position distance

  # Run taken
  set remaining {}
  foreach interval $free($segment) {
    lassign $interval low high
    if {$position >= $low && $position + $width <= $high} {
      if {$position > $low} {
        lappend remaining [list $low $position]
      }
      if {$high > $position + $width} {
        lappend remaining [list [expr {$position + $width}] $high]
      }
    } else {
      lappend remaining $interval
    }
  }
  set free($segment) $remaining

  # Cells
  set spare [odb::dbInst_create $block $master spare_$suffix]
  set tie [odb::dbInst_create $block $tie_master spare_tie_$suffix]
  foreach inst [list $spare $tie] left [list $position [expr {$position + [$master getWidth]}]] {
    $inst setOrient $row_orient($segment)
    $inst setLocation $left $row_y($segment)
    $inst setPlacementStatus PLACED
    dict set chosen [$inst getName] [list $left $row_y($segment)]
  }

  # Connections
  set low [odb::dbNet_create $block spare_low_$suffix]
  [$tie findITerm L] connect $low
  set flop [expr {[$master findMTerm CLK] ne "NULL"}]
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal]} continue
    switch [[$iterm getMTerm] getName] {
      CLK { $iterm connect $clock_net }
      SE { $iterm connect $scan_enable }
      SI {}
      default { $iterm connect $low }
    }
  }
  if {!$flop} {
    lappend untouched $spare
  }
  lappend untouched $tie $low

  lappend spares [list $spare $cluster $distance]
  return $distance
}

set spares {}
set chosen {}
set untouched {}

# SLIP PIN CLUSTER
set slip_box [[$block findBTerm slip] getBBox]
set slip_x [expr {([$slip_box xMin] + [$slip_box xMax]) / 2}]
set slip_y [expr {([$slip_box yMin] + [$slip_box yMax]) / 2}]
set index 0
set reach 0.0
foreach master [interleave [dict get $mix slip]] {
  set reach [expr {max($reach, [add_spare slip $index $master $slip_x $slip_y])}]
  incr index
}
puts [format "Spares: slip cluster of %d within %.2f um of the pin at (%.2f, %.2f) um" $index \
  [expr {$reach / $dbu}] [ord::dbu_to_microns $slip_x] [ord::dbu_to_microns $slip_y]]

# SEQUENCER CLUSTER
# The cluster fills the free sites nearest to the median of the sequencer's cells. Its masters are
# mixed, so that every part of it offers each kind rather than rings of one master.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_seq/* [$inst getName]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $xs] == 0} {
  error "no placed cell of u_seq"
}
set middle [expr {[llength $xs] / 2}]
set sequencer_x [lindex [lsort -integer $xs] $middle]
set sequencer_y [lindex [lsort -integer $ys] $middle]

set index 0
set radius {}
foreach master [interleave [dict get $mix seq]] {
  set distance [add_spare seq $index $master $sequencer_x $sequencer_y]
  if {![dict exists $radius $master] || $distance > [dict get $radius $master]} {
    dict set radius $master $distance
  }
  incr index
}
puts [format "Spares: sequencer cluster of %d around the median of %d u_seq cells at (%.2f, %.2f) um" $index \
  [llength $xs] [ord::dbu_to_microns $sequencer_x] [ord::dbu_to_microns $sequencer_y]]
dict for {master count} [dict get $mix seq] {
  puts [format "  %-22s %3d within %6.2f um" $master $count [expr {[dict get $radius $master] / $dbu}]]
}

# SITE GROUPS
# Points at a regular pitch along the strip below the engines, at two heights, and one at the mouth of
# each channel between engines. A group whose point falls in a macro takes the nearest free sites.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdpc_engine"} {
    set box [$inst getBBox]
    lappend engines [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
if {[llength $engines] == 0} {
  error "no cdpc_engine instance"
}
set core [$block getCoreArea]
set strip_bottom [$core yMin]
set strip_top [lindex [lsort -integer -index 1 $engines] 0 1]

# Pitch points
set pitch [expr {round($site_pitch * $dbu)}]
set points {}
foreach fraction $site_heights {
  set y [expr {round($strip_bottom + $fraction * ($strip_top - $strip_bottom))}]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend points [list $x $y]
  }
}

# Channel mouths
set engines [lsort -integer -index 0 $engines]
foreach west [lrange $engines 0 end-1] east [lrange $engines 1 end] {
  if {[lindex $east 0] > [lindex $west 2]} {
    lappend points [list [expr {([lindex $west 2] + [lindex $east 0]) / 2}] $strip_top]
  }
}

set group 0
set reach 0.0
foreach point $points {
  lassign $point x y
  set index 0
  foreach master [interleave [dict get $mix site]] {
    set reach [expr {max($reach, [add_spare site$group $index $master $x $y])}]
    incr index
  }
  incr group
}
puts [format "Spares: %d site groups at a pitch of %.1f um, each spare within %.2f um of its point" $group \
  $site_pitch [expr {$reach / $dbu}]]

# SUPPLIES
# global_connect skips dont_touch cells, so the supply pins are joined before dont_touch is set.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# Displacement from the chosen sites
# Spares and tie cells are then fixed (FIRM, written as FIXED in DEF), so that later legalization
# leaves them where they are.
set moved 0
set displacement 0
dict for {name location} $chosen {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
  if {$distance > 0} {
    incr moved
  }
  set displacement [expr {max($displacement, $distance)}]
  $inst setPlacementStatus FIRM
}
puts [format "Spares: legalization moved %d of %d spare and tie cells, at most %.3f um" $moved \
  [dict size $chosen] [ord::dbu_to_microns $displacement]]

# REPORT
set report [open $::env(SPARE_REPORT) w]
puts $report [format "%-22s %-22s %-8s %9s %9s" name master cluster x_um y_um]
set by_master {}
set by_cluster {}
set area 0.0
set tie_area 0.0
foreach item $spares {
  lassign $item inst cluster
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $report [format "%-22s %-22s %-8s %9.3f %9.3f" [$inst getName] [$master getName] $cluster \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  dict incr by_master [$master getName]
  dict incr by_cluster [regsub {\d+$} $cluster ""]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set tie_area [expr {$tie_area + [ord::dbu_to_microns [$tie_master getWidth]] * [ord::dbu_to_microns [$tie_master getHeight]]}]
}
close $report

# Totals
puts "Spares: [llength $spares] spares by master"
foreach master [lsort [dict keys $by_master]] {
  puts [format "  %-22s %4d" $master [dict get $by_master $master]]
}
puts "Spares: by cluster"
dict for {cluster count} $by_cluster {
  puts [format "  %-22s %4d" $cluster $count]
}
puts [format "Spares: area %.2f um2, %.2f um2 with their tie cells" $area [expr {$area + $tie_area}]]

write_db $::env(OUTPUT)
