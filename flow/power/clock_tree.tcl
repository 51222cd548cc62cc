# Clock gates beside their registers, the core_clk trunk of 1.0, and the
# tree arguments of 1.2

source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] .. clock_tree.tcl]

# Tree arguments
# The tree builder uses the root buffer for every branch and leaf of the
# H-trees below the gates, which in 1.0 made 1,106 sg13g2_buf_16 (15.9 mW of
# 59.6 at full load). A branch drives at most a few hundred um and eight
# loads, which sg13g2_buf_8 does within the clock slew limit. The builder
# takes the sink buffer only where it clusters registers directly below the
# root, so sg13g2_buf_4 ends up only in the ungated register tree. The other
# arguments are 1.0's.
set ::env(CTS_ARGS) [list \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 6 \
  -macro_clustering_max_diameter 200 \
  -distance_between_buffers 300 \
  -repair_clock_nets]
