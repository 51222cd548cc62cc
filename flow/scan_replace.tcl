# Scan flops and scan enable, after floorplanning

set block [ord::get_db_block]

# Mux-D flops
# This must run before the power grid exists, because scan_replace crashes
# on IHP once it is built. SCD stays open until scan_stitch.tcl.
scan_replace

# Every storage cell must now be a scan flop. Clock gates (sg13g2_slgcp_1)
# and delay cells (sg13g2_dlygate*) are not storage.
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl[hl])} $master_name]} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if {[llength $unscanned] > 0} {
  utl::error FLW 701 "[llength $unscanned] registers have no scan twin, first: [lindex $unscanned 0]"
}

# Scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 702 "no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SCE]
  if {[$enable_pin getNet] ne "NULL"} {
    utl::error FLW 703 "[$inst getName]/SCE is already connected"
  }
  $enable_pin connect $scan_en_net
  incr scan_flop_count
}
if {$scan_flop_count == 0} {
  utl::error FLW 704 "scan_replace left no scan flops"
}
utl::info FLW 705 "scan_replace: $scan_flop_count scan flops, SCE on scan_en"
