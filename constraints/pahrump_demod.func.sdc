# Functional mode: core_clk at 120 MHz, ring_clk at 25 MHz
set sdc_mode func
source [file join [file dirname [info script]] pahrump_demod.sdc]
