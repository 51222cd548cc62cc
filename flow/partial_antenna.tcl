# Partial antenna areas of the ports, for the abstract LEF
#
# Sourced by flow/views.tcl when VIEW_PARTIAL_ANTENNA is 1. OpenROAD's Tcl has
# no shape iterator for routed wires, so wire_shapes reads the wire encoding
# the way odb's dbWireShapeItr does. It must run before extract_parasitics,
# which rewrites the wires with junctions and drops the router's patches.

# Routed shapes of a net in DBU, each {layer xlo ylo xhi yhi via}
# A via gives one shape on each of its layers, all with the same via number.
# Junctions, shorts and virtual wires are refused rather than guessed, because
# no port net of the block has one.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set length [$wire length]
  set shapes {}
  set index 0
  set vias 0
  set layer NULL
  set half 0
  set has_width 0
  set points 0
  set x 0
  set y 0
  set ext 0
  set has_ext 0
  while {$index < $length} {
    set opcode [$wire getOpcode $index]
    set operand [$wire getData $index]
    incr index
    switch [expr {$opcode & 0x1F}] {
      0 {
        set layer [odb::dbTechLayer_getTechLayer $tech $operand]
        set points 0
        set half [expr {[$layer getWidth] / 2}]
      }
      3 {
        # Tcl cannot look a layer rule up by its number, so it is found
        # among the layer rules of the net's own non-default rule.
        set rule ""
        set ndr [$net getNonDefaultRule]
        if {$ndr ne "NULL"} {
          foreach rule_layer [$tech getLayers] {
            set layer_rule [$ndr getLayerRule $rule_layer]
            if {$layer_rule ne "NULL" && [$layer_rule getId] == $operand} {
              set rule $layer_rule
            }
          }
        }
        if {$rule eq ""} {
          utl::error FLW 993 "[$net getName]: no layer rule $operand in its non-default rule"
        }
        set half [expr {[$rule getWidth] / 2}]
        set has_width 1
      }
      4 - 5 {
        if {($opcode & 0x1F) == 4} {
          set next_x $operand
          if {$points == 0} {
            set opcode [$wire getOpcode $index]
            set next_y [$wire getData $index]
            incr index
          } else {
            set next_y $y
          }
        } else {
          set next_x $x
          set next_y $operand
        }
        set next_ext 0
        set has_next_ext 0
        if {$opcode & 0x80} {
          set next_ext [$wire getData $index]
          set has_next_ext 1
          incr index
        }
        if {$points > 0} {
          set rect [segment $x $y $ext $has_ext $next_x $next_y $next_ext $has_next_ext $half]
          lappend shapes [list [$layer getName] {*}$rect ""]
        }
        incr points
        set x $next_x
        set y $next_y
        set ext $next_ext
        set has_ext $has_next_ext
      }
      6 {
        incr points
        if {$opcode & 0x80} {
          set ext $operand
          set has_ext 1
        } elseif {$has_ext} {
          set ext 0
          set has_ext 0
        } else {
          if {$points > 1} {
            lappend shapes [list [$layer getName] {*}[segment $x $y $ext 0 $x $y 0 0 $half] ""]
          }
          set has_ext 0
        }
      }
      7 - 8 {
        if {($opcode & 0x1F) == 7} {
          set via [odb::dbVia_getVia $block $operand]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $operand]
        }
        if {$opcode & 0x80} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        if {!$has_width} {
          set half [expr {[$layer getWidth] / 2}]
        }
        set ext 0
        set has_ext 0
        incr vias
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $vias]
        }
      }
      14 {
        set corners [list $operand]
        foreach _ {1 2 3} {
          lappend corners [$wire getData $index]
          incr index
        }
        lassign $corners x1 y1 x2 y2
        lappend shapes [list [$layer getName] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
          [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] ""]
      }
      9 - 10 - 11 - 12 - 15 - 16 - 17 {}
      default {
        utl::error FLW 992 "[$net getName]: wire opcode [expr {$opcode & 0x1F}] is not read for partial antenna areas"
      }
    }
  }
  return $shapes
}

