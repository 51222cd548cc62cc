# Clock nets within the fanout limit and without long leaf wires
#
# Sourced from flow/post_cts.tcl once the SRAM clock pins have joined the
# tree. The tree builder leaves two kinds of clock net that break sign-off:
# the root buffer of a small gated tree drives all sixteen leaf buffers of its
# H-tree when no branch is long enough for a buffer of its own, and a leaf of
# a gated tree whose registers are spread over the die (the ring's shift
# register) reaches registers 400 um and more from its buffer, with over
# 200 ps of clock slew at the typical corner.
#
# Each clock net that drives more than eight pins, or a register farther
# than clock_leaf_reach from its driver (branches between buffers are the
# tree builder's and stay as they are), has its register and buffer loads grouped
# (SRAM clock pins stay where post_cts.tcl put them): the farthest load
# not yet taken and its nearest neighbours, up to eight within
# clock_group_diameter. A group whose center lies within clock_leaf_reach of
# the driver stays on the net; any other gets a buffer of its own at its
# center. The new buffers are legalised by the detailed placement that
# follows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_fanout_limit 8
set clock_leaf_reach [expr {150 * $dbu}]
set clock_group_diameter [expr {120 * $dbu}]
set clock_leaf_master [[ord::get_db] findMaster sg13g2_buf_8]

proc clock_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock nets, each with its driving pin. The trunk (clock_trunk_*) is spaced
# on purpose and left alone.
proc clock_driven_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clock_trunk_* [[$driver getInst] getName]]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[$net getSigType] eq "CLOCK" || [string match sg13g2_*lgcp* $master]} {
      lappend nets [list $net $driver]
    }
  }
  return $nets
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set clock_split_nets 0
set clock_added 0
set clock_index 0
foreach entry [clock_driven_nets] {
  lassign $entry net driver
  set origin [clock_pin_xy $driver]
  set loads {}
  set fixed 0
  foreach load [clock_loads $net] {
    if {[[[$load getInst] getMaster] isBlock]} {
      incr fixed
    } else {
      lappend loads $load
    }
  }
  set far 0
  foreach load $loads {
    if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] &&
        [clock_distance [clock_pin_xy $load] $origin] > $clock_leaf_reach} {
      set far 1
    }
  }
  if {[llength $loads] + $fixed <= $clock_fanout_limit && ($far == 0 || [llength $loads] < 2)} continue

  # Groups, farthest first
  set free {}
  foreach load $loads {
    set xy [clock_pin_xy $load]
    lappend free [list [clock_distance $xy $origin] $xy $load]
  }
  set groups {}
  while {[llength $free]} {
    set free [lsort -integer -decreasing -index 0 $free]
    set seed [lindex $free 0]
    set near {}
    foreach item $free {
      lappend near [list [clock_distance [lindex $item 1] [lindex $seed 1]] $item]
    }
    set near [lsort -integer -index 0 $near]
    set group {}
    set rest {}
    foreach pair $near {
      if {[llength $group] < $clock_fanout_limit && [lindex $pair 0] <= $clock_group_diameter} {
        lappend group [lindex $pair 1]
      } else {
        lappend rest [lindex $pair 1]
      }
    }
    lappend groups $group
    set free $rest
  }
  if {[llength $groups] + $fixed > $clock_fanout_limit} {
    utl::error FLW 981 "[$net getName]: [llength $loads] loads fall into [llength $groups] groups, more than $clock_fanout_limit"
  }

  # A buffer for each group, but for the group nearest the driver where it
  # lies within reach and the driver keeps at most eight pins with it
  set ranked {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1 0]
      incr sum_y [lindex $item 1 1]
    }
    set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend ranked [list [clock_distance $center $origin] $center $group]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set kept [lindex $ranked 0]
  if {[lindex $kept 0] <= $clock_leaf_reach &&
      [llength [lindex $kept 2]] + [llength $ranked] - 1 + $fixed <= $clock_fanout_limit} {
    set ranked [lrange $ranked 1 end]
  }
  foreach placed_group $ranked {
    lassign $placed_group distance center group
    while {[$block findInst "clock_leaf_$clock_index"] ne "NULL" || [$block findNet "clock_leaf_${clock_index}_net"] ne "NULL"} {
      incr clock_index
    }
    set name "clock_leaf_$clock_index"
    set buffer [odb::dbInst_create $block $clock_leaf_master $name]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm X] connect $leaf_net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [lindex $center 0] [lindex $center 1]
    $buffer setPlacementStatus PLACED
    incr clock_added
  }
  incr clock_split_nets
}
global_connect
utl::info FLW 982 "Clock leaves: $clock_split_nets nets split, $clock_added buffers added"

# Every clock net now keeps to the limit
foreach entry [clock_driven_nets] {
  set net [lindex $entry 0]
  set count [llength [clock_loads $net]]
  if {$count > $clock_fanout_limit} {
    utl::error FLW 983 "[$net getName] drives $count clock pins, more than $clock_fanout_limit"
  }
}
