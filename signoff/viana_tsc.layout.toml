# implementation part of the sign-off configuration, included by each configuration; the flow folder is its own

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement"

# resets: asserted and released through tsc_reset_sync; cfg_rst_n also forces the two handshake outputs low
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only its domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins drive each domain's resets directly while the chains shift"

# config handshake: request, acknowledge and the two reset flags through tsc_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_request", "u_cfg_cdc.u_config_sync.q[0]"]
to = ["u_cfg_cdc.u_core_sync.first"]
reason = "request line and config-side reset flag of the four-phase handshake, into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.acknowledge", "u_cfg_cdc.reset_flag"]
to = ["u_cfg_cdc.u_config_sync.first"]
reason = "acknowledge line and core reset flag of the four-phase handshake, into the config side"

# command and response words, held stable while the other side takes them
[[crossing]]
scheme = "qualified"
from = ["u_cfg_stream.send_op", "u_cfg_stream.send_address", "u_cfg_stream.send_data"]
gated_by = ["u_cfg_cdc.u_core_sync.q"]
reason = "command word, held by the config side from its request until the next header, which a config reset does not change and which comes at least two cfg_clk cycles after the request line falls, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.request_data", "u_cfg_cdc.receive_status"]
gated_by = ["u_cfg_cdc.u_config_sync.q"]
reason = "response word, held by the core from acknowledge until the request falls and taken by the config side on the synchronized acknowledge; a core reset that changes it while it is taken turns the response into ABORTED"
