source $::env(FLOW_DIR)/open.tcl

# SCAN FLOPS
# Every DFFHQN is replaced by the SDFH of the same drive and Vt, under the same name, with its scan
# enable on scan_en. The twin has no swapMaster match (two more pins), so it is built anew.
# Chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isCore] && [regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "Scan: $swapped flops swapped, [llength $plain] sequential cells without a scan twin"
foreach line $plain {
  puts "  $line"
}

global_connect
write_db $::env(OUTPUT)
