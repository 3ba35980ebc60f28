read_db $::env(INPUT)
set block [ord::get_db_block]
set final [file rootname $::env(INPUT)]

# VT SWAPS
set file [open $final.swaps]
set count 0
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name twin
  # The database keeps a bus bit's brackets escaped in instance names, and OpenSTA's names do not.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [[ord::get_db] findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no instance $name or master $twin"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "Vt swaps made: $count"

write_db $::env(INPUT)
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
