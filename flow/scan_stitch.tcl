# Scan chains stitched by placement, after global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Driver of a net, or "" if none
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port and inversion count behind a clock pin
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $inversions]
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(inv|clkinv)} $master_name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

# Whether the functional reset reaches a flop. Synthesis ties RESET_B high
# on registers without a reset, and ties.tcl may have split that tie net.
proc scan_has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie} $master_name]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|clkbuf|dlygate)} $master_name]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc scan_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split units {x y weight flops} into regions of equal weight
proc scan_bisect {units parts} {
  if {$parts == 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]

  set total 0
  foreach unit $units {
    incr total [lindex $unit 2]
  }
  set low_parts [expr {$parts / 2}]
  set target [expr {$total * $low_parts / $parts}]

  # A pair that would overshoot the cut goes to the upper side, and a later
  # single flop fills the place, so the counts stay exact.
  set low {}
  set high {}
  set low_weight 0
  foreach unit [lsort -integer -index $axis $units] {
    set weight [lindex $unit 2]
    if {$low_weight + $weight <= $target} {
      lappend low $unit
      incr low_weight $weight
    } else {
      lappend high $unit
    }
  }
  return [concat [scan_bisect $low $low_parts] [scan_bisect $high [expr {$parts - $low_parts}]]]
}

# Index of the unit nearest to a point, or -1. With ends_only, only units
# that may end a chain count.
proc scan_nearest_unit {units x y ends_only} {
  set best_index -1
  set best_distance -1
  set index 0
  foreach unit $units {
    if {!$ends_only || [lindex $unit 4]} {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
    }
    incr index
  }
  return $best_index
}

# Nearest-neighbour order, walked back from the given end unit so that the
# chain reaches it last
proc scan_nearest_order {units end_unit} {
  set order [lindex $end_unit 3]
  lassign $end_unit x y
  while {[llength $units] > 0} {
    set index [scan_nearest_unit $units $x $y 0]
    set unit [lindex $units $index]
    set units [lreplace $units $index $index]
    set order [concat [lindex $unit 3] $order]
    lassign $unit x y
  }
  return $order
}

# Remove the cells that drove a net which lost its last load, and any cells
# before them that end up without loads too
proc scan_sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [$inst getMaster]
    if {![string match "CORE*" [$master getType]] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        return
      }
      lappend inputs $other
    }
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    scan_sweep $input
  }
}

# Scan flops and their clocks
# Clocks are traced through buffers and clock gates, so a gated flop belongs
# to the clock of its gate. No chain may change clock, which saves lockups.
set core_units {}
set ring_units {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 711 "[$inst getName]/SCD is already connected; chains are stitched once"
  }
  if {![$inst isPlaced]} {
    utl::error FLW 712 "[$inst getName] is not placed; stitch after global placement"
  }
  lassign [scan_clock_source [$inst findITerm CLK]] clock inversions
  if {$clock ni {core_clk ring_clk}} {
    utl::error FLW 713 "[$inst getName]: clock not traced to core_clk or ring_clk"
  }
  if {$inversions % 2} {
    utl::error FLW 714 "[$inst getName] is clocked on the falling edge"
  }
  dict set scan_flops $inst $clock
}
utl::info FLW 715 "scan_stitch: [dict size $scan_flops] scan flops"

# Synchronizers
# demod_sync holds stage1 and q. Its first stage must feed exactly its own
# second stage, which then follows it in the chain. A chain that ended on a
# first stage would load it with the scan_out port, and crossings fails that.
set second_stages {}
set first_stages {}
dict for {inst clock} $scan_flops {
  if {![regexp {^(.*[./])stage1(\$.*|_reg.*)?$} [$inst getName] -> prefix]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set second ""
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    set second [[lindex $loads 0] getInst]
  }
  if {$second eq ""
      || ![string match "${prefix}q*" [$second getName]]
      || ![dict exists $scan_flops $second]
      || [dict get $scan_flops $second] ne $clock} {
    utl::error FLW 716 "[$inst getName] does not feed its own second stage alone"
  }
  dict set first_stages $inst $second
  dict set second_stages $second $inst
}
utl::info FLW 717 "scan_stitch: [dict size $first_stages] synchronizers kept in stage order"

# Placement units: a flop, or a synchronizer's two stages
# A unit may end a chain when the functional reset clears its last flop.
# scan_out then shows a known value after reset, even where the clock of that
# flop stays gated off.
set end_count 0
dict for {inst clock} $scan_flops {
  if {[dict exists $second_stages $inst]} {
    continue
  }
  lassign [scan_inst_center $inst] x y
  if {[dict exists $first_stages $inst]} {
    set flops [list $inst [dict get $first_stages $inst]]
  } else {
    set flops [list $inst]
  }
  set ends_chain [scan_has_reset [lindex $flops end]]
  incr end_count $ends_chain
  set unit [list $x $y [llength $flops] $flops $ends_chain]
  if {$clock eq "core_clk"} {
    lappend core_units $unit
  } else {
    lappend ring_units $unit
  }
}
if {[llength $ring_units] == 0} {
  utl::error FLW 718 "no ring_clk scan flops"
}

