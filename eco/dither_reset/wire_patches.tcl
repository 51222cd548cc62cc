# Patches of a routed wire
#
# dbWirePathItr gives a wire's segments and vias but not its patches (the
# router's rectangles for minimum area and notches), and the decoder's
# getRect cannot be called from Tcl. Each patch is read from the wire's
# entries instead: a RECT entry holds its first offset and three operand
# entries follow it, each relative to the point before. The router always
# writes a patch as a path of its own, a point and the rectangle, which is
# what this expects.

proc wire_patches {wire} {
  set entries {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend entries $index
    }
  }

  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {[lrange $previous end-1 end] ne [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_POINT]} {
        utl::error FLW 932 "ECO: a patch of net [[$wire getNet] getName] does not follow a path and a point"
      }
      set index [lindex $entries [llength $patches]]
      lappend patches [list $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
        [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    }
    lappend previous $opcode
  }
  if {[llength $patches] != [llength $entries]} {
    utl::error FLW 933 "ECO: net [[$wire getNet] getName] has [llength $entries] patch entries and [llength $patches] patches"
  }
  return $patches
}
