# Hand-off constraints of one mode, from the final layout with its clock tree
#
# Run with: openroad -no_init -exit flow/views_sdc.tcl, with FLOW_RESULTS,
# VIEWS_DIR and VIEW_MODE (func or shift) set, after flow/views.tcl has
# written both corners' SPEF into VIEWS_DIR.

set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set design pahrump_demod

# Libraries at both corners
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}

read_db $results/6_final.odb
read_spef -corner slow $views/${design}_slow.spef
read_spef -corner fast $views/${design}_fast.spef

# Mode constraints on the built tree
# The port budgets count from the mean clock arrival, found here at both
# corners. write_sdc gives each as a -reference_pin on the register nearest
# that mean, so the written file needs neither the budget helper nor any
# variable of ours. write_sdc leaves out the comments, so the written reason
# of each exception is only in constraints/pahrump_demod.sdc.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $design.$mode.sdc]

write_sdc -no_timestamp -digits 4 $views/$design.$mode.sdc
