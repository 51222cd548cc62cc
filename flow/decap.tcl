# Decoupling capacitance in the fill of the routed layout
#
# Run with: DECAP_DB_IN=... DECAP_DB_OUT=... [DECAP_DEF_OUT=...] [DECAP_PATCHES=1] openroad -no_init -exit flow/decap.tcl

read_db $::env(DECAP_DB_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Decaps, then plain fill in the rest
remove_fillers
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Signal Metal1 by row and 10 um column
# The decaps go in after detailed routing, so the router never kept its
# Metal1 clear of them. A decap is taken out again wherever signal Metal1
# (a wire, patch or via landing) comes within the Metal1 space of its own
# Metal1, and the gap is left to plain fill.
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

# The path iterator leaves out the router's patches. Release 1.2 reads them
# from the wires' entries as well; 1.0's decaps stay as its runs placed them.
set with_patches [expr {[info exists ::env(DECAP_PATCHES)] && $::env(DECAP_PATCHES)}]
if {$with_patches} {
  source [file join [file dirname [file normalize [info script]]] .. eco dither_reset wire_patches.tcl]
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
  if {$with_patches} {
    foreach patch [wire_patches [$net getWire]] {
      if {[lindex $patch 0] eq $metal1} {
        add_shape {*}[lrange $patch 1 end]
      }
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

# Plain fill in place of a blocked decap
# A second filler_placement would fill over the fill already placed, so the
# decap's sites are refilled here directly.
proc refill {inst} {
  set block [$inst getBlock]
  set orient [$inst getOrient]
  set name [$inst getName]
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax]] x y x_end
  odb::dbInst_destroy $inst
  set part 0
  foreach master $::plain_fill {
    while {$x + [$master getWidth] <= $x_end} {
      set fill [odb::dbInst_create $block $master ${name}_fill$part]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr part
    }
  }
}

# Decaps clear of routed Metal1
set db [ord::get_db]
set plain_fill [list [$db findMaster sg13g2_fill_2] [$db findMaster sg13g2_fill_1]]
set decap_masters {}
set fingers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![string match sg13g2_decap_* [$master getName]]} continue
    lappend decap_masters $master
    dict set fingers [$master getName] [finger_boxes $master]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ni $decap_masters || ![blocked $inst]} continue
  refill $inst
  incr removed
}
utl::info FLW 990 "Decap: $removed decap cells replaced by plain fill beside routed Metal1"
global_connect
check_placement -verbose

# Figures
set count {}
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ni $decap_masters} continue
  set name [$master getName]
  dict incr count $name
  if {![dict exists $area $name]} {
    dict set area $name 0.0
  }
  dict set area $name [expr {[dict get $area $name] +
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total_area 0.0
foreach name [lsort [dict keys $count]] {
  utl::info FLW 991 [format "Decap: %d %s, %.1f um2" [dict get $count $name] $name [dict get $area $name]]
  set total_area [expr {$total_area + [dict get $area $name]}]
}
utl::info FLW 992 [format "Decap: %d cells, %.1f um2 in total (Liberty and LEF give no capacitance)" \
  [tcl::mathop::+ 0 {*}[dict values $count]] $total_area]

write_db $::env(DECAP_DB_OUT)

# DEF for the GDS stream
if {[info exists ::env(DECAP_DEF_OUT)]} {
  source /opt/orfs/flow/scripts/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(DECAP_DEF_OUT)
}
