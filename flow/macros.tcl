# Macro rows around the center band
#
# The SRAM pins all lie on the macro's south edge. The north rows stand in R0
# and the south rows in MX, so every pin edge faces the center band or a
# port channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the lanes
set kinds {
  RM_IHPSG13_1P_512x64_c2_bm_bist word
  RM_IHPSG13_1P_512x32_c2_bm_bist phase
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} continue
  set name [$inst getName]
  if {![regexp {lane[^0-9]*([0-3])} $name -> lane] && ![regexp {\[([0-3])\]} $name -> lane]} {
    utl::error FLW 901 "No lane index in the name of $master instance $name"
  }
  set key [dict get $kinds $master],$lane
  if {[info exists macro($key)]} {
    utl::error FLW 902 "Two $master instances for lane $lane: [$macro($key) getName] and $name"
  }
  set macro($key) $inst
}
foreach kind {word phase} {
  foreach lane {0 1 2 3} {
    if {![info exists macro($kind,$lane)]} {
      utl::error FLW 903 "No $kind SRAM found for lane $lane"
    }
  }
}

# Row geometry
set word_width [expr {double([[$macro(word,0) getMaster] getWidth]) / $dbu}]
set phase_width [expr {double([[$macro(phase,0) getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro(word,0) getMaster] getHeight]) / $dbu}]
set gap 40.0
set channel 60.0
set halo 10.0

# The inner rows leave a column for the front end on the west and one for the
# unwrap stage and the output register on the east, about 250 and 180 um wide.
# A smaller core splits what is left in the same ratio.
set inner_width [expr {2 * $word_width + $gap}]
set spare_width [expr {$core_x1 - $core_x0 - $inner_width}]
set west_column [expr {min(250.0, $spare_width * 250.0 / 430.0)}]
if {$spare_width - $west_column < 100.0} {
  utl::error FLW 904 [format "Core too narrow for the inner rows: %.1f um left beside them" $spare_width]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}
proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Edge rows lie flush with the core. Inner rows snap to the site and row grid,
# away from their neighbours.
set inner_x(0) [snap_up [expr {$core_x0 + $west_column}] $core_x0 $site_width]
set inner_x(1) [snap_up [expr {$inner_x(0) + $word_width + $gap}] $core_x0 $site_width]
set inner_east [expr {$inner_x(1) + $word_width}]
set phase_x(1) [snap_down [expr {$inner_east - $phase_width}] $core_x0 $site_width]
set phase_x(0) [snap_down [expr {$phase_x(1) - $gap - $phase_width}] $core_x0 $site_width]

set south_phase_y $core_y0
set south_word_y [snap_up [expr {$core_y0 + $macro_height + $channel}] $core_y0 $row_height]
set north_phase_y [expr {$core_y1 - $macro_height}]
set north_word_y [snap_down [expr {$north_phase_y - $channel - $macro_height}] $core_y0 $row_height]
set band [expr {$north_word_y - $south_word_y - $macro_height}]
puts [format "Macros: west column %.1f um, east column %.1f um, center band %.1f um" \
  [expr {$inner_x(0) - $core_x0}] [expr {$core_x1 - $inner_east}] $band]

# Place
proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-48s %s at %.3f %.3f" [$inst getName] $orient $x $y]
}

place_fixed $macro(phase,0) $phase_x(0) $north_phase_y R0
place_fixed $macro(phase,1) $phase_x(1) $north_phase_y R0
place_fixed $macro(word,0) $inner_x(0) $north_word_y R0
place_fixed $macro(word,1) $inner_x(1) $north_word_y R0
place_fixed $macro(word,2) $inner_x(0) $south_word_y MX
place_fixed $macro(word,3) $inner_x(1) $south_word_y MX
place_fixed $macro(phase,2) $phase_x(0) $south_phase_y MX
place_fixed $macro(phase,3) $phase_x(1) $south_phase_y MX

# Keep-outs
# A hard halo keeps cells off the macro edges and leaves the pins room for
# access. The gaps between macros of one row get a soft blockage, so the
# placer fills them only when it must, because routes run through them
# between the band and the channels.
foreach key [array names macro] {
  set box [$macro($key) getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] \
    [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] \
    [expr {min([$box yMax] + $margin, [$core yMax])}] \
    $macro($key)
}
foreach {west east} {word,0 word,1 word,2 word,3 phase,0 phase,1 phase,2 phase,3} {
  set west_box [$macro($west) getBBox]
  set east_box [$macro($east) getBBox]
  set gap_box [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
    [$east_box xMin] [$west_box yMax]]
  $gap_box setSoft
}
