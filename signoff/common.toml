# Pauraque-SDVMux: the sign-off settings that both builds share, sdvmux (24 channels) and its
# derivative sdvmux32 (32 channels). Each build's configuration includes this file beside its limits.

# The routed block has 90,000 cells and eleven macros, so every tool gets twice its usual time.
patience = 2

# The four scan clocks come from one tester at fixed offsets, so paths between them are timed, not crossings.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# TEST MODE PORTS
# In shift and capture the tester drives and strobes every port at 40% of the scan period, as it does the test pins.
[[timing.port]]
name = ["ingress*", "egress*", "session_*", "ring_in_*", "ring_out_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
input_pct = [0.0, 40.0]

# MACROS
# Eleven instances: four PID maps and the program list, the state and counter memories, four egress buffers.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops swap in after the floorplan and the chains, with their lockup latches, are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["session_command[0]", "session_command[1]", "session_command[2]", "session_command[3]", "session_command[4]", "session_command[5]", "session_command[6]", "session_command[7]", "session_command[8]"]
reason = "the nine low bits of a session command are reserved, written as 0 and ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between stagger groups and clock domains on the scan chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and the tester drives both resets in step with the scan clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_config_registers.access_acknowledge"]
reason = "the register ring's request and the core's acknowledge are levels of a four-phase handshake, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data"]
reason = "the access fields have no reset and change only when a frame is accepted while the request is low, so a ring reset cannot move them while the core takes them behind its synchronized request; after a ring reset the next frame takes at least eight ring cycles, longer than the core needs to see the request fall"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.access_read_data", "u_config_registers.access_error"]
reason = "the result has no reset and changes only at the core's next access, which follows a new request that the ring node raises only after it has seen the acknowledge fall, so a core reset cannot move it while the ring node takes it behind its synchronized acknowledge"

[decks]
# Over 10,000 cells the kit's extra rules are left out, as at a release; the main rules all run.
extra_rules = false
