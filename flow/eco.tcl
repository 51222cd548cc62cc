# Timing and antenna ECO on the routed, filled layout
#
# Run with: openroad -no_init -exit flow/eco.tcl, with FLOW_RESULTS (the base
# results), ECO_RESULTS, ECO_REPORTS and FLOW_WORK set. Each round is timed
# on parasitics extracted from the layout as it stands.

set results $::env(FLOW_RESULTS)
set eco $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set flow_work $::env(FLOW_WORK)
set flow_dir [file dirname [file normalize [info script]]]
set start_time [clock seconds]
file mkdir $eco $reports

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set ::env(REPORTS_DIR) $reports
source /opt/orfs/flow/scripts/util.tcl

# Corners
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
# One round a session. A second round in the same session ended with a
# segmentation fault in global_route -end_incremental after the first round's
# detailed_route, so the Makefile starts each round in a new session
# (ECO_ROUND=N), on the database of round N - 1.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set round_db $results/6_final.odb
} else {
  set round_db $eco/eco_round[expr {$round - 1}].odb
}
read_db $round_db
source $platform/setRC.tcl
source $flow_dir/fastroute.tcl
set block [ord::get_db_block]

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

proc cell_signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [$iterm getNet]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# The extraction runs on the written database in a session of its own,
# because it drops the router's patches from the database it runs on.
proc read_extracted {db_file prefix} {
  exec env EXTRACT_DB=$db_file EXTRACT_PREFIX=$prefix \
    openroad -no_init -exit [file join $::flow_dir extract_corners.tcl] >& $prefix.extract.log
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
  set ::clock_tree_built 1
  read_sdc [file join $::flow_dir .. constraints pahrump_demod.sdc]
}

# Targeted rounds
# The last round makes only edits that the extracted timing asks for by name,
# because a general repair on the global-route estimate chases the estimate's
# pessimism (runs/04_closure.rst).
set ::targeted_rounds {4}
# A driver is sized up where its extracted load exceeds this share of its
# Liberty limit at the slow corner. Rerouting its net after the resize may
# lengthen it, so the share leaves room.
set ::cap_share 0.9
# Useful skew: a register that misses setup by extraction gets a buffer in
# front of its clock pin where the paths that it launches and its hold checks
# (fast and slow corner, scan shift included, since the flow's SDC leaves
# scan_en free) can give up the delay.
set ::skew_target 0.05
# A flow can set its own launch reserve (ECO_SKEW_LAUNCH_RESERVE).
set ::skew_launch_reserve [expr {[info exists ::env(ECO_SKEW_LAUNCH_RESERVE)] ? $::env(ECO_SKEW_LAUNCH_RESERVE) : 0.4}]
set ::skew_hold_reserve 0.12
set ::skew_buffer sg13g2_buf_1
set ::skew_max_buffers 3
set ::skew_count 0
# A buffer placed far from the gate that drives it leaves that gate to drive
# the long wire, and the CORDIC's carry gates (sg13g2_nand2_2, nand3_1,
# nand3b_1) have no larger size. Where ECO_BUFFER_DISTANCE (um) is set, such
# a buffer on a failing path is moved next to its driver in the targeted round.
set ::buffer_distance [expr {[info exists ::env(ECO_BUFFER_DISTANCE)] ? $::env(ECO_BUFFER_DISTANCE) : 0}]
set ::moved_buffers {}

proc worst_path_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# Pins whose load is above cap_share of their limit at the slow corner, as
# {pin limit load} from the timer's capacitance report
proc capacitance_pins {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 500 -scenes slow -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\((MET|VIOLATED)\)$} $line -> pin limit load]} {
      if {$limit > 0 && $load > $::cap_share * $limit} {
        lappend pins [list $pin $limit $load]
      }
    }
  }
  return $pins
}

proc size_for_capacitance {} {
  set sized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins [capacitance_pins]
    if {![llength $pins]} break
    foreach entry $pins {
      lassign $entry pin_name limit load
      set inst [get_cells -of_objects [get_pins $pin_name]]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
        utl::warn FLW 974 "ECO: $pin_name ($master) is at [format %.0f [expr {1000 * $load}]] fF and has no larger size"
        continue
      }
      set larger ""
      foreach step {2 4 8} {
        if {[llength [get_lib_cells -quiet */$stem[expr {$size * $step}]]]} {
          set larger $stem[expr {$size * $step}]
          break
        }
      }
      if {$larger eq ""} {
        utl::warn FLW 975 "ECO: $pin_name ($master) is at [format %.0f [expr {1000 * $load}]] fF and has no larger size"
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$larger] 0]
      incr sized
      utl::info FLW 976 [format "ECO: %s drives %.0f fF against %.0f, %s becomes %s" $pin_name \
        [expr {1000 * $load}] [expr {1000 * $limit}] $master $larger]
    }
  }
  set left [capacitance_pins]
  utl::info FLW 977 "ECO: $sized drivers sized for capacitance, [llength $left] still above [expr {round(100 * $::cap_share)}]%"
}

