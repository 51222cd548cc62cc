# Release 1.2: the patched RTL and bench of 1.1, implemented again for lower
# power in 1.1's die and core (flow/power)
include = "signoff/pahrump_demod.limits.toml"
design = "eco/dither_reset/design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/pahrump_demod/power_eco"
final = "6_final"

# 1.2 is synthesized from the same patched RTL with 1.1's settings, so its
# own netlist (power/1_2_yosys.v) is the same as 1.1's, and both releases are
# proved against 1.1's netlist.
[files]
synth = "build/flow/results/ihp-sg13g2/pahrump_demod/dither/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# The chip keeps 1.1's outline, pins and their order. Everything inside is
# placed and routed again.
[frozen]
start = "build/flow/results/ihp-sg13g2/pahrump_demod/dither/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Standard-cell power at least 10% below 1.1's
# 1.1 (run 08): power_mw 52.229, macro_power_mw 6.014, so 46.215 mW in
# standard cells, and 0.9 x 46.215 = 41.593 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 41.593

# The clock network, where the plan takes the power from, at most 0.7 times
# 1.1's 18.745 mW (run 08)
[[goal]]
figure = "clock_power_mw"
max = 13.1

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pahrump_demod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pahrump_demod.shift.sdc"]

[power]
workload = "test=workload"
# Feed points where an assumed chip TopMetal2 grid, horizontal straps every
# 300 um from y = 150 um, crosses the block's TopMetal1 supply straps
sources.VDD = [
  ["TopMetal1", 39.12, 150.0], ["TopMetal1", 114.72, 150.0], ["TopMetal1", 190.32, 150.0], ["TopMetal1", 265.92, 150.0], ["TopMetal1", 341.52, 150.0], ["TopMetal1", 417.12, 150.0], ["TopMetal1", 492.72, 150.0], ["TopMetal1", 568.32, 150.0], ["TopMetal1", 643.92, 150.0], ["TopMetal1", 719.52, 150.0], ["TopMetal1", 795.12, 150.0], ["TopMetal1", 870.72, 150.0], ["TopMetal1", 946.32, 150.0], ["TopMetal1", 1021.92, 150.0], ["TopMetal1", 1097.52, 150.0], ["TopMetal1", 1173.12, 150.0], ["TopMetal1", 1248.72, 150.0], ["TopMetal1", 1324.32, 150.0], ["TopMetal1", 1399.92, 150.0], ["TopMetal1", 1475.52, 150.0], ["TopMetal1", 1551.12, 150.0], ["TopMetal1", 1626.72, 150.0], ["TopMetal1", 1702.32, 150.0], ["TopMetal1", 1777.92, 150.0], ["TopMetal1", 1853.52, 150.0], ["TopMetal1", 1929.12, 150.0], ["TopMetal1", 2004.72, 150.0], ["TopMetal1", 2080.32, 150.0],
  ["TopMetal1", 39.12, 450.0], ["TopMetal1", 114.72, 450.0], ["TopMetal1", 190.32, 450.0], ["TopMetal1", 265.92, 450.0], ["TopMetal1", 341.52, 450.0], ["TopMetal1", 417.12, 450.0], ["TopMetal1", 492.72, 450.0], ["TopMetal1", 568.32, 450.0], ["TopMetal1", 643.92, 450.0], ["TopMetal1", 719.52, 450.0], ["TopMetal1", 795.12, 450.0], ["TopMetal1", 870.72, 450.0], ["TopMetal1", 946.32, 450.0], ["TopMetal1", 1021.92, 450.0], ["TopMetal1", 1097.52, 450.0], ["TopMetal1", 1173.12, 450.0], ["TopMetal1", 1248.72, 450.0], ["TopMetal1", 1324.32, 450.0], ["TopMetal1", 1399.92, 450.0], ["TopMetal1", 1475.52, 450.0], ["TopMetal1", 1551.12, 450.0], ["TopMetal1", 1626.72, 450.0], ["TopMetal1", 1702.32, 450.0], ["TopMetal1", 1777.92, 450.0], ["TopMetal1", 1853.52, 450.0], ["TopMetal1", 1929.12, 450.0], ["TopMetal1", 2004.72, 450.0], ["TopMetal1", 2080.32, 450.0],
  ["TopMetal1", 39.12, 750.0], ["TopMetal1", 114.72, 750.0], ["TopMetal1", 190.32, 750.0], ["TopMetal1", 265.92, 750.0], ["TopMetal1", 341.52, 750.0], ["TopMetal1", 417.12, 750.0], ["TopMetal1", 492.72, 750.0], ["TopMetal1", 568.32, 750.0], ["TopMetal1", 643.92, 750.0], ["TopMetal1", 719.52, 750.0], ["TopMetal1", 795.12, 750.0], ["TopMetal1", 870.72, 750.0], ["TopMetal1", 946.32, 750.0], ["TopMetal1", 1021.92, 750.0], ["TopMetal1", 1097.52, 750.0], ["TopMetal1", 1173.12, 750.0], ["TopMetal1", 1248.72, 750.0], ["TopMetal1", 1324.32, 750.0], ["TopMetal1", 1399.92, 750.0], ["TopMetal1", 1475.52, 750.0], ["TopMetal1", 1551.12, 750.0], ["TopMetal1", 1626.72, 750.0], ["TopMetal1", 1702.32, 750.0], ["TopMetal1", 1777.92, 750.0], ["TopMetal1", 1853.52, 750.0], ["TopMetal1", 1929.12, 750.0], ["TopMetal1", 2004.72, 750.0], ["TopMetal1", 2080.32, 750.0],
  ["TopMetal1", 39.12, 1050.0], ["TopMetal1", 114.72, 1050.0], ["TopMetal1", 190.32, 1050.0], ["TopMetal1", 265.92, 1050.0], ["TopMetal1", 341.52, 1050.0], ["TopMetal1", 417.12, 1050.0], ["TopMetal1", 492.72, 1050.0], ["TopMetal1", 568.32, 1050.0], ["TopMetal1", 643.92, 1050.0], ["TopMetal1", 719.52, 1050.0], ["TopMetal1", 795.12, 1050.0], ["TopMetal1", 870.72, 1050.0], ["TopMetal1", 946.32, 1050.0], ["TopMetal1", 1021.92, 1050.0], ["TopMetal1", 1097.52, 1050.0], ["TopMetal1", 1173.12, 1050.0], ["TopMetal1", 1248.72, 1050.0], ["TopMetal1", 1324.32, 1050.0], ["TopMetal1", 1399.92, 1050.0], ["TopMetal1", 1475.52, 1050.0], ["TopMetal1", 1551.12, 1050.0], ["TopMetal1", 1626.72, 1050.0], ["TopMetal1", 1702.32, 1050.0], ["TopMetal1", 1777.92, 1050.0], ["TopMetal1", 1853.52, 1050.0], ["TopMetal1", 1929.12, 1050.0], ["TopMetal1", 2004.72, 1050.0], ["TopMetal1", 2080.32, 1050.0],
]
sources.VSS = [
  ["TopMetal1", 25.12, 150.0], ["TopMetal1", 100.72, 150.0], ["TopMetal1", 176.32, 150.0], ["TopMetal1", 251.92, 150.0], ["TopMetal1", 327.52, 150.0], ["TopMetal1", 403.12, 150.0], ["TopMetal1", 478.72, 150.0], ["TopMetal1", 554.32, 150.0], ["TopMetal1", 629.92, 150.0], ["TopMetal1", 705.52, 150.0], ["TopMetal1", 781.12, 150.0], ["TopMetal1", 856.72, 150.0], ["TopMetal1", 932.32, 150.0], ["TopMetal1", 1007.92, 150.0], ["TopMetal1", 1083.52, 150.0], ["TopMetal1", 1159.12, 150.0], ["TopMetal1", 1234.72, 150.0], ["TopMetal1", 1310.32, 150.0], ["TopMetal1", 1385.92, 150.0], ["TopMetal1", 1461.52, 150.0], ["TopMetal1", 1537.12, 150.0], ["TopMetal1", 1612.72, 150.0], ["TopMetal1", 1688.32, 150.0], ["TopMetal1", 1763.92, 150.0], ["TopMetal1", 1839.52, 150.0], ["TopMetal1", 1915.12, 150.0], ["TopMetal1", 1990.72, 150.0], ["TopMetal1", 2066.32, 150.0],
  ["TopMetal1", 25.12, 450.0], ["TopMetal1", 100.72, 450.0], ["TopMetal1", 176.32, 450.0], ["TopMetal1", 251.92, 450.0], ["TopMetal1", 327.52, 450.0], ["TopMetal1", 403.12, 450.0], ["TopMetal1", 478.72, 450.0], ["TopMetal1", 554.32, 450.0], ["TopMetal1", 629.92, 450.0], ["TopMetal1", 705.52, 450.0], ["TopMetal1", 781.12, 450.0], ["TopMetal1", 856.72, 450.0], ["TopMetal1", 932.32, 450.0], ["TopMetal1", 1007.92, 450.0], ["TopMetal1", 1083.52, 450.0], ["TopMetal1", 1159.12, 450.0], ["TopMetal1", 1234.72, 450.0], ["TopMetal1", 1310.32, 450.0], ["TopMetal1", 1385.92, 450.0], ["TopMetal1", 1461.52, 450.0], ["TopMetal1", 1537.12, 450.0], ["TopMetal1", 1612.72, 450.0], ["TopMetal1", 1688.32, 450.0], ["TopMetal1", 1763.92, 450.0], ["TopMetal1", 1839.52, 450.0], ["TopMetal1", 1915.12, 450.0], ["TopMetal1", 1990.72, 450.0], ["TopMetal1", 2066.32, 450.0],
  ["TopMetal1", 25.12, 750.0], ["TopMetal1", 100.72, 750.0], ["TopMetal1", 176.32, 750.0], ["TopMetal1", 251.92, 750.0], ["TopMetal1", 327.52, 750.0], ["TopMetal1", 403.12, 750.0], ["TopMetal1", 478.72, 750.0], ["TopMetal1", 554.32, 750.0], ["TopMetal1", 629.92, 750.0], ["TopMetal1", 705.52, 750.0], ["TopMetal1", 781.12, 750.0], ["TopMetal1", 856.72, 750.0], ["TopMetal1", 932.32, 750.0], ["TopMetal1", 1007.92, 750.0], ["TopMetal1", 1083.52, 750.0], ["TopMetal1", 1159.12, 750.0], ["TopMetal1", 1234.72, 750.0], ["TopMetal1", 1310.32, 750.0], ["TopMetal1", 1385.92, 750.0], ["TopMetal1", 1461.52, 750.0], ["TopMetal1", 1537.12, 750.0], ["TopMetal1", 1612.72, 750.0], ["TopMetal1", 1688.32, 750.0], ["TopMetal1", 1763.92, 750.0], ["TopMetal1", 1839.52, 750.0], ["TopMetal1", 1915.12, 750.0], ["TopMetal1", 1990.72, 750.0], ["TopMetal1", 2066.32, 750.0],
  ["TopMetal1", 25.12, 1050.0], ["TopMetal1", 100.72, 1050.0], ["TopMetal1", 176.32, 1050.0], ["TopMetal1", 251.92, 1050.0], ["TopMetal1", 327.52, 1050.0], ["TopMetal1", 403.12, 1050.0], ["TopMetal1", 478.72, 1050.0], ["TopMetal1", 554.32, 1050.0], ["TopMetal1", 629.92, 1050.0], ["TopMetal1", 705.52, 1050.0], ["TopMetal1", 781.12, 1050.0], ["TopMetal1", 856.72, 1050.0], ["TopMetal1", 932.32, 1050.0], ["TopMetal1", 1007.92, 1050.0], ["TopMetal1", 1083.52, 1050.0], ["TopMetal1", 1159.12, 1050.0], ["TopMetal1", 1234.72, 1050.0], ["TopMetal1", 1310.32, 1050.0], ["TopMetal1", 1385.92, 1050.0], ["TopMetal1", 1461.52, 1050.0], ["TopMetal1", 1537.12, 1050.0], ["TopMetal1", 1612.72, 1050.0], ["TopMetal1", 1688.32, 1050.0], ["TopMetal1", 1763.92, 1050.0], ["TopMetal1", 1839.52, 1050.0], ["TopMetal1", 1915.12, 1050.0], ["TopMetal1", 1990.72, 1050.0], ["TopMetal1", 2066.32, 1050.0],
]

# Scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.config_ack", "u_ctrl.status_req", "u_ring.config_req", "u_ring.status_ack"]
reason = "request and acknowledge of the four-phase configuration and status handshakes, each through demod_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.q", "u_core_reset.stage1"]
modes = ["func"]
reason = "asynchronous core reset, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.q", "u_ring_reset.stage1"]
modes = ["func"]
reason = "asynchronous ring reset, released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset ports drive the registers through the bypass and stay deasserted while the chains shift"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_hold"]
to = ["u_ring.status_mirror"]
reason = "status snapshot, loaded only while the core's request is low and copied by the ring only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
reason = "configuration holding register, written only while no update is pending and read by the core only at a trigger accepted with its synchronized request high"

# Faults for the project's own checks
[[fault]]
name = "dither_reset_bit"
patch = "tests/faults/dither_reset_bit.patch"
build = "make eco-dither-rtl"
fails = "bench"

[[fault]]
name = "model_p_wraps"
patch = "tests/faults/model_p_wrap.patch"
command = "python3 model/test_model.py"
says = "FAIL p_saturation"

[[fault]]
name = "floorplan_routes_on_topmetal2"
patch = "tests/faults/floorplan_top_layer.patch"
command = "FLOW_RESULTS=build/flow/results/ihp-sg13g2/pahrump_demod/power FLOW_DATABASE=../power_eco/6_final.odb openroad -python -no_init -exit flow/check_floorplan.py"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/power/2_floorplan.odb", "build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/scan/scan_shift.py build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v --cut-link 3 --write build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v"
command = "python3 tests/scan/scan_shift.py build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v"
says = "scan shift: FAIL"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v", "build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb"]

