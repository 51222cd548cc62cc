# Tie cells shared by at most eight pins
#
# Synthesis leaves one tie cell per constant and module, which then drives
# hundreds of unused reset pins and SRAM mask and BIST pins. repair_design
# leaves constant nets alone, so we split each such net here into groups of
# eight neighbouring pins, each with its own tie cell at the group's center.
# One tie cell per pin would cost several thousand cells.

set block [ord::get_db_block]
set group_size 8
set band [expr {30 * [$block getDbUnitsPerMicron]}]
set added 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue

  # Loads in rows of bands, serpentine, so that each group stays compact
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      # A macro pin by its own place on the macro's edge, a cell by its center
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          utl::error FLW 932 "No shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      } else {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set row [expr {$y / $band}]
      lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
    }
  }
  if {[llength $loads] <= $group_size} continue
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    if {$first == 0} {
      set tie $inst
    } else {
      set name "[$inst getName]_share$first"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block "[$net getName]_share$first"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach load $group {
        set iterm [lindex $load 4]
        $iterm disconnect
        $iterm connect $tie_net
      }
      incr added
    }
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 2]
      incr sum_y [lindex $load 3]
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
  }
}

global_connect
utl::info FLW 931 "Tie cells: $added added, each driving at most $group_size pins"
