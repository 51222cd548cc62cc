# SRAM clocks, propagated constraints and timing repair after the tree

set block [ord::get_db_block]

# SRAM clock pins
# Each macro joins the net that clocks its read-data gate, so that it is
# clocked one gate and one subtree ahead of its read-data registers. The lead
# widens the read path out of the macro, which has the least room, and takes
# most of the hold that the macro's inputs need at the slow corner. Its inputs
# come from registers beside it with several nanoseconds to spare.
proc clock_gate_above {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The register whose D pin a net reaches, through repair buffers
proc register_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
  return ""
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    utl::error FLW 951 "[$inst getName]/A_CLK is already connected"
  }
  set gate ""
  foreach pin [$inst getITerms] {
    if {$gate ne "" || ![string match A_DOUT* [[$pin getMTerm] getName]]} continue
    set register [register_behind [$pin getNet]]
    if {$register ne ""} {
      set gate [clock_gate_above [[$register findITerm CLK] getNet]]
    }
  }
  if {$gate eq ""} {
    utl::error FLW 952 "No read-data register behind a clock gate found for [$inst getName]"
  }
  set net [[$gate findITerm CLK] getNet]
  $clock_pin connect $net
  set loads [llength [$net getITerms]]
  incr loads -1
  if {$loads > 8} {
    utl::error FLW 953 "[$net getName] drives $loads pins with [$inst getName]/A_CLK"
  }
  utl::info FLW 954 "[$inst getName]/A_CLK joins [$net getName] beside [$gate getName] ($loads loads)"
}

# Root wires and long leaves
# repair_clock_nets buffers the wire from each clock source to its tree's
# root buffer where it is over 500 um. Leaves and root buffers that break the
# fanout limit or reach far-off registers are split in clock_leaves.tcl.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 500
source [file join [file dirname [info script]] clock_leaves.tcl]

# Constraints with the tree
# The SDC file is re-read, so that the clocks are propagated and the port
# delays refer to the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PAHRUMP_SDC)
estimate_parasitics -placement

puts "---- clock tree built, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup repair
# Rebuffering can string dozens of single-fanout buffers on one side input
# and then still miss (26 of them on a CORDIC carry, 3 ns). Every such chain
# is taken out and setup is repaired again by sizing alone.
repair_timing_helper -setup

set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
    lappend chained [$inst getName] [[lindex $loads 0] getName]
  }
}
set chained [lsort -unique $chained]
utl::info FLW 955 "[llength $chained] chained rebuffer cells removed"
# remove_buffers with no names removes every buffer, the clock tree too.
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}

# Hold repair
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "---- after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
