# Extracted timing of the first detailed route
#
# Timing is repaired on the routed layout by flow/eco.tcl, not here. A repair
# in this hook left the incremental global routes congested (GRT-0116), and
# with -allow_congestion the detailed router then refused them (DRT-0352).

set spef_prefix $::env(RESULTS_DIR)/5_2_route
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
exec env EXTRACT_DB=$::env(RESULTS_DIR)/5_2_route_unrepaired.odb EXTRACT_PREFIX=$spef_prefix \
  openroad -no_init -exit [file join [file dirname [info script]] extract_corners.tcl] \
  >& $::env(LOG_DIR)/5_2_route_extract.log
read_spef -corner slow ${spef_prefix}_slow.spef
read_spef -corner fast ${spef_prefix}_fast.spef

puts "---- detailed route, extracted"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
