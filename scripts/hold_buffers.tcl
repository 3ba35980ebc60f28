read_db $::env(INPUT)
set block [ord::get_db_block]

# HOLD BUFFERS
# The repairs name their hold buffers hold*, and the routing stage's port step port_hold*.
set hold {}
foreach inst [$block getInsts] {
  if {[regexp {^(hold|port_hold)[0-9_]} [$inst getName]]} {
    dict set hold [$inst getName] 1
  }
}
if {![dict size $hold]} {
  error "no hold buffer in $::env(INPUT)"
}

proc is_hold {inst} {
  dict exists $::hold [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads beyond a chain of hold buffers, with the chain's buffers counted.
proc chain_loads {net} {
  set loads {}
  set buffers 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_hold $inst]} {
        incr buffers
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        lappend loads [pin_kind $iterm]
      }
    }
  }
  list $loads $buffers
}

proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match fake* $name]} {
    return macro
  }
  if {[$master isBlock]} {
    return engine
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    return [expr {$pin eq "SI" ? "si" : ($pin in {Q QN} ? "q" : "d")}]
  }
  return logic
}

# CHAINS
# A chain starts at a hold buffer whose input net no hold buffer drives, and is classed by its driver
# and the loads at its far end.
set classes {}
foreach name [dict keys $hold] {
  set inst [$block findInst $name]
  set net [input_net $inst]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [is_hold [$driver getInst]]} continue
  if {$driver eq ""} {
    set from port
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        set from other
      }
    }
  } else {
    set from [pin_kind $driver]
  }
  # Only the chain behind this buffer is counted, so a net with several chains counts each once.
  lassign [chain_loads [output_net $inst]] loads buffers
  incr buffers
  set loads [lsort -unique $loads]
  if {$from eq "port"} {
    set class "input ports to logic"
  } elseif {$from eq "q" && $loads eq "si"} {
    set class "scan flop QN to the next flop's SI"
  } elseif {$from eq "q" && "si" in $loads} {
    set class "scan flop QN to SI and to logic"
  } elseif {$from in {engine other} || "engine" in $loads || "port" in $loads} {
    set class "other (engine pins and the rest)"
  } elseif {"macro" in $loads} {
    set class "logic to buffer macro inputs"
  } elseif {$loads eq "d"} {
    set class "logic to D"
  } else {
    set class "logic to logic"
  }
  dict update classes $class entry {
    lassign [expr {[info exists entry] ? $entry : {0 0}}] chains count
    set entry [list [incr chains] [incr count $buffers]]
  }
}

# TABLE
set total_chains 0
set total_buffers 0
set lines [list [format "%-40s %8s %8s" "driver to load" chains buffers]]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] chains buffers
  lappend lines [format "%-40s %8d %8d" $class $chains $buffers]
  incr total_chains $chains
  incr total_buffers $buffers
}
lappend lines [format "%-40s %8d %8d" total $total_chains $total_buffers]
if {$total_buffers != [dict size $hold]} {
  error "chains hold $total_buffers buffers of [dict size $hold]"
}
set file [open $::env(OUTPUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
