include = "signoff/pahrump_demod.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/pahrump_demod/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pahrump_demod/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pahrump_demod/base/6_final.gds"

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

# Scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Faults for the project's own checks
[[fault]]
name = "model_p_wraps"
patch = "tests/faults/model_p_wrap.patch"
command = "python3 model/test_model.py"
says = "FAIL p_saturation"

[[fault]]
name = "floorplan_routes_on_topmetal2"
patch = "tests/faults/floorplan_top_layer.patch"
command = "openroad -python -no_init -exit flow/check_floorplan.py"
says = "FLOORPLAN CHECK FAIL"
needs = ["build/flow/results/ihp-sg13g2/pahrump_demod/base/3_3_place_gp.odb"]