[[fault]]
name = "flops_ungated"
build = "DB=build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb OUT=build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb openroad -no_init -exit checks/ungate_flops.tcl"
command = "DB=build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb openroad -no_init -exit checks/gated_flops.tcl"
says = "gated flops: FAIL"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb"]

[[fault]]
name = "topmetal2_straps"
build = "/opt/eda/bin/python3 checks/topmetal2.py build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.gds --write-fault build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.gds"
command = "/opt/eda/bin/python3 checks/topmetal2.py build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.gds"
says = "places under 5.0 um"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.gds"]

[[fault]]
name = "clock_gates_open"
build = "python3 checks/power_ratios.py --netlist build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v --open-gates --write build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v"
command = "python3 checks/power_ratios.py --db build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb --netlist build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v --spef build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.spef --bench build/eco/dither_reset/tb/pahrump_demod_tb.sv"
says = "idle power is"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v", "build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb", "build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.spef", "build/eco/dither_reset/tb/pahrump_demod_tb.sv"]

[[fault]]
name = "tvalid_unreset"
build = "python3 checks/reset_x.py --netlist build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v --unreset m_axis_tvalid --write build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v"
command = "python3 checks/reset_x.py --netlist build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v"
says = "m_axis_tvalid unknown in"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.v"]

[[fault]]
name = "fast_view_from_slow"
build = "cp build/views_power/pahrump_demod_slow.lib build/views_power/pahrump_demod_fast.lib"
command = "/opt/eda/bin/python3 checks/views.py build/views_power"
says = "fast view is not faster"
needs = ["build/views_power/pahrump_demod.lef", "build/views_power/pahrump_demod.gds", "build/views_power/pahrump_demod.v", "build/views_power/pahrump_demod_slow.lib", "build/views_power/pahrump_demod_fast.lib", "build/views_power/pahrump_demod_slow.spef", "build/views_power/pahrump_demod_fast.spef", "build/views_power/pahrump_demod.func.sdc", "build/views_power/pahrump_demod.shift.sdc"]

