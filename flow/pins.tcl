# Port placement
#
# The ADC side and the clock enter on the west edge and the stream leaves on
# the east edge, both centered on the center band, which sits at the middle of
# the die's height. The ring and scan ports sit on the south edge, west of the
# south phase row.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set middle_y [expr {($die_y0 + $die_y1) / 2}]

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 911 "No port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

proc bus_downward {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West edge, north to south, core_clk near the middle
set west [concat [bus_downward adc_data 55 28] adc_valid adc_trigger core_clk core_rst_n \
  [bus_downward adc_data 27 0]]
# East edge, north to south
set east [concat m_axis_tvalid m_axis_tlast [bus_downward m_axis_tdata 63 0]]
# South edge, west to east
set south [ports_matching {ring_clk ring_rst_n ring_in ring_shift ring_update ring_capture ring_out scan_mode scan_en}]
for {set chain 0} {$chain < 9} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Every port has one place
set placed [concat $west $east $south]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 912 "Port [$bterm getName] has no side in pins.tcl"
  }
}

# Side pins on Metal3 at six tracks, south pins on Metal2 at ten tracks
set side_pitch [expr {6 * 0.42}]
set south_pitch [expr {10 * 0.48}]
set side_size {0.8 0.3}
set south_size {0.3 0.8}

set y [expr {round(($middle_y + ([llength $west] - 1) * $side_pitch / 2) / 0.42) * 0.42}]
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x0 $y] -pin_size $side_size -force_to_die_boundary
  set y [expr {$y - $side_pitch}]
}

set y [expr {round(($middle_y + ([llength $east] - 1) * $side_pitch / 2) / 0.42) * 0.42}]
foreach name $east {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $y] -pin_size $side_size -force_to_die_boundary
  set y [expr {$y - $side_pitch}]
}

set x [expr {round(($core_x0 + 60.0) / 0.48) * 0.48}]
foreach name $south {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_y0] -pin_size $south_size -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
