# Deliberate test bug: a decap whose Metal1 comes within the Metal1 space of a
# routed Metal1 patch. eco/dither_reset/decap_check.tcl must fail.
#
# Run with: DB=<database> OUT=<database> openroad -no_init -exit tests/faults/decap_beside_patch.tcl

read_db $::env(DB)
source [file join [file dirname [file normalize [info script]]] .. .. eco dither_reset wire_patches.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set metal1 [[$db getTech] findLayer Metal1]
set space [$metal1 getSpacing]
set decap_master [$db findMaster sg13g2_decap_8]

# Metal1 of a placed decap between its rails, as boxes on the die
proc fingers {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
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
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  set fingers {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set y0 [expr {max($y0, $bottom)}]
    set y1 [expr {min($y1, $top)}]
    if {$y1 <= $y0} continue
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend fingers [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
      [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
  }
  return $fingers
}

proc near {inst x0 y0 x1 y1} {
  foreach finger [fingers $inst] {
    lassign $finger fx0 fy0 fx1 fy1
    if {$x0 < $fx1 + $::space && $x1 > $fx0 - $::space && $y0 < $fy1 + $::space && $y1 > $fy0 - $::space} {
      return 1
    }
  }
  return 0
}

# Metal1 patches of the routed wires
set patches {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach patch [wire_patches [$net getWire]] {
    if {[lindex $patch 0] eq $metal1} {
      lappend patches [list [$net getName] {*}[lrange $patch 1 end]]
    }
  }
}

if {[llength $patches]} {
  # A new decap in the patch's row, on the first site that brings its Metal1
  # within the space of the patch
  lassign [lindex $patches 0] net_name x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $middle && $middle < [$box yMax]} break
  }
  set site_width [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set x [expr {$row_x + max(0, ($x0 - [$decap_master getWidth] - $row_x) / $site_width) * $site_width}]
  set decap [odb::dbInst_create $block $decap_master fault_decap]
  $decap setOrient [$row getOrient]
  $decap setPlacementStatus PLACED
  for {} {$x <= $x1} {incr x $site_width} {
    $decap setLocation $x [[$row getBBox] yMin]
    if {[near $decap $x0 $y0 $x1 $y1]} break
  }
  if {$x > $x1} {
    utl::error FLW 961 "no site of row [$row getName] brings a decap near the patch of $net_name"
  }
  puts "fault: decap [$decap getName] at [$decap getLocation] beside the Metal1 patch of $net_name at $x0 $y0 $x1 $y1"
} else {
  # Routing starts on Metal2, so the router may have left no Metal1 patch.
  # One is added to the wire of a cell that abuts a decap on its east side,
  # a point and a rectangle in a path of their own as the router writes it,
  # over the cell's edge and within the space of the decap's nearest finger.
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [[$inst getBBox] xMin],[[$inst getBBox] yMin] $inst
  }
  set decap ""
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $decap_master} continue
    set key [[$inst getBBox] xMax],[[$inst getBBox] yMin]
    if {![dict exists $cells $key]} continue
    set neighbour [dict get $cells $key]
    if {[string match {sg13g2_fill*} [[$neighbour getMaster] getName]] ||
        [string match {sg13g2_decap*} [[$neighbour getMaster] getName]]} continue
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        set decap $inst
        break
      }
    }
    if {$decap ne ""} break
  }
  if {$decap eq ""} {
    utl::error FLW 962 "no decap abuts a routed cell on its east side"
  }

  set half 240
  set x0 [[$decap getBBox] xMax]
  set x1 [expr {$x0 + 2 * $half}]
  set east [lindex [lsort -integer -index 2 [fingers $decap]] end]
  set y [expr {([lindex $east 1] + [lindex $east 3]) / 2}]
  set y0 [expr {$y - $half}]
  set y1 [expr {$y + $half}]
  if {![near $decap $x0 $y0 $x1 $y1]} {
    utl::error FLW 963 "no Metal1 of decap [$decap getName] lies within the space of its east edge"
  }

  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath $metal1 ROUTED
  $encoder addPoint [expr {$x0 + $half}] $y
  $encoder addRect -$half -$half $half $half
  $encoder end
  if {[list $metal1 $x0 $y0 $x1 $y1] ni [wire_patches $wire]} {
    utl::error FLW 964 "the patch added to [$net getName] does not read back"
  }
  puts "fault: Metal1 patch $x0 $y0 $x1 $y1 on [$net getName] of [$neighbour getName], beside decap [$decap getName]"
}

write_db $::env(OUT)