proc move_buffers_to_drivers {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moves {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      set buffer [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [dict exists $moves $buffer]} continue
      if {[[[$buffer findITerm X] getNet] getSigType] eq "CLOCK"} continue
      set driver [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set gate [$driver getInst]
      if {[string match sg13g2_buf_* [[$gate getMaster] getName]] || [[$gate getMaster] isBlock]} continue
      lassign [$buffer getLocation] x y
      lassign [$gate getLocation] gate_x gate_y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$distance <= $::buffer_distance} continue
      dict set moves $buffer $gate
      utl::info FLW 984 [format "ECO: %s on the path to %s is %.0f um from its driver %s, moved beside it" \
        [$buffer getName] [get_full_name [get_property $path endpoint]] $distance [$gate getName]]
    }
  }
  dict for {buffer gate} $moves {
    $buffer setLocation {*}[$gate getLocation]
    lappend ::moved_buffers [$buffer getName]
  }
}

proc delay_capture_clocks {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::skew_target] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set count 0
  foreach end $ends {
    set inst [get_cells -of_objects [get_pins $end]]
    set clock_pin [get_pins -quiet -of_objects $inst -filter "name == CLK"]
    if {![llength $clock_pin]} {
      utl::info FLW 978 "ECO: $end has no register clock pin, left"
      continue
    }
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    for {set buffers 0} {$buffers < $::skew_max_buffers} {incr buffers} {
      set setup [worst_path_slack -path_delay max -scenes slow -to $end]
      if {$setup >= $::skew_target} break
      set launch [worst_path_slack -path_delay max -scenes slow -from $clock_pin]
      set hold [expr {min([worst_path_slack -path_delay min -scenes fast -to $inputs],
                           [worst_path_slack -path_delay min -scenes slow -to $inputs])}]
      if {$launch < $::skew_launch_reserve || $hold < $::skew_hold_reserve} {
        utl::info FLW 979 [format "ECO: %s misses setup by %.3f ns, but launch slack %.3f and hold %.3f leave no room" \
          $end $setup $launch $hold]
        break
      }
      # The buffer is made in the database, because insert_buffer stops in
      # the detailed placer here (pointOffMacro). Its net is short and is
      # timed without wire until the round's router has drawn it.
      set name skew_[incr ::skew_count]
      set register [sta::sta_to_db_inst $inst]
      set block [ord::get_db_block]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::skew_buffer] $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      set clock_iterm [$register findITerm CLK]
      set clock_net [$clock_iterm getNet]
      $clock_iterm disconnect
      [$buffer findITerm A] connect $clock_net
      [$buffer findITerm X] connect $net
      $clock_iterm connect $net
      $buffer setLocation {*}[$register getLocation]
      $buffer setPlacementStatus PLACED
      utl::info FLW 980 [format "ECO: %s at %.3f ns, clock delayed by %s (launch %.3f, hold %.3f)" \
        $end $setup $name $launch $hold]
      incr count
    }
  }
  utl::info FLW 981 "ECO: $count clock buffers for useful skew"
}

set route_args [list -output_drc $reports/eco_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]
set added 0
set resized {}

