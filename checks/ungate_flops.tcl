# Fault input for checks/gated_flops.tcl: a copy of the database with every
# flip-flop's clock pin moved onto the net of its clock port
# usage: openroad -exit -no_init checks/ungate_flops.tcl  (DB = database, OUT = copy to write)

read_db $::env(DB)
set block [ord::get_db_block]

# Clock port net behind a clock pin, through buffers, inverters and gates
proc root_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "NULL"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match "sg13g2_*lgcp*" [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set root [root_net $clock_pin]
  if {$root eq "NULL" || $root eq [$clock_pin getNet]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $root
  incr moved
}
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
puts "moved the clock pins of $moved flip-flops onto their port nets, wrote $::env(OUT)"
