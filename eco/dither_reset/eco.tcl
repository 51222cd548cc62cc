# Balanced dither reset: functional ECO on release 1.0's final layout
#
# Run with: ECO_DB_IN=<1.0 6_final.odb> ECO_RESULTS=<folder> ECO_REPORTS=<folder>
# openroad -no_init -threads 8 -exit eco/dither_reset/eco.tcl
# ECO_PLAN_ONLY=1 prints the cells and places and writes nothing.

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]
set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join $eco_dir .. .. flow]
file mkdir $results $reports

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set ::env(REPORTS_DIR) $reports
source /opt/orfs/flow/scripts/util.tcl
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_DB_IN)
source $platform/setRC.tcl
source $flow_dir/fastroute.tcl
source $eco_dir/wire_patches.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Registers that change
# Release 1.0 resets the dither register to 1, release 1.1 to 0x2545F491.
# Bit 0 keeps its reset value. Every other bit set in the new value goes from
# reset-to-0 to reset-to-1.
set new_reset 0x2545F491
set bits {}
for {set bit 1} {$bit < 31} {incr bit} {
  if {($new_reset >> $bit) & 1} {
    lappend bits $bit
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_diffrot/dither8\\\[(\d+)\\\]\$_DFFE_PN0P_$} [$inst getName] -> bit] && $bit in $bits} {
    dict set registers $bit $inst
  }
}
foreach bit $bits {
  if {![dict exists $registers $bit]} {
    utl::error FLW 901 "ECO: dither register bit $bit (reset to 0) is not in the database"
  }
  set master [[[dict get $registers $bit] getMaster] getName]
  if {$master ne "sg13g2_sdfrbpq_1"} {
    utl::error FLW 902 "ECO: dither register bit $bit is a $master, not sg13g2_sdfrbpq_1"
  }
}
utl::info FLW 903 "ECO: [llength $bits] dither register bits go from reset 0 to reset 1: $bits"

# Sites for the inverters
# Each inverter (sg13g2_inv_2, four sites) takes the place of the
# sg13g2_decap_4 nearest to the flop's pin that it serves, so no other cell
# moves and no gap is left to refill.
set inverter [$db findMaster sg13g2_inv_2]
set decaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_decap_4"} {
    lappend decaps $inst
  }
}