# Chain order
# The core_clk flops are cut into eight regions of equal count by alternate
# bisection across the die, one chain each. The ring_clk flops form chain 8.
set core_box [$block getCoreArea]
set chains [scan_bisect $core_units 8]
lappend chains $ring_units
set pin_places {}
for {set chain 0} {$chain < 9} {incr chain} {
  set units [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 719 "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  # Pin places, taken into the core for the port buffers, or the south edge
  # below the region's centre while pins are not placed yet
  set xs [lmap unit $units {lindex $unit 0}]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  foreach port [list $in_port $out_port] {
    set box [$port getBBox]
    if {[$box xMax] > 0 || [$box yMax] > 0} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set x $middle_x
      set y [$core_box yMin]
    }
    set x [expr {max([$core_box xMin], min([$core_box xMax], $x))}]
    set y [expr {max([$core_box yMin], min([$core_box yMax], $y))}]
    dict set pin_places [$port getName] [list $x $y]
  }
}
utl::info FLW 720 "scan_stitch: $end_count units can end a chain"

# Chain ends
# Each chain ends on its unit nearest to scan_out that may end a chain. A
# region without one, such as a patch of datapath registers, swaps one of
# its single flops for the nearest such flop of another core region, so the
# counts stay equal.
set ends {}
for {set chain 0} {$chain < 9} {incr chain} {
  set units [lindex $chains $chain]
  set index [scan_nearest_unit $units {*}[dict get $pin_places "scan_out\[$chain\]"] 1]
  if {$index >= 0} {
    lappend ends [lindex $units $index]
    lset chains $chain [lreplace $units $index $index]
  } else {
    lappend ends {}
  }
}
for {set chain 0} {$chain < 9} {incr chain} {
  if {[llength [lindex $ends $chain]] > 0} {
    continue
  }
  if {$chain == 8} {
    utl::error FLW 723 "no ring_clk flop with a reset can end chain 8"
  }
  lassign [dict get $pin_places "scan_out\[$chain\]"] x y
  set best_distance -1
  for {set donor 0} {$donor < 8} {incr donor} {
    set index 0
    foreach unit [lindex $chains $donor] {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {[lindex $unit 4] && [lindex $unit 2] == 1
          && ($best_distance < 0 || $distance < $best_distance)} {
        set best_distance $distance
        set donor_chain $donor
        set donor_index $index
      }
      incr index
    }
  }
  if {$best_distance < 0} {
    utl::error FLW 724 "no core_clk flop with a reset can end chain $chain"
  }
  set end_unit [lindex $chains $donor_chain $donor_index]

  # The single flop of this region nearest the borrowed one goes back
  lassign $end_unit x y
  set best_distance -1
  set index 0
  foreach unit [lindex $chains $chain] {
    set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
    if {[lindex $unit 2] == 1 && ($best_distance < 0 || $distance < $best_distance)} {
      set best_distance $distance
      set return_index $index
    }
    incr index
  }
  if {$best_distance < 0} {
    utl::error FLW 726 "chain $chain has no single flop to trade for an end"
  }
  lset chains $donor_chain $donor_index [lindex $chains $chain $return_index]
  lset chains $chain [lreplace [lindex $chains $chain] $return_index $return_index]
  lset ends $chain $end_unit
  utl::info FLW 725 "scan chain $chain ends on [[lindex $end_unit 3 end] getName] from region $donor_chain"
}

set ordered {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend ordered [scan_nearest_order [lindex $chains $chain] [lindex $ends $chain]]
}

# Tie-offs
# The RTL ties scan_out low, all bits often from one tie cell. Every port
# leaves its driver first and the logic behind is removed, so that the new
# port nets can take the port names.
set tied_nets {}
for {set chain 0} {$chain < 9} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  lappend tied_nets [[$out_port getNet] getName]
  $out_port disconnect
}
foreach name [lsort -unique $tied_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    scan_sweep $net
  }
}

# Stitching
set buffer_master [$db findMaster sg13g2_buf_2]
set report {}
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [lindex $ordered $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # Port buffers on both ends keep the chain's long wires off the ports and
  # off the last flop's functional net.
  set in_net [odb::dbNet_create $block "scan_chain_in_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $buffer setLocation {*}[dict get $pin_places [$in_port getName]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$in_port getNet]
  [$buffer findITerm X] connect $in_net

  set previous $in_net
  set length 0
  set last_x -1
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set previous [$q getNet]
    lassign [scan_inst_center $flop] x y
    if {$last_x >= 0} {
      incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }

  set port_net_name [$out_port getName]
  if {[$block findNet $port_net_name] ne "NULL"} {
    set port_net_name "scan_chain_out_$chain"
  }
  set port_net [odb::dbNet_create $block $port_net_name]
  $out_port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net

  set clock [dict get $scan_flops [lindex $flops 0]]
  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  set microns [expr {$length / [$block getDbUnitsPerMicron]}]
  utl::info FLW 722 [format "scan chain %d %s: %d flops, %.0f um, %s to %s" \
    $chain $clock [llength $flops] $microns $first $last]
  lappend report "chain $chain $clock [llength $flops]"
  foreach flop $flops {
    lappend report "  [$flop getName]"
  }
}

if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
  set channel [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
  puts $channel [join $report "\n"]
  close $channel
}

# Supplies of the new port buffers
global_connect
