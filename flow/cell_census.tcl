# Cell census by unit and by what the back end adds
#
# Run with: FLOW_RESULTS=DIR [ECO_RESULTS=DIR] openroad -no_init -threads 1 -exit flow/cell_census.tcl

# Databases
# A cell added by the back end is credited to the first of these stages whose
# database holds its name. The last database is the one that is counted.
set synth_file $::env(FLOW_RESULTS)/1_synth.odb
set stages [list \
  placement $::env(FLOW_RESULTS)/3_place.odb \
  "clock tree" $::env(FLOW_RESULTS)/4_cts.odb \
  route $::env(FLOW_RESULTS)/6_final.odb]
if {[info exists ::env(ECO_RESULTS)]} {
  lappend stages ECO $::env(ECO_RESULTS)/6_final.odb
}

proc read_block {file} {
  if {![file readable $file]} {
    utl::error FLW 1001 "No database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    utl::error FLW 1002 "$file holds no design"
  }
  return [list $db [$chip getBlock]]
}

source [file join [file dirname [info script]] cell_kinds.tcl]

proc grouped {number} {
  set text [format %d $number]
  set sign ""
  if {[string index $text 0] eq "-"} {
    set sign -
    set text [string range $text 1 end]
  }
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $sign$text
}

# Synthesized cells
lassign [read_block $synth_file] synth_db synth_block
foreach unit {u_frontend u_binavg u_diffrot u_atan u_unwrap lanes u_ctrl u_ring top} {
  set unit_cells($unit) 0
  set unit_registers($unit) 0
}
set synth_macros 0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr synth_macros
    continue
  }
  if {![counted $master]} continue
  set name [$inst getName]
  set synth_master($name) [$master getName]
  set unit [unit_of $name]
  incr unit_cells($unit)
  if {[is_register [$master getName]]} {
    incr unit_registers($unit)
  }
}
odb::dbDatabase_destroy $synth_db
set synth_total [array size synth_master]

# Names of each stage
set stage_names {}
foreach {stage file} $stages {
  lappend stage_names $stage
  lassign [read_block $file] db block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[counted [$inst getMaster]] && ![info exists first_stage($name)]} {
      set first_stage($name) $stage
    }
  }
  if {$stage ne [lindex $stages end-1]} {
    odb::dbDatabase_destroy $db
  }
}

# Final cells against the synthesized ones
foreach {kind label} $kinds {
  foreach stage $stage_names {
    set added($kind,$stage) 0
  }
}
set placed 0
set unplaced {}
set excluded_fill 0
set excluded_decap 0
set excluded_other 0
set macros 0
set scan_replaced 0
set resized 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![counted $master]} {
    if {[string match sg13g2_decap_* [$master getName]]} {
      incr excluded_decap
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr excluded_fill
    } else {
      incr excluded_other
    }
    continue
  }
  incr placed
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend unplaced $name
  }
  set master_name [$master getName]
  if {[info exists synth_master($name)]} {
    set final_name($name) 1
    if {$synth_master($name) ne $master_name} {
      if {![string match sg13g2_sdf* $synth_master($name)] && [string match sg13g2_sdf* $master_name]} {
        incr scan_replaced
      } else {
        incr resized
      }
    }
    continue
  }
  set kind [kind_of $inst]
  incr added($kind,$first_stage($name))
  if {$kind eq "other"} {
    lappend others "$name ($master_name)"
  }
}
if {[llength $unplaced]} {
  utl::error FLW 1003 "[llength $unplaced] cells are not placed in [lindex $stages end], first: [lindex $unplaced 0]"
}

# Synthesized cells that the back end removed
set removed_buffers 0
set removed_other 0
foreach name [array names synth_master] {
  if {[info exists final_name($name)]} continue
  if {[string match sg13g2_buf_* $synth_master($name)]} {
    incr removed_buffers
  } else {
    incr removed_other
  }
}

# Table of units
set unit_labels {
  u_frontend "front end (u_frontend)"
  u_binavg   "bin averager (u_binavg)"
  u_diffrot  "differential and offset unit (u_diffrot)"
  u_atan     "CORDIC (u_atan)"
  u_unwrap   "unwrap (u_unwrap)"
  lanes      "lanes (g_lane\[0..3\].u_lane)"
  u_ctrl     "control (u_ctrl)"
  u_ring     "register ring (u_ring)"
  top        "top glue and reset synchronizers"
}
set rule "[string repeat = 44]  [string repeat = 7]  [string repeat = 9]"
puts "Synthesized cells by unit, [file tail $synth_file]"
puts ""
puts $rule
puts [format "%-44s  %7s  %9s" unit cells registers]
puts $rule
set registers_total 0
foreach {unit label} $unit_labels {
  puts [format "%-44s  %7s  %9s" $label [grouped $unit_cells($unit)] [grouped $unit_registers($unit)]]
  incr registers_total $unit_registers($unit)
}
puts $rule
puts [format "%-44s  %7s  %9s" total [grouped $synth_total] [grouped $registers_total]]
puts $rule
puts "SRAM macros, not counted: $synth_macros"
puts ""

# Table of added cells
set width 62
set rule [string repeat = $width]
set heading [format "%-${width}s" "cells added by the back end"]
foreach stage $stage_names {
  append rule "  [string repeat = 10]"
  append heading [format "  %10s" $stage]
}
append rule "  [string repeat = 7]"
append heading [format "  %7s" total]
puts "Cells added by the back end, by the first stage that holds them"
puts ""
foreach {stage file} $stages {
  puts [format "  %-12s %s" $stage $file]
}
puts ""
puts $rule
puts $heading
puts $rule
set added_total 0
foreach {kind label} $kinds {
  set line [format "%-${width}s" $label]
  set sum 0
  foreach stage $stage_names {
    append line [format "  %10s" [grouped $added($kind,$stage)]]
    incr sum $added($kind,$stage)
  }
  append line [format "  %7s" [grouped $sum]]
  puts $line
  incr added_total $sum
}
set line [format "%-${width}s" total]
foreach stage $stage_names {
  set sum 0
  foreach {kind label} $kinds {
    incr sum $added($kind,$stage)
  }
  append line [format "  %10s" [grouped $sum]]
}
append line [format "  %7s" [grouped $added_total]]
puts $rule
puts $line
puts $rule
puts ""

# Balance
set rule "[string repeat = 60]  [string repeat = 8]"
puts $rule
puts [format "%-60s  %8s" "placed cells" count]
puts $rule
puts [format "%-60s  %8s" "synthesized" [grouped $synth_total]]
puts [format "%-60s  %8s" "synthesized buffers removed (remove_buffers)" [grouped -$removed_buffers]]
puts [format "%-60s  %8s" "other synthesized cells removed" [grouped -$removed_other]]
puts [format "%-60s  %8s" "added by the back end" +[grouped $added_total]]
puts $rule
puts [format "%-60s  %8s" "placed, without fill, taps, decap and macros" [grouped $placed]]
puts $rule
puts ""
puts "Not counted: [grouped $excluded_fill] fill cells, [grouped $excluded_decap] decap cells, [grouped $excluded_other] taps, $macros macros."
puts "Kept their names: [grouped $scan_replaced] flops replaced by scan flops, [grouped $resized] cells resized."
if {[llength $others]} {
  puts "Others: [join [lrange $others 0 9] {, }]"
}
