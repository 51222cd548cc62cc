# Timing of a placed stage at both corners, with placement parasitics
#
# Run with: openroad -no_init -exit flow/report_timing.tcl, with FLOW_RESULTS
# set and REPORT_STAGE naming the database (3_place by default).

set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]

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
read_sdc [file join [file dirname [info script]] .. constraints pahrump_demod.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

# Worst slack and TNS are taken over both corners. Setup binds at the slow one.
puts "---- $stage, setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 20 -format summary
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3

# SRAM input hold binds at the slow corner, everything else at the fast one.
puts "---- $stage, hold"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 5 -format summary

puts "---- $stage, design"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