proc nearest_decap {x y} {
  set best ""
  set best_distance 0
  foreach inst $::decaps {
    if {[dict exists $::taken [$inst getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::taken [$best getName] 1
  return [list $best $best_distance]
}

# Each decap serves one inverter, nearest first, and none may lie further
# than this from its pin
set max_distance 30.0

set taken {}
set dbu [$block getDbUnitsPerMicron]
set edits {}
foreach bit $bits {
  set register [dict get $registers $bit]
  foreach pin {D Q} {
    lassign [[$register findITerm $pin] getAvgXY] found x y
    lassign [nearest_decap $x $y] decap distance
    if {$distance > $max_distance * $dbu} {
      utl::error FLW 914 "ECO: no free decap within $max_distance um of bit $bit's $pin pin"
    }
    lappend edits [list $bit $pin [$decap getName] [$decap getLocation] [$decap getOrient]]
    utl::info FLW 904 [format "ECO: bit %d %s inverter in place of %s at (%.2f, %.2f), %.2f um from the pin" \
      $bit $pin [$decap getName] {*}[lmap c [$decap getLocation] {expr {double($c) / $dbu}}] \
      [expr {double($distance) / $dbu}]]
  }
}
if {$plan_only} {
  exit
}

# Timing before
proc worst_slack {min_max scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $min_max -scenes $scene] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slack through each changed flop's pins, the scan link included, since the
# flow's SDC leaves scan_en free
proc bit_slacks {when} {
  set cells {}
  foreach cell [get_cells u_diffrot/dither8*] {
    if {[regexp {dither8\\?\[(\d+)\\?\]} [get_full_name $cell] -> bit]} {
      dict set cells $bit $cell
    }
  }
  foreach bit $::bits {
    set register [dict get $cells $bit]
    foreach pin {D Q} {
      set sta_pin [get_pins -of_objects $register -filter "name == $pin"]
      if {$pin eq "D"} {
        set paths [list max slow -to min fast -to]
      } else {
        set paths [list max slow -through min fast -through]
      }
      set figures {}
      foreach {min_max scene through} $paths {
        lappend figures [get_property [lindex [find_timing_paths -path_delay $min_max -scenes $scene $through $sta_pin] 0] slack]
      }
      utl::info FLW 912 [format "ECO, %s: bit %d %s, setup %.3f (slow), hold %.3f (fast)" $when $bit $pin {*}$figures]
    }
  }
}

proc read_extracted {db_file prefix} {
  exec env EXTRACT_DB=$db_file EXTRACT_PREFIX=$prefix \
    openroad -no_init -exit [file join $::flow_dir extract_corners.tcl] >& $prefix.extract.log
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
  set ::clock_tree_built 1
  read_sdc [file join $::flow_dir .. constraints pahrump_demod.sdc]
}

read_extracted $::env(ECO_DB_IN) $results/before
bit_slacks before
utl::info FLW 905 [format "ECO, before: setup %.3f (slow), hold %.3f (fast) %.3f (slow)" \
  [worst_slack max slow] [worst_slack min fast] [worst_slack min slow]]

# Edits
# The flop keeps its cell, place, clock, reset and scan pins. It stores the
# inverse of the register, as bit 0 does in 1.0's netlist: an inverter on D
# and one on Q. The next flop of the scan chain stays on the flop's own Q, so
# the chain shifts the stored value as before.
set touched {}
set new_nets {}
foreach edit $edits {
  lassign $edit bit pin decap_name location orient
  set register [dict get $registers $bit]
  set decap [$block findInst $decap_name]
  odb::dbInst_destroy $decap
  set name u_diffrot/dither_reset_[string tolower $pin]_$bit
  set cell [odb::dbInst_create $block $inverter ${name}_inverter]
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  set register_pin [$register findITerm $pin]
  set old_net [$register_pin getNet]
  set new_net [odb::dbNet_create $block $name]
  lappend new_nets $name
  dict set touched [$old_net getName] $old_net
  utl::info FLW 915 "ECO: bit $bit $pin, net [$old_net getName] routed again, net $name new"
  if {$pin eq "D"} {
    $register_pin disconnect
    [$cell findITerm A] connect $old_net
    [$cell findITerm Y] connect $new_net
    $register_pin connect $new_net
  } else {
    set chain {}
    foreach iterm [$old_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend chain $iterm
      }
    }
    $register_pin disconnect
    $register_pin connect $new_net
    [$cell findITerm A] connect $new_net
    [$cell findITerm Y] connect $old_net
    foreach iterm $chain {
      $iterm disconnect
      $iterm connect $new_net
    }
    utl::info FLW 906 "ECO: bit $bit, [llength $chain] scan input(s) kept on the flop's Q"
  }
}
global_connect
check_placement -verbose

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set routed [concat [dict keys $touched] $new_nets]
utl::info FLW 907 "ECO: [llength $edits] inverters, [dict size $touched] nets routed again and [llength $new_nets] new"

# Nets over the new cells
# The inverters have Metal1 pins where the decaps had none. The router
# checks no held wire against a placed pin, because neither can move, so a
# net with Metal1 within spacing of a new cell is routed with the changed
# nets.
set metal1 [[$db getTech] findLayer Metal1]
set spacing [$metal1 getSpacing]
set areas {}
foreach edit $edits {
  lassign $edit bit pin
  set box [[$block findInst u_diffrot/dither_reset_[string tolower $pin]_${bit}_inverter] getBBox]
  lappend areas [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
}

proc metal1_boxes {wire} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $::metal1} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $::metal1} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    if {[lindex $patch 0] eq $::metal1} {
      lappend boxes [lrange $patch 1 end]
    }
  }
  return $boxes
}