# A wire segment between two points, as dbShape::setSegment draws it
proc segment {x1 y1 ext1 has_ext1 x2 y2 ext2 has_ext2 half} {
  if {!$has_ext1} {
    set ext1 $half
  }
  if {!$has_ext2} {
    set ext2 $half
  }
  if {$x1 == $x2 && $y1 == $y2} {
    return [list [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
  }
  if {$x1 == $x2} {
    if {$y1 < $y2} {
      return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
    }
    return [list [expr {$x1 - $half}] [expr {$y2 - $ext2}] [expr {$x1 + $half}] [expr {$y1 + $ext1}]]
  }
  if {$x1 < $x2} {
    return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
  }
  return [list [expr {$x2 - $ext2}] [expr {$y1 - $half}] [expr {$x1 + $ext1}] [expr {$y1 + $half}]]
}

# Area covered by rectangles {xlo ylo xhi yhi}, overlaps counted once
proc union_area {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set area 0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans [lsort -integer -index 0 [lmap rect $rects {
      lassign $rect xlo ylo xhi yhi
      if {$xlo > $left || $xhi < $right} continue
      list $ylo $yhi
    }]]
    set covered 0
    set top ""
    foreach span $spans {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        incr covered [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr covered [expr {$high - $top}]
        set top $high
      }
    }
    incr area [expr {$covered * ($right - $left)}]
  }
  return $area
}

# Partial areas of one port, as {layer area_um2 ...}
# At each routing layer from the pin's upwards, the partial metal area is that
# layer's metal inside the block joined to the pin through that layer and the
# ones below, which is what the top level's wire on that layer collects charge
# with while it is etched. The partial cut area of the cut layer above is that
# of the cuts that land on the same shapes.
proc partial_areas {bterm} {
  set net [$bterm getNet]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set nodes {}
  foreach shape [wire_shapes $net] {
    lappend nodes [list {*}$shape 0]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend nodes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" 1]
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend nodes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "" 0]
    }
  }

  # Metal layers count by routing level, each cut layer half a level above
  # the metal below it
  set levels {}
  set pin_level 99
  foreach node $nodes {
    set name [lindex $node 0]
    if {[dict exists $levels $name]} continue
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
      dict set levels $name [$layer getRoutingLevel]
    } else {
      dict set levels $name [expr {[[$layer getLowerLayer] getRoutingLevel] + 0.5}]
    }
  }
  foreach node $nodes {
    if {[lindex $node 6]} {
      set pin_level [expr {min($pin_level, [dict get $levels [lindex $node 0]])}]
    }
  }
  set top_level [tcl::mathfunc::max {*}[dict values $levels]]

  set areas {}
  for {set level $pin_level} {$level <= $top_level} {incr level} {
    set members {}
    set cuts_above {}
    foreach node $nodes {
      set node_level [dict get $levels [lindex $node 0]]
      if {$node_level <= $level} {
        lappend members $node
      } elseif {$node_level == $level + 0.5} {
        lappend cuts_above $node
      }
    }

    # Shapes joined through this layer and the ones below
    set count [llength $members]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
      lappend parent $i
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $members $i] layer_i xlo_i ylo_i xhi_i yhi_i via_i
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $members $j] layer_j xlo_j ylo_j xhi_j yhi_j via_j
        if {($via_i ne "" && $via_i eq $via_j)
            || ($layer_i eq $layer_j && $xlo_i <= $xhi_j && $xlo_j <= $xhi_i && $ylo_i <= $yhi_j && $ylo_j <= $yhi_i)} {
          lset parent [find_root $parent $i] [find_root $parent $j]
        }
      }
    }
    set pin_roots {}
    set pin_vias {}
    set metal {}
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $members $i 6]} {
        lappend pin_roots [find_root $parent $i]
      }
    }
    for {set i 0} {$i < $count} {incr i} {
      if {[find_root $parent $i] ni $pin_roots} continue
      lassign [lindex $members $i] layer xlo ylo xhi yhi via
      if {[dict get $levels $layer] == $level} {
        lappend metal [list $xlo $ylo $xhi $yhi]
        if {$via ne ""} {
          lappend pin_vias $via
        }
      }
    }

    # The cuts above this layer that land on those shapes
    set cuts {}
    foreach node $cuts_above {
      lassign $node cut_layer xlo ylo xhi yhi via
      if {$via in $pin_vias} {
        lappend cuts [list $xlo $ylo $xhi $yhi]
      }
    }

    if {[llength $metal]} {
      lappend areas [[$tech findRoutingLayer $level] getName] [expr {double([union_area $metal]) / $dbu / $dbu}]
    }
    if {[llength $cuts]} {
      lappend areas $cut_layer [expr {double([union_area $cuts]) / $dbu / $dbu}]
    }
  }
  return $areas
}

proc find_root {parent i} {
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}

# Partial areas of every signal port, as a dict port -> {layer area ...}
proc port_partial_areas {} {
  set areas [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set areas [$bterm getName] [partial_areas $bterm]
  }
  return $areas
}

# Partial areas into the abstract, after each signal pin's USE line
proc add_partial_antenna_areas {lef_file areas} {
  set tech [ord::get_db_tech]
  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set pin ""
  foreach line $lines {
    lappend out $line
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {$pin ne "" && [dict exists $areas $pin] && [regexp {^\s+USE SIGNAL ;} $line]} {
      foreach {layer area} [dict get $areas $pin] {
        set kind [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "CUT" : "METAL"}]
        lappend out [format "    ANTENNAPARTIAL%sAREA %.4f LAYER %s ;" $kind $area $layer]
      }
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
}
