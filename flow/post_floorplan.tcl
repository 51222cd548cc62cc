# Scan flops replace plain flops before the power grid, which makes the
# replacement crash on IHP once it exists.
set scan_replace [file join [file dirname [info script]] scan_replace.tcl]
if {[file exists $scan_replace]} {
  source $scan_replace
} else {
  utl::warn FLW 921 "No scan_replace.tcl, flops stay without scan"
}