[[fault]]
name = "views_sdc_copied"
build = "cp constraints/pahrump_demod.func.sdc build/views_power/pahrump_demod.func.sdc"
command = "/opt/eda/bin/python3 checks/views.py build/views_power"
says = "does not stand alone"
needs = ["build/views_power/pahrump_demod.lef", "build/views_power/pahrump_demod.gds", "build/views_power/pahrump_demod.v", "build/views_power/pahrump_demod_slow.lib", "build/views_power/pahrump_demod_fast.lib", "build/views_power/pahrump_demod_slow.spef", "build/views_power/pahrump_demod_fast.spef", "build/views_power/pahrump_demod.func.sdc", "build/views_power/pahrump_demod.shift.sdc"]

[[fault]]
name = "pin_order_edited"
build = "sed -i 's/Metal3/Metal4/' doc/pin_order.rst"
command = "/opt/eda/bin/python3 checks/views.py build/views_power"
says = "differs from the LEF"
needs = ["build/views_power/pahrump_demod.lef", "build/views_power/pahrump_demod.gds", "build/views_power/pahrump_demod.v", "build/views_power/pahrump_demod_slow.lib", "build/views_power/pahrump_demod_fast.lib", "build/views_power/pahrump_demod_slow.spef", "build/views_power/pahrump_demod_fast.spef", "build/views_power/pahrump_demod.func.sdc", "build/views_power/pahrump_demod.shift.sdc"]

