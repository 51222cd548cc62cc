# Routing checks on the final database
#
# Run with: openroad -no_init -exit flow/check_route.tcl, with FLOW_RESULTS,
# FLOW_REPORTS and FLOW_LOGS set.

set results $::env(FLOW_RESULTS)
set failures 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "ok   $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

read_db $results/6_final.odb
set block [ord::get_db_block]

# Router DRC
# The last "Number of violations" line of the detailed route log is the count
# after the router's final iteration and any antenna rerouting.
set drc ""
set channel [open $::env(FLOW_LOGS)/5_2_route.log]
foreach line [split [read $channel] "\n"] {
  regexp {Number of violations = (\d+)} $line -> drc
}
close $channel
verdict [expr {$drc eq "0"}] "router DRC count [expr {$drc eq "" ? "not found" : $drc}]"

# Routed and antenna-clean
verdict [design_is_routed] "every net routed"
set antenna_violations [check_antennas -report_file $::env(FLOW_REPORTS)/final_antennas.log]
verdict [expr {$antenna_violations == 0}] "check_antennas: $antenna_violations nets"

# Nothing on TopMetal2
# Signal routing stops at TopMetal1 by the routing layers, so supply wires and
# port shapes are the ones to check here. The GDS check covers every shape.
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getName] in {TopMetal2 TopVia2}} {
        incr top_shapes
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
verdict [expr {$top_shapes == 0}] "no supply wire or port on TopMetal2 ($top_shapes found)"

puts "ROUTE CHECK [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
