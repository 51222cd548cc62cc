# Clock trunk and tree arguments, before clock_tree_synthesis

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Center band
# The inner macro rows face the band: the north row stands in R0 with its pins
# on its south edge, the south row in MX with its pins on its north edge.
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
if {$band_low >= $band_high} {
  utl::error FLW 941 "No center band found between the inner macro rows"
}
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {($band_low + $band_high) / 2}]

# core_clk trunk
# A chain of strong buffers runs from the west pin along the middle of the
# band to the root, and every core_clk sink moves from the port net to the
# root net. The tree builder then works only below the root, so the trunk is
# not buffered again.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {max([$core xMin], ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# SRAM clock pins leave the tree here and join it again after it is built,
# in post_cts.tcl, beside their read-data gates.
set sinks {}
set sram_clocks 0
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr sram_clocks
  } else {
    lappend sinks $iterm
  }
}

# Buffers at most 250 um apart keep the trunk's slew well under the tree's.
set segment_limit [expr {250.0 * $dbu}]
set trunk_length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set segments [expr {max(1, int(ceil($trunk_length / $segment_limit)))}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

set previous $port_net
for {set index 0} {$index <= $segments} {incr index} {
  set x [expr {round($pin_x + ($root_x - $pin_x) * $index / $segments)}]
  set y [expr {round($pin_y + ($root_y - $pin_y) * $index / $segments)}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  if {$index == $segments} {
    set net [odb::dbNet_create $block core_clk_root]
  } else {
    set net [odb::dbNet_create $block "core_clk_trunk_$index"]
  }
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set previous $net
}
set root_net $previous

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}
global_connect
utl::info FLW 942 [format "core_clk trunk: %d buffers from %.1f %.1f to the root at %.1f %.1f, %d sinks moved, %d SRAM clocks held back" \
  [expr {$segments + 1}] [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] \
  [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] [llength $sinks] $sram_clocks]

# Tree arguments
# Every buffer and gate drives at most eight pins, the kit's fanout limit,
# which binds clock nets too. Clock gates below the root get their own trees,
# which the builder balances against the ungated registers by their insertion
# delay. Gates are clustered six to a leaf, so that each leaf keeps room for
# the SRAM clock pins that join it later. ring_clk gets its own small tree
# from its south pin.
set ::env(CTS_ARGS) [list \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 6 \
  -macro_clustering_max_diameter 200 \
  -distance_between_buffers 300 \
  -repair_clock_nets]
