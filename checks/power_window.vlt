`verilator_config
// The bench's own variables stay out of the activity file, because tracing
// them stops release 5.046 with an internal error in V3Localize.
tracing_off -file "*/tb/pahrump_demod_tb.sv"

// Release 5.046 sets a process's activity flag outside any function when the
// process begins with a delay, as the bench's ring clock does, and then stops
// in V3Localize. This happens when enough of the netlist's ring clock nets
// read the bench's ring_clk directly for that process to get a flag of its
// own, as on 1.2's netlist with every gate held open. With the port public,
// the nets read the port instead.
public_flat_rw -module "pahrump_demod" -var "ring_clk"
