# Hand-off views of the final layout at one corner
#
# Run with: openroad -no_init -exit flow/views.tcl, with FLOW_RESULTS,
# VIEWS_DIR and VIEW_CORNER (slow, typ or fast) set, and VIEW_MODE (func, the
# default, or shift). Only that corner's Liberty is loaded, because with
# several corners in one session the fast model gets the slow clock-to-output.

set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set design pahrump_demod
set model ${design}_$corner
if {$mode ne "func"} {
  set model ${design}_${mode}_$corner
}

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib sram_corner
read_liberty $platform/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_corner.lib
}
read_db $results/6_final.odb

# Partial antenna areas of the ports, from the wires as routed
set partial_antenna [expr {$corner eq "slow" && $mode eq "func"
                           && [info exists ::env(VIEW_PARTIAL_ANTENNA)] && $::env(VIEW_PARTIAL_ANTENNA)}]
if {$partial_antenna} {
  source [file join [file dirname [info script]] partial_antenna.tcl]
  set port_partial_areas [port_partial_areas]
}

# Parasitics
# The kit's rules describe nominal wires. The slow corner takes them 12%
# higher and the fast corner 12% lower, the spread that sign-off applies, and
# the typical corner as they are. A shift model reads the SPEF that the
# functional session of its corner wrote, so both modes see the same wires.
if {$mode eq "func"} {
  set rc_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor $rc_factor -cc_factor $rc_factor -gndc_factor $rc_factor
  write_spef $views/${design}_$corner.spef
}
read_spef $views/${design}_$corner.spef

# Mode constraints without the driving cells
# The model must not carry the clock port's driver into every arc, or the top
# level reads hold from the block as better than it is. The top level applies
# its own drivers.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints pahrump_demod.$mode.sdc]
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# Timing model
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
write_timing_model -library_name $model $views/$model.lib

# The model's area is the outline
# write_timing_model gives a smaller area and leaves out the semicolon.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline_area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set channel [open $views/$model.lib]
set liberty [read $channel]
close $channel
if {![regsub {\n(\s*)area : [0-9.]+ *;?} $liberty "\n\\1area : $outline_area ;" liberty]} {
  utl::error FLW 990 "no area in the timing model"
}
set channel [open $views/$model.lib w]
puts -nonewline $channel $liberty
close $channel

# Antenna areas of the cells' pins, from their LEF, as master/pin -> {gate diff}
proc read_antenna_areas {lef_file areas_name} {
  upvar $areas_name areas
  set channel [open $lef_file]
  set master ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
      set areas($master/$pin) {0.0 0.0}
    } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind value]} {
      lassign $areas($master/$pin) gate diff
      if {$kind eq "GATE"} {
        set gate [expr {max($gate, $value)}]
      } else {
        set diff [expr {max($diff, $value)}]
      }
      set areas($master/$pin) [list $gate $diff]
    }
  }
  close $channel
}

# Antenna areas of the ports
# write_abstract_lef gives none, so a top level would check the nets that
# cross our edge without the gates and the diffusion that they reach inside.
# Each signal pin gets the gate area of the cells that it drives and the
# diffusion area of its driver and diodes.
proc add_port_antenna_areas {lef_file} {
  global platform sram_lib
  read_antenna_areas $platform/lef/sg13g2_stdcell.lef areas
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_antenna_areas [file join $sram_lib .. lef $sram.lef] areas
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![info exists areas($key)]} {
        utl::error FLW 991 "no antenna areas for $key"
      }
      lassign $areas($key) pin_gate pin_diff
      set gate [expr {$gate + $pin_gate}]
      set diff [expr {$diff + $pin_diff}]
    }
    set port_areas([$bterm getName]) [list $gate $diff]
  }

  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set pin ""
  foreach line $lines {
    lappend out $line
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {$pin ne "" && [info exists port_areas($pin)] && [regexp {^\s+USE SIGNAL ;} $line]} {
      lassign $port_areas($pin) gate diff
      if {$diff > 0} {
        lappend out [format "    ANTENNADIFFAREA %.4f ;" $diff]
      }
      if {$gate > 0} {
        lappend out "    ANTENNAMODEL OXIDE1 ;"
        lappend out [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
}

# The abstract depends on neither corner nor mode, so the functional slow
# session writes it.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  add_port_antenna_areas $views/$design.lef
  if {$partial_antenna} {
    add_partial_antenna_areas $views/$design.lef $port_partial_areas
  }
}
