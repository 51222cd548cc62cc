# Power grid
#
# Metal1 rails under the rows rise straight to vertical TopMetal1 straps,
# which are the block's supply pins. Each SRAM gets horizontal Metal5 straps
# across its upright Metal4 supply pins, joined to the same TopMetal1 straps.
# TopMetal2 stays empty for the chip grid.

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# VDD! covers only the lower 39 um of each supply column and VDDARRAY! the
# rest, so the Metal5 pitch is kept short enough for every column to meet
# straps of both nets.
set srams {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [string match RM_IHPSG13_1P_* [$master getName]]} {
      lappend srams [$master getName]
    }
  }
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo 2.0 \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0 -spacing 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
