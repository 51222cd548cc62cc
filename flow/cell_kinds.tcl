# Cell kinds and units by instance name, shared by the census and the power breakdown

# Fill, taps and decap are not cells of the design, and macros are counted
# on their own. This is the rule of the sign-off's placed_cells figure.
proc counted {master} {
  if {[$master isBlock]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(fill|decap|tap)} [$master getName]]}]
}

# A slash escaped with a backslash is part of a net name that the clock tree
# builder copied into a buffer's name (clkbuf_5_27__f_u_diffrot\/clk5).
proc leaf_name {name} {
  regexp {((?:[^/\\]|\\.)*)$} $name -> leaf
  return $leaf
}

proc unit_of {name} {
  if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> first]} {
    return top
  }
  if {[regexp {^g_lane\\?\[\d+\\?\]\.u_lane$} $first]} {
    return lanes
  }
  if {$first in {u_frontend u_binavg u_diffrot u_atan u_unwrap u_ctrl u_ring}} {
    return $first
  }
  return top
}

# Kinds of added cells
# Each rule looks at the leaf of the instance name and at the master, in this
# order, and the first that matches takes the cell.
set kinds {
  clock_tree   "clock tree buffers (clkbuf_*, CTS)"
  clock_load   "clock dummy loads (clkload*, CTS)"
  clock_delay  "clock delay buffers (delaybuf_*, CTS)"
  clock_trunk  "clock trunk (clock_trunk_*)"
  clock_leaf   "clock leaf buffers (clock_leaf_*)"
  clock_wire   "clock wire buffers (wire* on a clock net)"
  clock_skew   "clock skew buffers (skew_*, ECO)"
  hold         "hold delay cells (hold*)"
  place        "global placement buffers (place*)"
  design       "design repair buffers (fanout*, load_slew*, wire*, max_length*)"
  setup        "setup rebuffering (rebuffer*, split*)"
  port         "port buffers (input*, output*)"
  tie          "shared tie cells (*_share*)"
  scan         "scan port buffers (scan_in_buffer_*, scan_out_buffer_*)"
  antenna      "antenna diodes (ANTENNA_*)"
  other        "others"
}

proc kind_of {inst} {
  set leaf [leaf_name [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "CORE_ANTENNACELL" || [string match ANTENNA_* $leaf]} {
    return antenna
  }
  if {[string match clkbuf_* $leaf]} {
    return clock_tree
  }
  if {[regexp {^clkload\d+$} $leaf]} {
    return clock_load
  }
  if {[string match delaybuf_* $leaf]} {
    return clock_delay
  }
  if {[string match clock_trunk_* $leaf]} {
    return clock_trunk
  }
  if {[string match clock_leaf_* $leaf]} {
    return clock_leaf
  }
  if {[regexp {^skew_\d+$} $leaf]} {
    return clock_skew
  }
  if {[regexp {^hold\d+$} $leaf]} {
    return hold
  }
  if {[regexp {^wire\d+$} $leaf]} {
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      return clock_wire
    }
    return design
  }
  if {[regexp {^place\d+$} $leaf]} {
    return place
  }
  if {[regexp {^(fanout|load_slew|max_length)\d+$} $leaf]} {
    return design
  }
  if {[regexp {^(rebuffer|split)\d+$} $leaf]} {
    return setup
  }
  if {[regexp {^(input|output)\d+$} $leaf]} {
    return port
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $master_name] && [regexp {_share\d+$} $leaf]} {
    return tie
  }
  if {[regexp {^scan_(in|out)_buffer_\d+$} $leaf]} {
    return scan
  }
  return other
}

proc is_register {master_name} {
  return [regexp {^sg13g2_(s?df|dl[hl]|sdl)} $master_name]
}

