# Die and core from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The flow removes the synthesis buffers right after this, and flops become
# scan flops once the scan hook runs, so we size for the netlist that is placed.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set with_scan [file exists [file join [file dirname [info script]] scan_replace.tcl]]

set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$with_scan && [dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* $name]} {
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at 54% utilization and 1.6:1 along east-west
set utilization 0.54
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]

# The margin carries the ports and the ends of the rails, with no core ring.
# It stays on the site and row grid so that cell pins stay on the tracks.
set margin_x [expr {24 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts [format "Floorplan: cells %.0f um2 (buffers %.0f left out), macros %.0f um2, scan flops %s" \
  $cell_area $buffer_area $macro_area [expr {$with_scan ? "counted" : "not counted"}]]
puts [format "Floorplan: core %.2f x %.2f um, utilization %.1f%%, die %.2f x %.2f um" \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height]
