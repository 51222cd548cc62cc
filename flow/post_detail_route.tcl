# Timing repair on the extracted layout
#
# Extraction finds far more wire capacitance than the placement and
# global-route estimates, most of it coupling between neighbouring Metal2 and
# Metal3 wires: 0.42 pF against 0.10 pF on one 430 um multiplier operand net.
# Setup is repaired once more here by sizing, and hold by delay cells, on
# extracted parasitics at each corner's RC spread. Only the nets that the
# repair touched are routed again.

set block [ord::get_db_block]

# Parasitics at each corner
set spef_prefix $::env(RESULTS_DIR)/5_2_route_hold
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
exec env EXTRACT_DB=$::env(RESULTS_DIR)/5_2_route_unrepaired.odb EXTRACT_PREFIX=$spef_prefix \
  openroad -no_init -exit [file join [file dirname [info script]] extract_corners.tcl] \
  >& $::env(LOG_DIR)/5_2_route_extract.log
read_spef -corner slow ${spef_prefix}_slow.spef
read_spef -corner fast ${spef_prefix}_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Cells and their connections before the repair
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [$iterm getNet]
  }
  dict set before [$inst getName] [list [$inst getLocation] $nets]
}

# Repair
global_route -start_incremental
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone
repair_timing_helper -hold
detailed_placement

# Wires of every net on a new, moved or reconnected cell are taken up, so
# that the incremental routers connect those nets afresh.
set touched {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    lappend nets [$iterm getNet]
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] $nets]} {
    continue
  }
  foreach net $nets {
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
utl::info FLW 961 "Repair on extracted parasitics: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route {*}$::all_args
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}
