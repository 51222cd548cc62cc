# Figures of one flow stage for the run table
#
# Run with: openroad -no_init -exit flow/stage_figures.tcl, with FLOW_RESULTS,
# FLOW_LOGS, FLOW_REPORTS and REPORT_STAGE (4_cts, 5_1_grt, 5_route or 6_final)
# set. Both corners are loaded in one session, as the flow loads them. Sign-off
# times each corner in a session of its own, so its figures can differ by a
# few picoseconds.

set results $::env(FLOW_RESULTS)
set logs $::env(FLOW_LOGS)
set reports $::env(FLOW_REPORTS)
set stage $::env(REPORT_STAGE)
set figures_dir $::env(FIGURES_DIR)

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $results/$stage.odb
source $platform/setRC.tcl

# Parasitics as the stage knows them
switch -glob $stage {
  4_* {
    set parasitics placement
    estimate_parasitics -placement
  }
  5_1_* {
    set parasitics "global route"
    estimate_parasitics -global_routing
  }
  default {
    set parasitics "extracted, RC 12% up at slow and down at fast"
    set spef_prefix $figures_dir/$stage
    exec env EXTRACT_DB=$results/$stage.odb EXTRACT_PREFIX=$spef_prefix \
      openroad -no_init -exit [file join [file dirname [info script]] extract_corners.tcl] \
      >& $figures_dir/${stage}_extract.log
    read_spef -corner slow ${spef_prefix}_slow.spef
    read_spef -corner fast ${spef_prefix}_fast.spef
  }
}

# The SDC follows the parasitics, because its port delays refer to the mean
# clock arrival that they give.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints pahrump_demod.sdc]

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
    foreach path [find_timing_paths -path_delay $min_max -scenes $scene] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [list $worst $total $count]
}

lassign [slack_figures max slow] setup_wns setup_tns setup_count
lassign [slack_figures min fast] hold_fast_wns hold_fast_tns hold_fast_count
lassign [slack_figures min slow] hold_slow_wns hold_slow_tns hold_slow_count

# Port registers against the mean clock arrival
# The port budgets count from the mean arrival at the registers, so a port
# register far from it eats into its port's budget.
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
  set sum 0.0
  set port_registers [lsort -unique $port_registers]
  foreach register $port_registers {
    set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
    set port_skew [expr {max($port_skew, abs($arrival - $mean))}]
    set sum [expr {$sum + $arrival}]
  }
  set port_arrival($corner) [expr {$sum / max(1, [llength $port_registers])}]
}

puts "---- $stage, setup at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
puts "---- $stage, hold at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
puts "---- $stage, hold at the slow corner"
report_checks -path_delay min -scenes slow -group_path_count 10 -format end

# Cells and area, fill aside
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Figures from the logs
proc log_text {name} {
  if {![file exists $name]} {
    return ""
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}
set overflow "n/a"
set grt_log [log_text $logs/5_1_grt.log]
foreach line [split $grt_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> over]} {
    set overflow $over
  }
}
set drc "n/a"
if {$stage in {5_route 6_final}} {
  foreach line [split [log_text $logs/5_2_route.log] "\n"] {
    if {[regexp {Number of violations = (\d+)} $line -> count]} {
      set drc $count
    }
  }
}
set seconds 0
set stage_logs [dict get {
  4_cts {4_1_cts}
  5_1_grt {5_1_grt}
  5_route {5_2_route 5_3_fillcell}
  6_final {6_1_fill 6_report 6_1_merge}
} $stage]
foreach name $stage_logs {
  foreach line [split [log_text $logs/$name.log] "\n"] {
    if {[regexp {Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)} $line -> hours minutes secs]} {
      if {$hours eq ""} {
        set hours 0
      }
      set seconds [expr {$seconds + 3600 * $hours + 60 * $minutes + $secs}]
    }
  }
}

set figures [format "stage %s
parasitics %s
setup_wns_slow_ns %.3f
setup_tns_slow_ns %.3f
setup_failing_endpoints_slow %d
hold_wns_fast_ns %.3f
hold_tns_fast_ns %.3f
hold_wns_slow_ns %.3f
hold_tns_slow_ns %.3f
port_register_skew_ns %.3f
port_register_arrival_slow_ns %.3f
port_register_arrival_fast_ns %.3f
overflow %s
drc_count %s
cells %d
cell_area_um2 %.0f
run_time_min %.1f" $stage $parasitics $setup_wns $setup_tns $setup_count $hold_fast_wns $hold_fast_tns \
  $hold_slow_wns $hold_slow_tns $port_skew $port_arrival(slow) $port_arrival(fast) $overflow $drc $cells $cell_area [expr {$seconds / 60.0}]]
puts $figures
set channel [open $figures_dir/$stage.txt w]
puts $channel $figures
close $channel
