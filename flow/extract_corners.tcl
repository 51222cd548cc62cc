# Extracted parasitics of a routed database at the slow and fast corners
#
# Run with: openroad -no_init -exit flow/extract_corners.tcl, with
# EXTRACT_DB (the database) and EXTRACT_PREFIX (the SPEF path without
# _slow.spef or _fast.spef) set. Extraction drops the router's patches from
# the database it runs on, so it runs here, in a session of its own.

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file /opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules

# The kit's rules describe nominal wires. The slow corner takes them 12%
# higher and the fast corner 12% lower, the spread that sign-off applies.
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_PREFIX)_slow.spef
set back [expr {0.88 / 1.12}]
adjust_rc -res_factor $back -cc_factor $back -gndc_factor $back
write_spef $::env(EXTRACT_PREFIX)_fast.spef
