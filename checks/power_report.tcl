# Power of one bench run from its activity file, at the typical corner
# Settings come from the environment: DB, LIBERTY (list), SDC, SPEF (empty for
# parasitics estimated from placement, with PLATFORM_RC) and ACTIVITY.

read_db $::env(DB)
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}

# A routed block has its tree, so clocks are propagated
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_RC)
  estimate_parasitics -placement
}

# Pin activities written from the bench's SAIF file by checks/saif_activity.py
source $::env(ACTIVITY)

puts "ANNOTATION"
report_activity_annotation
puts "POWER"
report_power -digits 6

# Power of every instance, when asked for
if {[info exists ::env(BREAKDOWN)] && $::env(BREAKDOWN) ne ""} {
  source [file join [file dirname [info script]] power_breakdown.tcl]
}