[[fault]]
name = "decap_cell_unknown"
patch = "tests/faults/decap_capacitance_cell.patch"
command = "python3 flow/decap_capacitance/decap_capacitance.py"
says = "FAIL, no cell sg13g2_decap_5"

[[fault]]
name = "decap_beside_metal1"
build = "DB=build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb OUT=build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb openroad -no_init -exit tests/faults/decap_beside_metal1.tcl"
command = "DECAP_CHECK_DB=build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb openroad -no_init -exit eco/dither_reset/decap_check.tcl"
says = "decaps beside routed Metal1"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb"]

[[fault]]
name = "decap_beside_patch"
build = "DB=build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb OUT=build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb openroad -no_init -exit tests/faults/decap_beside_patch.tcl"
command = "DECAP_CHECK_DB=build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb openroad -no_init -exit eco/dither_reset/decap_check.tcl"
says = "decaps beside routed Metal1"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb"]

# A boundary arc of 1.2 later than 1.1's
[[fault]]
name = "model_arc_later"
build = "python3 checks/model_compare.py build/views_dither build/views_power --write-fault arc"
command = "python3 checks/model_compare.py build/views_dither build/views_power"
says = "m_axis_tvalid rising_edge cell_rise from core_clk worse by"
needs = ["build/views_dither/pahrump_demod.lef", "build/views_dither/pahrump_demod_slow.lib", "build/views_dither/pahrump_demod_fast.lib", "build/views_power/pahrump_demod.lef", "build/views_power/pahrump_demod_slow.lib", "build/views_power/pahrump_demod_fast.lib"]

