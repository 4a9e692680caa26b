# Inhambane-DDM sign-off configuration

include = "signoff/ddm.limits.toml"
design = "design.json"

[vars]
# database to judge: 6_final for sign-off, 3_place for early crossing drafts
stage = "6_final"

[files]
synth = "build/ddm/results/ihp-sg13g2/ddm/base/1_2_yosys.v"
odb = "build/ddm/results/ihp-sg13g2/ddm/base/$stage.odb"
gds = "build/ddm/results/ihp-sg13g2/ddm/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ddm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddm_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin after the floorplan and stitches eight chains onto the RTL's scan ports after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through ddm_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester holds both resets static while it shifts"

# Level synchronizers, pclk into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_request", "u_apb.status_request", "u_apb.list_read_request",
        "u_apb.frame_ack", "u_apb.retired_ack", "u_apb.apb_ready"]
reason = "request and acknowledge levels of the APB handshakes, each through a two-stage ddm_sync"

# Level synchronizers, clk into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_busy", "u_apb.commit_ack", "u_apb.status_ack", "u_apb.list_read_ack",
        "u_apb.frame_request", "u_apb.retired_request", "u_apb.core_ready"]
reason = "request and acknowledge levels of the core handshakes, each through a two-stage ddm_sync"
