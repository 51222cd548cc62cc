# Pahrump-DEMOD constraints for every mode
#
# A mode file sets sdc_mode to func or shift and sources this one. Without it
# the flow mode applies: functional clocks with scan_mode and scan_en left free,
# so that placement and repair see shift paths as well as functional ones.

if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {flow func shift}} {
  error "unknown constraint mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set core_setup_uncertainty 1.2
} else {
  set core_period 8.333
  set core_setup_uncertainty 0.25
}
set ring_period 40.0
set ring_setup_uncertainty 1.2

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# In functional mode the clock gates follow their enables, the reset
# synchronizers drive the registers and the scan muxes select D.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
# In shift mode every clock gate is open, the reset ports drive the registers
# directly and every scan flop takes SI.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ADC back end, west
set adc_inputs [get_ports {adc_data[*] adc_valid adc_trigger}]
set_input_delay {*}$core_outside -max 3.75 $adc_inputs
set_input_delay {*}$core_outside -min 0.0 $adc_inputs

# Output stream, east
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 3.3 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# Configuration ring, south
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# Scan ports, south, at half of their own clock's period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {$ring_period / 2}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# scan_en and scan_mode reach registers of both clocks. They are timed from
# core_clk alone, and the crossing bound below covers their paths to ring_clk
# registers, because a ring_clk delay on them would also count against the
# shorter core_clk bound.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $scan_controls
set_input_delay {*}$core_outside -min 0.0 $scan_controls

# Clock crossings
# core_clk and ring_clk come from unrelated sources. Only synchronized
# handshakes and the configuration and status words that they qualify cross,
# so each crossing is bounded by one period of the capturing clock to keep the
# qualified words settled before the synchronized request or acknowledge
# arrives. Hold between unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $ring_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# core_rst_n and ring_rst_n assert asynchronously and release through a
# two-stage synchronizer of their own clock, and in scan mode they drive the
# registers directly. Bounding them at one period of their clock keeps the
# release within one cycle at every register that they reach. They have no
# hold relation to either clock.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]
