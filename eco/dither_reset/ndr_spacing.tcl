# Shapes of other nets within a clock net's non-default spacing
#
# Run with: NDR_SPACING_DB=<odb> or NDR_SPACING_DEF=<def> openroad -no_init -exit eco/dither_reset/ndr_spacing.tcl
# Each shape found is listed as FLW-0956, and FLW-0957 gives the count.

set eco_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(NDR_SPACING_DB)]} {
  read_db $::env(NDR_SPACING_DB)
} elseif {[info exists ::env(NDR_SPACING_DEF)]} {
  set platform /opt/orfs/flow/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_def $::env(NDR_SPACING_DEF)
} else {
  utl::error FLW 958 "NDR spacing: neither NDR_SPACING_DB nor NDR_SPACING_DEF is set"
}
source $eco_dir/wire_patches.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]

# Segments, via landings and patches on Metal2 to Metal5
proc wire_boxes {wire} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] in $::layers} {
            lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] in $::layers} {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    if {[lindex $patch 0] in $::layers} {
      lappend boxes $patch
    }
  }
  return $boxes
}

# Clock shapes by layer and 20 um bin, each with its rule's spacing
set bin [expr {20 * $dbu}]
set clock_shapes {}
set clock_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr clock_nets
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x1 y1 x2 y2
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set spacing [$layer_rule getSpacing]
    for {set column [expr {($x1 - $spacing) / $bin}]} {$column <= ($x2 + $spacing) / $bin} {incr column} {
      for {set row [expr {($y1 - $spacing) / $bin}]} {$row <= ($y2 + $spacing) / $bin} {incr row} {
        dict lappend clock_shapes [$layer getName],$column,$row [list $net $spacing $x1 $y1 $x2 $y2]
      }
    }
  }
}
if {$clock_shapes eq ""} {
  utl::error FLW 959 "NDR spacing: no routed net with a non-default rule on Metal2 to Metal5"
}

# Shapes of every other routed net
# The distance is taken between facing edges, and between corners where the
# boxes overlap in neither direction, so a diagonal neighbour further than
# the spacing is not counted.
set count 0
set near_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x1 y1 x2 y2
    set nearest ""
    for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
      for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
        if {![dict exists $clock_shapes [$layer getName],$column,$row]} {
          continue
        }
        foreach clock_shape [dict get $clock_shapes [$layer getName],$column,$row] {
          lassign $clock_shape clock_net spacing clock_x1 clock_y1 clock_x2 clock_y2
          if {$clock_net eq $net} {
            continue
          }
          set dx [expr {max(0, $clock_x1 - $x2, $x1 - $clock_x2)}]
          set dy [expr {max(0, $clock_y1 - $y2, $y1 - $clock_y2)}]
          set distance [expr {hypot($dx, $dy)}]
          if {$distance < $spacing && ($nearest eq "" || $distance < [lindex $nearest 1])} {
            set nearest [list $clock_net $distance]
          }
        }
      }
    }
    if {$nearest eq ""} {
      continue
    }
    incr count
    dict incr near_nets [$net getName]
    lassign $nearest clock_net distance
    utl::info FLW 956 [format "NDR spacing: %s %s (%.3f, %.3f) (%.3f, %.3f), %.3f um from %s" \
      [$layer getName] [$net getName] {*}[lmap c [list $x1 $y1 $x2 $y2] {expr {double($c) / $dbu}}] \
      [expr {$distance / $dbu}] [$clock_net getName]]
  }
}
utl::info FLW 957 "NDR spacing: $count shapes on [dict size $near_nets] nets within the non-default spacing of $clock_nets clock nets"
