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
