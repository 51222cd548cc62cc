# Share of flip-flops clocked through a clock gate
# usage: openroad -exit -no_init checks/gated_flops.tcl  (DB = database, LIMIT = least share in percent)

set db_file build/flow/results/ihp-sg13g2/pahrump_demod/eco/6_final.odb
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 90.0}]
if {![file exists $db_file]} {
  puts "error: $db_file not found"
  puts "gated flops: FAIL"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Walk back from a clock pin through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "port"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return "open"
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match "sg13g2_slgcp*" $master_name] || [string match "sg13g2_lgcp*" $master_name]} {
      return "gate"
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master_name]} {
      return "logic:$master_name"
    }
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return "open"
    }
    set net [$input getNet]
  }
  return "deep"
}

set total 0
set gated 0
array set ungated_by {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[string match "sg13g2_*lgcp*" $name]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  incr total
  set source [clock_source $clock_pin]
  if {$source eq "gate"} {
    incr gated
  } else {
    lappend ungated_by($source) [$inst getName]
  }
}

if {$total == 0} {
  puts "error: no flip-flops found in $db_file"
  puts "gated flops: FAIL"
  exit 1
}
set share [expr {100.0 * $gated / $total}]
puts [format "flip-flops %d, behind clock gates %d, share %.1f%% (limit %.1f%%)" $total $gated $share $limit]
foreach source [lsort [array names ungated_by]] {
  set names $ungated_by($source)
  puts [format "  ungated via %-24s %5d  e.g. %s" $source [llength $names] [lrange $names 0 2]]
}
if {$share < $limit} {
  puts "error: gated share below the limit"
  puts "gated flops: FAIL"
  exit 1
}
puts "gated flops: PASS"