# A supply strap of 1.2's LEF away from 1.1's place
[[fault]]
name = "supply_strap_moved"
build = "python3 checks/model_compare.py build/views_dither build/views_power --write-fault supply"
command = "python3 checks/model_compare.py build/views_dither build/views_power"
says = "is missing from the candidate"
needs = ["build/views_dither/pahrump_demod.lef", "build/views_dither/pahrump_demod_slow.lib", "build/views_dither/pahrump_demod_fast.lib", "build/views_power/pahrump_demod.lef", "build/views_power/pahrump_demod_slow.lib", "build/views_power/pahrump_demod_fast.lib"]

# The typical model written from the slow corner
[[fault]]
name = "typ_view_from_slow"
build = "sed 's/^library (pahrump_demod_slow)/library (pahrump_demod_typ)/' build/views_power/pahrump_demod_slow.lib > build/views_power/pahrump_demod_typ.lib"
command = "/opt/eda/bin/python3 checks/views.py build/views_power --models typ shift_slow shift_fast --partial-antenna"
says = "typical view is not between the corners"
needs = ["build/views_power/pahrump_demod.lef", "build/views_power/pahrump_demod.gds", "build/views_power/pahrump_demod.v", "build/views_power/pahrump_demod_slow.lib", "build/views_power/pahrump_demod_fast.lib", "build/views_power/pahrump_demod_typ.lib", "build/views_power/pahrump_demod_shift_slow.lib", "build/views_power/pahrump_demod_shift_fast.lib", "build/views_power/pahrump_demod_slow.spef", "build/views_power/pahrump_demod_fast.spef", "build/views_power/pahrump_demod_typ.spef", "build/views_power/pahrump_demod.func.sdc", "build/views_power/pahrump_demod.shift.sdc"]

[[fault]]
name = "shift_view_missing"
build = "rm build/views_power/pahrump_demod_shift_fast.lib"
command = "/opt/eda/bin/python3 checks/views.py build/views_power --models typ shift_slow shift_fast --partial-antenna"
says = "pahrump_demod_shift_fast.lib is missing"
needs = ["build/views_power/pahrump_demod.lef", "build/views_power/pahrump_demod.gds", "build/views_power/pahrump_demod.v", "build/views_power/pahrump_demod_slow.lib", "build/views_power/pahrump_demod_fast.lib", "build/views_power/pahrump_demod_typ.lib", "build/views_power/pahrump_demod_shift_slow.lib", "build/views_power/pahrump_demod_shift_fast.lib", "build/views_power/pahrump_demod_slow.spef", "build/views_power/pahrump_demod_fast.spef", "build/views_power/pahrump_demod_typ.spef", "build/views_power/pahrump_demod.func.sdc", "build/views_power/pahrump_demod.shift.sdc"]

[[fault]]
name = "partial_antenna_dropped"
build = "sed -i '/ANTENNAPARTIAL/d' build/views_power/pahrump_demod.lef"
command = "/opt/eda/bin/python3 checks/views.py build/views_power --models typ shift_slow shift_fast --partial-antenna"
says = "has no partial antenna area in the LEF"
needs = ["build/views_power/pahrump_demod.lef", "build/views_power/pahrump_demod.gds", "build/views_power/pahrump_demod.v", "build/views_power/pahrump_demod_slow.lib", "build/views_power/pahrump_demod_fast.lib", "build/views_power/pahrump_demod_typ.lib", "build/views_power/pahrump_demod_shift_slow.lib", "build/views_power/pahrump_demod_shift_fast.lib", "build/views_power/pahrump_demod_slow.spef", "build/views_power/pahrump_demod_fast.spef", "build/views_power/pahrump_demod_typ.spef", "build/views_power/pahrump_demod.func.sdc", "build/views_power/pahrump_demod.shift.sdc"]

# The project's full-load aim, planted at a tenth
[[fault]]
name = "power_over_aim"
patch = "tests/faults/power_aim.patch"
command = "make check-power-power"
says = "mW is over 5.4 mW"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.odb", "build/flow/results/ihp-sg13g2/pahrump_demod/power_eco/6_final.spef", "build/eco/dither_reset/tb/pahrump_demod_tb.sv"]
