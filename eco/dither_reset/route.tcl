# Routing of the ECO's nets, every other net held as special wiring
#
# Run with: ROUTE_DEF=<edited DEF> ROUTE_NETS=<file of net names> ROUTE_DB=<odb out>
# ROUTE_REPORTS=<folder> openroad -no_init -threads 8 -exit eco/dither_reset/route.tcl
# The database is written only if no routing violation is left.
#
# A detailed route of the whole block redraws clock nets whose non-default
# spacing the decaps break in the router's view, although the kit's rules
# pass them. Held as special wiring, no net but the listed ones can change.
# The session starts from the DEF, because the tool's notes report a crash
# when nets are held in a database read from the .odb.

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join $eco_dir .. .. flow]
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports $::env(ROUTE_REPORTS)
file mkdir $reports

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $::env(ROUTE_DEF)
source $flow_dir/fastroute.tcl
source $eco_dir/wire_patches.tcl
set block [ord::get_db_block]

set file [open $::env(ROUTE_NETS)]
set routed {}
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed $name 1
}
close $file

# Held nets
# Each wire's shapes, vias and patches included, become special wiring of
# the same net. The router keeps only the LEF spacing to special wiring, so
# each held segment and patch of a net with a non-default rule also gets a
# copy widened by the rule's extra spacing on its layer.
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}

proc extra_spacing {net} {
  set extra {}
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return $extra
  }
  foreach layer $::routing_layers {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
      dict set extra $layer [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    }
  }
  return $extra
}

proc hold_box {special_wire extra layer x1 y1 x2 y2} {
  odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
  if {[dict exists $extra $layer]} {
    set margin [dict get $extra $layer]
    odb::dbSBox_create $special_wire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}] NONE
    incr ::margins
  }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
set margins 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set extra [extra_spacing $net]
    set special_wire [odb::dbSWire_create $net ROUTED]
    set margins_before $margins
    set count 0
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          hold_box $special_wire $extra [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        incr count
      }
    }
    foreach patch [wire_patches $wire] {
      hold_box $special_wire $extra {*}$patch
      incr count
    }
    if {[llength [$special_wire getWires]] != $count + $margins - $margins_before} {
      utl::error FLW 934 "ECO route: net [$net getName] has [llength [$special_wire getWires]] special shapes for $count wire shapes"
    }
    incr shapes $count
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 920 "ECO route: $held nets held as special wiring ($shapes shapes, $margins widened for non-default spacing), [dict size $routed] to route"

foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 921 "ECO route: net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 922 "ECO route: net $name still has wiring"
  }
}

# Route
global_route -verbose
detailed_route -output_drc $reports/route_drc.rpt -or_seed 42 -droute_end_iter 16 -verbose 1

# A held wire that blocks a pin's access leaves a violation that no
# iteration clears. The ECO stage then routes that net too.
if {![file exists $reports/route_drc.rpt]} {
  utl::error FLW 936 "ECO route: the router wrote no violation report"
}
set violations [regexp -all -line {^violation type} [exec cat $reports/route_drc.rpt]]
utl::info FLW 923 "ECO route: $violations routing violations left"
if {$violations > 0} {
  exit
}
foreach name [dict keys $routed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 924 "ECO route: net $name has no wiring after routing"
  }
}
write_db $::env(ROUTE_DB)
