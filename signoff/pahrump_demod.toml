include = "signoff/pahrump_demod.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/pahrump_demod/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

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
