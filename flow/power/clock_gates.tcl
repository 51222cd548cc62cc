# Clock gates beside their registers
#
# The placer puts each clock gate near the logic of its enable, up to 600 um
# from the middle of its registers, and the registers of one gate can spread
# over 1,200 um of the die (a pipeline stage of the eight multipliers, or a
# lane's word registers along its SRAM). The tree below such a gate is deep,
# and every other branch is delayed to match it. A gate whose registers span
# more than clone_span is copied, each copy with the same enable, test enable
# and clock and with its own share of the registers along the longer side,
# and every gate then moves to the mean place of its registers. A gate of
# SRAM read-data registers is not copied, because flow/post_cts.tcl clocks
# each SRAM from its read-data gate's input, which must then serve all of
# the macro's read-data registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set clone_span [expr {400 * $dbu}]

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A register whose D pin an SRAM output drives, directly or through buffers
proc reads_sram {iterm} {
  set inst [$iterm getInst]
  set d_pin [$inst findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
    return 0
  }
  set net [$d_pin getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {![string match sg13g2_buf_* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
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

# Copies along the longer side
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [clock_loads $net]
  set points [lmap iterm $loads {pin_center $iterm}]
  if {[llength $points] < 16} continue
  set sram_reads 0
  foreach iterm $loads {
    incr sram_reads [reads_sram $iterm]
  }
  if {$sram_reads} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set parts [expr {min(int(ceil(double(max($span_x, $span_y)) / $clone_span)), [llength $loads] / 8)}]
  if {$parts < 2} continue

  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set share [expr {double([llength $loads]) / $parts}]
  for {set part 1} {$part < $parts} {incr part} {
    set name "[$gate getName]_copy$part"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "GCLK" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      [$copy findITerm $pin] connect [$iterm getNet]
    }
    set copy_net [odb::dbNet_create $block "${name}_gclk"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    for {set index [expr {round($part * $share)}]} {$index < round(($part + 1) * $share)} {incr index} {
      set iterm [lindex $loads [lindex $order $index]]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    lappend gates $copy
    incr copies
  }
  # The first share stays on the gate itself
}
global_connect

# Every gate at the mean place of its registers
set moved 0
set distance 0.0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set points [lmap iterm [clock_loads $net] {pin_center $iterm}]
  if {![llength $points]} continue
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set x [expr {round($mean_x / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(($mean_y - [$core yMin]) / $row_height) * $row_height}]
  lassign [$gate getLocation] old_x old_y
  set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
  $gate setLocation $x $y
  incr moved
}
detailed_placement
check_placement -verbose
utl::info FLW 961 [format "Clock gates: %d copies added, %d gates moved to the middle of their registers, %.0f um on average" \
  $copies $moved [expr {$moved ? $distance / $moved / $dbu : 0}]]
