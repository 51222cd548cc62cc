# Power of every instance, by group, kind and unit, for checks/power_tables.py
#
# Sourced by checks/power_report.tcl once the activity is annotated, with
# BREAKDOWN naming the CSV file to write.

source [file join [file dirname [info script]] .. flow cell_kinds.tcl]

set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc is_clock_gate {master_name} {
  return [string match sg13g2_*lgcp* $master_name]
}

# Clock network
# Every cell reached from a clock port through buffers, inverters and clock
# gates, with the state above or below a gate. A register or SRAM clock pin
# ends the walk.
set pending {}
foreach port {core_clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 1101 "no clock port $port"
  }
  lappend pending [list [$bterm getNet] above]
}
array set net_seen {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net state
  if {[info exists net_seen([$net getId])]} continue
  set net_seen([$net getId]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [is_register $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[is_clock_gate $master_name]} {
      set clock_state($name) gate
      set next below
    } else {
      if {![info exists clock_state($name)] || $clock_state($name) eq "above"} {
        set clock_state($name) $state
      }
      set next $state
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $next]
      }
    }
  }
}

# Registers below each clock cell, by unit
# The power of a clock cell is shared among units by the registers that it
# clocks.
proc clock_sinks {inst} {
  global sinks_of clock_state
  set name [$inst getName]
  if {[info exists sinks_of($name)]} {
    return $sinks_of($name)
  }
  set counts {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_name [$load getName]
      if {[is_register [[$load getMaster] getName]]} {
        dict incr counts [unit_of $load_name]
      } elseif {[info exists clock_state($load_name)]} {
        dict for {unit count} [clock_sinks $load] {
          dict incr counts $unit $count
        }
      }
    }
  }
  set sinks_of($name) $counts
  return $counts
}

# Unit of a cell that the flow added outside any module
# The unit of its first load that has one, through other added cells, or
# else of its driver.
proc added_unit {inst} {
  set seen {}
  set current $inst
  for {set depth 0} {$depth < 8} {incr depth} {
    lappend seen [$current getName]
    set next ""
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set unit [unit_of [[$iterm getInst] getName]]
        if {$unit ne "top"} {
          return $unit
        }
        if {$next eq "" && [[$iterm getInst] getName] ni $seen} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} break
    set current $next
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set unit [unit_of [[$driver getInst] getName]]
      if {$unit ne "top"} {
        return $unit
      }
    }
  }
  return top
}

# Register power with the clock alone
# Every other pin of each register is held, so that only the clock pin's
# internal power is left.
set registers {}
foreach inst [$block getInsts] {
  if {[is_register [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
# Every instance first, because held register outputs would change the
# activity that OpenSTA propagates into cells without an annotation
foreach inst [$block getInsts] {
  set name [$inst getName]
  set full_power($name) [sta::instance_power [sta::find_instance $name] $scene]
}
foreach inst $registers {
  set held {}
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin lib_pin_name] ni {CLK GATE GATE_N}} {
      lappend held $pin
    }
  }
  set_power_activity -pins $held -activity 0 -duty 0
}
foreach inst $registers {
  set name [$inst getName]
  set clock_power($name) [sta::instance_power [sta::find_instance $name] $scene]
}

# One line per instance
set channel [open $::env(BREAKDOWN) w]
puts $channel "instance,master,kind,group,unit,internal,switching,leakage,total,clock_internal,sinks"
set rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set unit [unit_of $name]
  set sinks ""
  set clock_internal ""
  if {[$master isBlock]} {
    set group macro
    set kind macro
  } elseif {[is_register $master_name]} {
    set group register
    set kind register
    set clock_internal [lindex $clock_power($name) 0]
  } elseif {![counted $master]} {
    set group other
    set kind [expr {[string match sg13g2_decap_* $master_name] ? "decap" : "fill"}]
  } else {
    set kind [kind_of $inst]
    if {[info exists clock_state($name)]} {
      set group clock_$clock_state($name)
      if {[is_clock_gate $master_name]} {
        set kind clock_gate
      }
      set counts {}
      dict for {sink_unit count} [clock_sinks $inst] {
        lappend counts $sink_unit:$count
      }
      set sinks [join $counts ";"]
    } else {
      set group logic
      if {[is_clock_gate $master_name]} {
        utl::error FLW 1102 "clock gate $name is not on a clock net"
      }
    }
    if {$kind eq "other"} {
      set kind [expr {[info exists clock_state($name)] ? "clock_other" : "synthesized"}]
    }
    if {$unit eq "top" && $kind ni {synthesized clock_gate}} {
      set unit [added_unit $inst]
    }
  }
  lassign $full_power($name) internal switching leakage total
  puts $channel [join [list "\"$name\"" $master_name $kind $group $unit $internal $switching $leakage $total $clock_internal $sinks] ,]
  incr rows
}
close $channel
puts "BREAKDOWN $rows instances"
