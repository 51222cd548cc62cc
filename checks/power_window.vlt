`verilator_config
// The bench's own variables stay out of the activity file, because tracing
// them stops release 5.046 with an internal error in V3Localize.
tracing_off -file "*/tb/pahrump_demod_tb.sv"
