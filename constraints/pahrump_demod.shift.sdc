# Scan shift mode: both clocks at 25 MHz
set sdc_mode shift
source [file join [file dirname [info script]] pahrump_demod.sdc]
