# Global routing capacity and repair moves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signals cross an SRAM on TopMetal1 and Metal5 only. Its Metal4 holds the
# upright supply pins and obstructions that the global router counts as free
# tracks, and the detailed router then kept about 300 shorts and spacing
# errors there against the macro and its supply pins. Metal5 carries the
# macro grid's straps, so it keeps half of its tracks.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.5
}

# TopMetal1 wires are 1.64 um wide at 1.64 um spacing on a 2.28 um track
# pitch, so only every other track can carry a wire.
set_global_routing_layer_adjustment TopMetal1 0.55

# Repair after global routing
# Setup repair here sizes, swaps and clones only. Rebuffering strings the
# same chains of single-fanout buffers that post_cts.tcl removes after the
# tree.
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone
