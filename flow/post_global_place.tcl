source [file join [file dirname [info script]] ties.tcl]

# Scan chains are stitched by location once the cells have their places.
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  utl::warn FLW 922 "No scan_stitch.tcl, scan chains are not stitched"
}
