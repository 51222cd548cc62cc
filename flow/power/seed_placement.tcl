# Global placement from 1.0's cell positions
#
# A global placement of 1.2's netlist from scratch spread the CORDIC's first
# stage over 700 um, and its carry path missed setup by 0.9 ns after the
# clock tree and by 1.6 ns at global route, with 1.0's tree settings as with
# 1.2's. 1.0's own placement of the same logic met it. Every cell that is the
# same cell in 1.0's netlist therefore starts where 1.0's global placement
# put it, and the placer runs from there.
#
# Synthesis numbers the gates of a module afresh, so in the differential
# unit, whose RTL the patch changes, most gate names now belong to other
# gates. A gate counts as the same only if its name, its master and the
# names of the nets on its pins all match 1.0's netlist before placement
# (PLACEMENT_SEED_NETLIST). Registers keep the names of the RTL, so a
# register counts as the same by name and master. A port buffer starts at
# its pin, and every other cell at the mean place of the cells that it
# connects to.

proc read_block {file} {
  if {![file readable $file]} {
    utl::error FLW 965 "No placement seed $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [list $db [[$db getChip] getBlock]]
}

proc signature {inst} {
  set text [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      append text " [[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  return $text
}

# Seed places, decided before the flow buffers the ports and renames their nets
lassign [read_block $::env(PLACEMENT_SEED_NETLIST)] netlist_db netlist_block
lassign [read_block $::env(PLACEMENT_SEED)] seed_db seed_block
set ::seed_places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set same [$netlist_block findInst $name]
  set seed [$seed_block findInst $name]
  if {$same eq "NULL" || $seed eq "NULL" || ![$seed isPlaced]} continue
  if {[[$same getMaster] getName] ne [[$inst getMaster] getName]} continue
  if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]] && [signature $same] ne [signature $inst]} continue
  dict set ::seed_places $name [$seed getLocation]
}
odb::dbDatabase_destroy $netlist_db
odb::dbDatabase_destroy $seed_db

proc place_from_seed {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set seeded 0
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[dict exists $::seed_places [$inst getName]]} {
      $inst setLocation {*}[dict get $::seed_places [$inst getName]]
      $inst setPlacementStatus PLACED
      incr seeded
    } else {
      $inst setPlacementStatus NONE
      lappend free $inst
    }
  }

  # Port buffers at their pins
  set left {}
  foreach inst $free {
    set pin_box ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach bterm [$net getBTerms] {
        set pin_box [$bterm getBBox]
      }
    }
    if {$pin_box eq ""} {
      lappend left $inst
      continue
    }
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Each pass places the cells that have a placed neighbour by then, so a
  # cone of renamed gates fills in from its registers.
  set free $left
  for {set pass 0} {$pass < 20 && [llength $free]} {incr pass} {
    set left {}
    set placed_now {}
    foreach inst $free {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
          lassign [$neighbour getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        lappend placed_now [list $inst [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      } else {
        lappend left $inst
      }
    }
    foreach item $placed_now {
      lassign $item inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set free $left
  }
  foreach inst $free {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 966 "Placement seed: $seeded cells at 1.0's places, the others at their pins or beside their neighbours ([llength $free] at the middle)"
}

# The flow calls global_placement with -force_center_initial_place, which
# puts every cell at the middle of the core first and would discard the
# seed. The call is wrapped so that it seeds the cells, once the ports are
# buffered, and runs from the seed without that option and without the
# initial placement.
#
# A fresh placement leaves the registers a median 96 um from 1.0's places, and
# one from the seed 51 um. The stage stops above 75 um, because the seed was
# then lost.
rename global_placement global_placement_of_flow
proc global_placement {args} {
  place_from_seed
  global_placement_of_flow {*}[lsearch -all -inline -not -exact $args -force_center_initial_place] -skip_initial_place

  set block [ord::get_db_block]
  set distances {}
  dict for {name location} $::seed_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match {sg13g2_sdf*} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign $location seed_x seed_y
    lappend distances [expr {double(abs($x - $seed_x) + abs($y - $seed_y)) / [$block getDbUnitsPerMicron]}]
  }
  set median [lindex [lsort -real $distances] [expr {[llength $distances] / 2}]]
  utl::info FLW 967 [format "Placement seed: %d registers a median %.1f um from 1.0's places" [llength $distances] $median]
  if {$median > 75.0} {
    utl::error FLW 968 [format "Placement seed lost: the registers lie a median %.1f um from 1.0's places" $median]
  }
}
