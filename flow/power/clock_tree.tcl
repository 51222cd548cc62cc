# core_clk trunk as in 1.0, and the tree arguments of 1.2

source [file join [file dirname [info script]] .. clock_tree.tcl]
