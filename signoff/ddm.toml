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

# Decks
# Leave out the kit's extra DRC rules, as a release does at this size: on the 5.6 mm2 routed block they ran for over
# 1.5 hours on their own (runs/15). The main rules run in full.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ddm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ddm_capture.sdc"]

# Limits of the capture mode
# The locked limits give the functional and the shift mode. Capture runs from the same tester clock as shift, so its
# clocks and ports get the shift mode's limits: 40 ns periods, the same uncertainties, every port at 40% of the period.
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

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
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester holds both resets static while it shifts and captures"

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

# Held words, each captured with an enable that follows from a listed synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_apb.host_enable", "u_apb.host_mag_shift", "u_apb.host_threshold", "u_apb.host_tx_off", "u_apb.host_guard_off"]
to = ["u_apb.cfg_enable", "u_apb.cfg_mag_shift", "u_apb.cfg_threshold", "u_apb.cfg_tx_off", "u_apb.cfg_guard_off"]
reason = "configuration registers, which cannot change while a commit is pending, copied into the core when the synchronized commit request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.host_list_seq"]
to = ["u_apb.list_seq"]
reason = "list sequence held by the host side while the list-read request is high, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_enable", "u_apb.snapshot_frame_count", "u_apb.snapshot_frame_number", "u_apb.snapshot_frame_start", "u_apb.snapshot_gate_index", "u_apb.snapshot_retired", "u_apb.snapshot_staged", "u_apb.snapshot_stray", "u_apb.snapshot_write_seq"]
to = ["u_apb.prdata"]
reason = "status snapshot, held by the core while the status acknowledge is high, read by the APB side on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.list_result_data", "u_apb.list_result_overwritten", "u_apb.list_result_held"]
to = ["u_apb.list_high", "u_apb.prdata", "u_apb.irq_status", "u_apb.host_list_seq", "u_apb.pslverr"]
reason = "list-read result, held by the core while the list-read acknowledge is high, taken by the APB side on the synchronized acknowledge"

# Cells that the checks would otherwise refuse
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch that the flow adds where scan chain 0 passes from pclk to clk flip-flops"

[[allow]]
what = "unread_input"
names = ["pwdata[23]", "pwdata[31]"]
reason = "no register has a field at these write-data bits (TX_OFFSET uses 7 bits of each byte)"