foreach round [list $round] {
  set prefix $eco/eco_round$round
  set ::spef_prefix $prefix
  read_extracted $round_db $prefix

  set setup_slow [worst_slack max slow]
  set hold_fast [worst_slack min fast]
  set hold_slow [worst_slack min slow]
  set antenna_nets [check_antennas -report_file $reports/eco_round${round}_antennas.log]
  utl::info FLW 971 [format "ECO round %d, before: setup %.3f (slow), hold %.3f (fast) %.3f (slow),\
    %d antenna nets" $round $setup_slow $hold_fast $hold_slow $antenna_nets]
  set cap_pins [llength [capacitance_pins]]
  utl::info FLW 982 "ECO round $round, before: $cap_pins drivers above [expr {round(100 * $::cap_share)}]% of their capacitance limit"
  if {$setup_slow >= 0 && min($hold_fast, $hold_slow) >= 0 && $antenna_nets == 0 &&
      ($round ni $::targeted_rounds || $cap_pins == 0)} {
    file copy -force $round_db $eco/eco_round$round.odb
    break
  }

  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_signature $inst]
  }

  # Repair
  # The routed nets keep their extracted parasitics. Nets that the repair
  # changes are estimated from the incremental global route.
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
  # A round may buffer and clone only where setup misses by more than
  # 0.15 ns. New nets are estimated from the global route, which reads their
  # delay up to 0.15 ns worse than extraction, so a buffering round on a
  # smaller miss chases its own estimate (run 03: -0.075 ns went to -0.102).
  # Below that, a round only sizes and swaps pins, which adds no net.
  if {$round in $::targeted_rounds} {
    # A targeted round: drivers near their capacitance limit are sized up,
    # and registers that still miss setup get their clock later.
    # It repairs no hold. The skew buffers keep a hold reserve, and the
    # resizer stops on its own parasitics state (EST-0104) once the database
    # has been edited directly.
    size_for_capacitance
    if {$::buffer_distance > 0} {
      move_buffers_to_drivers
    }
    delay_capture_clocks
  } else {
    if {$round == 1 || $setup_slow < -0.15} {
      set moves unbuffer,sizeup,swap,buffer,clone
      # The unbuffer move crashed the resizer on 1.2's first round (a
      # segmentation fault in stitchTrees), so a flow can leave it out.
      if {[info exists ::env(ECO_SETUP_MOVES)]} {
        set moves $::env(ECO_SETUP_MOVES)
      }
    } else {
      set moves sizeup,swap
    }
    repair_timing -setup -setup_margin 0.05 -sequence $moves -max_buffer_percent 2 -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
  }

  # Legalise only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] || $name in $::moved_buffers} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on new, moved, resized or reconnected cells are routed afresh
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] eq [cell_signature $inst]} {
      continue
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 972 "ECO round $round: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args

  # Antennas
  # A ratio margin also takes nets just under the limit, because rerouted
  # long nets tend to cross it again.
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas -ratio_margin 10 -iterations 3
    detailed_route {*}$route_args
  }

  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  check_antennas -report_file $reports/eco_round${round}_route_antennas.log

  set round_db $eco/eco_round$round.odb
  write_db $round_db
}

# Results
write_db $eco/6_final.odb
file copy -force $results/6_final.sdc $eco/6_final.sdc
file delete $eco/1_2_yosys.v
file link -symbolic $eco/1_2_yosys.v $results/1_2_yosys.v
write_verilog $eco/6_final.v -remove_cells [find_physical_only_masters]
source /opt/orfs/flow/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $eco/6_final.def

# Final parasitics
# The database is already written, so this session can extract it. The
# nominal SPEF is the one the flow hands off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final.spef
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $eco/6_final_slow.spef
set back [expr {0.88 / 1.12}]
adjust_rc -res_factor $back -cc_factor $back -gndc_factor $back
write_spef $eco/6_final_fast.spef
read_spef -corner slow $eco/6_final_slow.spef
read_spef -corner fast $eco/6_final_fast.spef
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints pahrump_demod.sdc]

# Figures, in the layout of flow/stage_figures.tcl
proc slack_figures {min_max scene} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr count
  }
  if {$worst eq ""} {
    set worst [worst_slack $min_max $scene]
  }
  return [list $worst $total $count]
}

lassign [slack_figures max slow] setup_wns setup_tns setup_count
lassign [slack_figures min fast] hold_fast_wns hold_fast_tns hold_fast_count
lassign [slack_figures min slow] hold_slow_wns hold_slow_tns hold_slow_count

set port_registers {}
foreach path [find_timing_paths -path_delay max -from [get_ports {adc_*}] -group_path_count 1000 \
                -endpoint_path_count 1] {
  lappend port_registers [get_cells -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -path_delay max -to [get_ports {m_axis_*}] -group_path_count 1000 \
                -endpoint_path_count 1] {
  lappend port_registers [get_cells -of_objects [get_property $path startpoint]]
}
set port_skew 0.0
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  foreach register [lsort -unique $port_registers] {
    set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
    set port_skew [expr {max($port_skew, abs($arrival - $mean))}]
  }
}

puts "---- eco, setup at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
puts "---- eco, hold at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
puts "---- eco, hold at the slow corner"
report_checks -path_delay min -scenes slow -group_path_count 10 -format end
check_antennas -report_file $reports/eco_antennas.log

set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The router's count after its last pass
set drc "n/a"
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  set drc [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

set figures [format "stage eco
parasitics %s
setup_wns_slow_ns %.3f
setup_tns_slow_ns %.3f
setup_failing_endpoints_slow %d
hold_wns_fast_ns %.3f
hold_tns_fast_ns %.3f
hold_wns_slow_ns %.3f
hold_tns_slow_ns %.3f
port_register_skew_ns %.3f
overflow %s
drc_count %s
cells %d
cell_area_um2 %.0f
run_time_min %.1f" "extracted, RC 12% up at slow and down at fast" $setup_wns $setup_tns $setup_count \
  $hold_fast_wns $hold_fast_tns $hold_slow_wns $hold_slow_tns $port_skew "n/a" $drc $cells $cell_area \
  [expr {([clock seconds] - $start_time) / 60.0}]]
puts $figures
utl::info FLW 973 "ECO: $added cells added, [llength [lsort -unique $resized]] resized"
set channel [open $flow_work/runs/eco.txt w]
puts $channel $figures
close $channel
