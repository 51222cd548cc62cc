# Decaps beside the ECO's wiring
#
# Run with: DECAP_CHECK_DB=<database> openroad -no_init -exit eco/dither_reset/decap_check.tcl
# The check of flow/decap.tcl on a rerouted layout: no decap may have its
# Metal1 fingers within the Metal1 space of routed signal Metal1. It runs on
# the written database in a session of its own, because in the routing
# session the walk over the wires stopped with a Tcl parse error.

read_db $::env(DECAP_CHECK_DB)
source [file join [file dirname [file normalize [info script]]] wire_patches.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]
# Signal Metal1 by row and 10 um column
# Wires, patches and via landings
set metal1 [$tech findLayer Metal1]
set space [$metal1 getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] {
  set row_origin [expr {min($row_origin, [lindex [$row getOrigin] 1])}]
}
set column [expr {10 * $dbu}]

proc add_shape {x0 y0 x1 y1} {
  upvar #0 row_height row_height row_origin row_origin column column shapes shapes
  set row_first [expr {($y0 - $row_origin) / $row_height}]
  set row_last [expr {($y1 - $row_origin) / $row_height}]
  for {set row $row_first} {$row <= $row_last} {incr row} {
    for {set bin [expr {$x0 / $column}]} {$bin <= $x1 / $column} {incr bin} {
      dict lappend shapes $row,$bin [list $x0 $y0 $x1 $y1]
    }
  }
}

set shapes {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $metal1} {
          add_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $metal1} continue
        add_shape [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    }
  }
  foreach patch [wire_patches [$net getWire]] {
    if {[lindex $patch 0] eq $metal1} {
      add_shape {*}[lrange $patch 1 end]
    }
  }
}

# Decap Metal1 between the rails
# The rails lie on the power grid's own followpins, which the router already
# kept clear, so only the fingers between them are held to the routed Metal1.
proc finger_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::metal1} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set bottom 0
  set top $height
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 > 0 || $x1 < $width} continue
    if {$y0 <= 0} {
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$y1 >= $height} {
      set top [expr {min($top, $y0)}]
    }
  }
  set fingers {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set y0 [expr {max($y0, $bottom)}]
    set y1 [expr {min($y1, $top)}]
    if {$y1 > $y0} {
      lappend fingers [list $x0 $y0 $x1 $y1]
    }
  }
  return $fingers
}

proc blocked {inst} {
  upvar #0 space space row_height row_height row_origin row_origin column column shapes shapes
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  set row [expr {([$bbox yMin] - $row_origin) / $row_height}]
  foreach finger [dict get $::fingers [$master getName]] {
    lassign $finger x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set x0 [expr {[$bbox xMin] + $x0 - $space}]
    set x1 [expr {[$bbox xMin] + $x1 + $space}]
    set y0 [expr {[$bbox yMin] + $y0 - $space}]
    set y1 [expr {[$bbox yMin] + $y1 + $space}]
    for {set bin [expr {$x0 / $column}]} {$bin <= $x1 / $column} {incr bin} {
      if {![dict exists $shapes $row,$bin]} continue
      foreach shape [dict get $shapes $row,$bin] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

set decap_masters {}
set fingers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![string match sg13g2_decap_* [$master getName]]} continue
    lappend decap_masters $master
    dict set fingers [$master getName] [finger_boxes $master]
  }
}

set blocked 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ni $decap_masters || ![blocked $inst]} continue
  utl::warn FLW 909 "ECO: decap [$inst getName] lies beside routed Metal1"
  incr blocked
}
if {$blocked} {
  utl::error FLW 910 "ECO: $blocked decaps beside routed Metal1, which the plan does not allow for"
}
utl::info FLW 916 "ECO: no decap beside routed Metal1"
