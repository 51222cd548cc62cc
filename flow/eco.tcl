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

set route_args [list -output_drc $reports/eco_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]
set added 0
set resized {}

foreach round [list $round] {
  set prefix $eco/eco_round$round
  read_extracted $round_db $prefix

  set setup_slow [worst_slack max slow]
  set hold_fast [worst_slack min fast]
  set hold_slow [worst_slack min slow]
  set antenna_nets [check_antennas -report_file $reports/eco_round${round}_antennas.log]
  utl::info FLW 971 [format "ECO round %d, before: setup %.3f (slow), hold %.3f (fast) %.3f (slow),\
    %d antenna nets" $round $setup_slow $hold_fast $hold_slow $antenna_nets]
  if {$setup_slow >= 0 && min($hold_fast, $hold_slow) >= 0 && $antenna_nets == 0} {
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
  if {$round == 1 || $setup_slow < -0.15} {
    set moves unbuffer,sizeup,swap,buffer,clone
  } else {
    set moves sizeup,swap
  }
  repair_timing -setup -setup_margin 0.05 -sequence $moves -max_buffer_percent 2 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose

  # Legalise only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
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