set covering {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $routed} {
    continue
  }
  set over 0
  foreach box [metal1_boxes [$net getWire]] {
    lassign $box x1 y1 x2 y2
    foreach area $areas {
      lassign $area ax1 ay1 ax2 ay2
      if {$x2 > $ax1 && $x1 < $ax2 && $y2 > $ay1 && $y1 < $ay2} {
        set over 1
        break
      }
    }
    if {$over} {
      break
    }
  }
  if {$over} {
    lappend covering [$net getName]
  }
}
foreach name $covering {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set routed [concat $routed $covering]
utl::info FLW 931 "ECO: [llength $covering] nets with Metal1 over the new cells routed again: $covering"

# Routing
# The changed nets are routed in a session of their own, with every other
# net held, and only their wiring comes back into this database.
set route_dir $results/route
file delete -force $route_dir {*}[glob -nocomplain $reports/dither_drc*.rpt]
file mkdir $route_dir
write_def $route_dir/edited.def

# A held net named in a violation that is left joins the routed nets for the
# next round. Supply and clock nets are never routed, so the clock tree's
# wiring stays 1.0's.
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  set file [open $route_dir/nets.txt w]
  puts $file [join $routed "\n"]
  close $file
  file delete -force $route_dir/routed.odb
  set failed [catch {exec env ROUTE_DEF=$route_dir/edited.def ROUTE_NETS=$route_dir/nets.txt ROUTE_DB=$route_dir/routed.odb \
    ROUTE_REPORTS=$route_dir openroad -no_init -threads 8 -exit [file join $eco_dir route.tcl] \
    >& $route_dir/route$round.log}]
  if {$failed} {
    catch {exec grep -h -m1 -F {[ERROR} $route_dir/route$round.log} line
    utl::error FLW 937 "ECO, round $round: the routing session stopped, see $route_dir/route$round.log: $line"
  }
  file copy -force $route_dir/route_drc.rpt $reports/dither_drc$round.rpt
  utl::info FLW 925 "ECO, round $round: [exec grep -h FLW-0920 $route_dir/route$round.log]"
  utl::info FLW 925 "ECO, round $round: [exec grep -h FLW-0923 $route_dir/route$round.log]"
  if {[file exists $route_dir/routed.odb]} {
    break
  }
  set released {}
  set clocks {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} [exec cat $route_dir/route_drc.rpt]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || $name in $routed || $name in $released || $name in $clocks} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      lappend clocks $name
    } else {
      lappend released $name
    }
  }
  if {$clocks ne ""} {
    utl::warn FLW 935 "ECO, round $round: clock nets named in violations stay held: $clocks"
  }
  if {$released eq "" || $round == $rounds} {
    utl::error FLW 929 "ECO: routing violations left after round $round, see $reports/dither_drc$round.rpt"
  }
  utl::info FLW 930 "ECO, round $round: [llength $released] neighbouring nets routed again: $released"
  foreach name $released {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set routed [concat $routed $released]
  write_def $route_dir/edited.def
}

# The routing session reads the same LEFs, so its layer and tech via ids are
# this database's. dbWire append copies the wire as it is, and each copy is
# then compared with its source entry by entry, and decoded by name.
proc wire_items {wire} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      lappend items path [[$decoder getLayer] getName] [$decoder getWireType]
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      lappend items junction [$decoder getJunctionValue] [$decoder getWireType]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend items point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend items point [$decoder getPoint_ext]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend items via [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend items rect
    } else {
      return [list unexpected $opcode]
    }
  }
  return $items
}

proc copy_wire {source target} {
  set source_items [wire_items [$source getWire]]
  if {[lindex $source_items 0] eq "unexpected"} {
    utl::error FLW 926 "ECO: net [$target getName] has wire opcode [lindex $source_items 1], which is not copied"
  }
  set wire [odb::dbWire_create $target]
  set source_wire [$source getWire]
  $wire append $source_wire
  set same [expr {[wire_items $wire] eq $source_items && [$wire length] == [$source_wire length]}]
  for {set index 0} {$same && $index < [$wire length]} {incr index} {
    set same [expr {[$wire getOpcode $index] == [$source_wire getOpcode $index]
      && [$wire getData $index] == [$source_wire getData $index]}]
  }
  if {!$same} {
    utl::error FLW 927 "ECO: the copied wire of net [$target getName] differs from the routed one"
  }
}

set route_db [odb::dbDatabase_create]
odb::read_db $route_db $route_dir/routed.odb
set route_block [[$route_db getChip] getBlock]
foreach name $routed {
  copy_wire [$route_block findNet $name] [$block findNet $name]
}
odb::dbDatabase_destroy $route_db
utl::info FLW 928 "ECO: wiring of [llength $routed] nets copied from the routing session"

# Antennas
set antenna_nets [check_antennas -report_file $reports/dither_antennas.log]
if {$antenna_nets} {
  utl::error FLW 908 "ECO: $antenna_nets nets break the antenna rule after the reroute"
}

# Results
write_db $results/6_final.odb
exec env DECAP_CHECK_DB=$results/6_final.odb openroad -no_init -exit [file join $eco_dir decap_check.tcl] \
  >& $results/decap_check.log
utl::info FLW 917 "ECO: [exec grep FLW-0916 $results/decap_check.log]"
file copy -force [file join [file dirname $::env(ECO_DB_IN)] 6_final.sdc] $results/6_final.sdc
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
source /opt/orfs/flow/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def

# Parasitics for hand-off and timing after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_extracted $results/6_final.odb $results/6_final

set setup [worst_slack max slow]
set hold_fast [worst_slack min fast]
set hold_slow [worst_slack min slow]
utl::info FLW 911 [format "ECO, after: setup %.3f (slow), hold %.3f (fast) %.3f (slow)" $setup $hold_fast $hold_slow]
bit_slacks after
puts "---- dither ECO, setup at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
puts "---- dither ECO, hold at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# The stage stops on a miss rather than repairing, because the plan gives
# the touched paths over 1.7 ns of setup and 0.13 ns of hold margin.
if {$setup < 0 || min($hold_fast, $hold_slow) < 0} {
  utl::error FLW 913 "ECO: timing misses after the change"
}
