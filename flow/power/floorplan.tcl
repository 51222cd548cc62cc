# Die and core of release 1.1, kept by 1.2

set ::env(DIE_AREA) "0 0 2139.84 1345.68"
set ::env(CORE_AREA) "11.52 11.34 2128.32 1334.34"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Floorplan: synthesized cells and macros %.0f um2, %.1f%% of the core of 1.1" \
  $area [expr {100.0 * $area / (2116.80 * 1323.00)}]]
