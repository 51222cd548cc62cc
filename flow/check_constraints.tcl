# Constraint checks on the placed design, one mode a session
#
# Run with: openroad -no_init -exit flow/check_constraints.tcl, with
# CHECK_MODE (flow, func or shift), FLOW_RESULTS, FLOW_DATABASE and FLOW_LOGS
# set.

set mode $::env(CHECK_MODE)
set results $::env(FLOW_RESULTS)
set failures 0

proc verdict {ok what {detail ""}} {
  global failures
  if {$ok} {
    puts "ok   $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
  if {$detail ne ""} {
    puts [string trimright $detail]
  }
}

proc unmatched_lines {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {(WARNING|ERROR) (STA|ORD)-\d+} $line] &&
        [regexp -nocase {not found|no match|matches no|unmatched|does not match} $line]} {
      lappend found $line
    }
  }
  return $found
}

# Libraries at both corners
set platform_lib /opt/orfs/flow/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}

set database $results/$::env(FLOW_DATABASE)
read_db $database
puts "---- $mode mode on [file tail $database]"

# Constraints as the mode reads them
set sdc [file join [file dirname [info script]] .. constraints pahrump_demod.sdc]
if {$mode ne "flow"} {
  set sdc [file join [file dirname [info script]] .. constraints pahrump_demod.$mode.sdc]
}
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [unmatched_lines $messages]
verdict [expr {![llength $unmatched]}] "every name in [file tail $sdc] matches" [join $unmatched "\n"]

# Flow logs
if {$mode eq "flow"} {
  set unmatched {}
  foreach log [lsort [glob -nocomplain $::env(FLOW_LOGS)/*.log]] {
    set handle [open $log]
    foreach line [unmatched_lines [read $handle]] {
      lappend unmatched "[file tail $log]: $line"
    }
    close $handle
  }
  verdict [expr {![llength $unmatched]}] "no unmatched object in the flow logs" [join [lrange $unmatched 0 9] "\n"]
}

# Timing setup
# The reset ports carry no input delay on purpose: they are asynchronous and
# bounded by set_max_delay alone.
set asynchronous {core_rst_n ring_rst_n}
utl::teeStringBegin
check_setup -verbose
set report [utl::teeStringEnd]
set complaints {}
set warning ""
foreach line [split $report "\n"] {
  if {[regexp {^(Warning|Error):} $line]} {
    set warning $line
    if {![regexp {input ports missing set_input_delay} $line]} {
      lappend complaints $line
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [regexp {missing set_input_delay} $warning]
            && $name ni $asynchronous} {
    lappend complaints "$warning $name"
  }
}
verdict [expr {![llength $complaints]}] "check_setup clean apart from the asynchronous resets" \
  [join [lrange $complaints 0 9] "\n"]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::teeStringEnd]
verdict [expr {![regexp {unconstrained endpoints} $report]}] "no unconstrained endpoint"

puts "CONSTRAINT CHECK $mode [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
