# Deliberate test bug: a decap laid over a flop of the dither register, whose
# pins carry routed via landings. eco/dither_reset/decap_check.tcl must fail.
#
# Run with: DB=<database> OUT=<database> openroad -no_init -exit tests/faults/decap_beside_metal1.tcl

read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_diffrot/dither8*} [$inst getName]]} {
    set flop $inst
    break
  }
}
set decap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_decap_8] fault_decap]
$decap setOrient [$flop getOrient]
$decap setLocation {*}[$flop getLocation]
$decap setPlacementStatus PLACED
write_db $::env(OUT)
