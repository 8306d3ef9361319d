include = ["signoff/ote_c0.limits.toml", "signoff/ote_power.toml"]
design = "design.json"
# About 85,000 placed instances: every tool gets four times its usual time.
patience = 4

# The logic is B0's, so equivalence compares C0's final netlist with B0's synthesis.
[files]
synth = "build/ote/synth/ote.v"
odb = "build/ote_c0/final/ote.odb"
gds = "build/ote_c0/final/ote.gds"

# MODES
# C0's SDCs are written by flow/c0.mk from B0's, with the hold uncertainty and the transition
# limit changed and nothing else.
[[mode]]
name = "func"
sdc = ["build/ote_c0/constraints/ote_c0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/ote_c0/constraints/ote_c0_shift.sdc"]

# ROUTING
# Signals stay on M2 to M7, and M8 and M9 carry only the power mesh.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and scan_en only opens the clock gates and selects the scan inputs"

# POWER
# The grid is B0's, so the feed points in signoff/ote_power.toml serve C0 unchanged.

# ALLOWED STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike and IDLE and BUSY are both ignored, so only htrans[1] is decoded"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
to = ["u_core_reset_sync.*", "u_fab_reset_sync.*"]
reason = "each reset pin enters its domain through ote_reset_sync, which asserts at once and releases two edges after the pin"

# The raw core reset also closes ing_ready, cpl_ready and peer_link_up at its edge, so the
# registers that accept a transfer at those ports see it too. The synchronized reset asserts
# at the same moment and clears them at the next edge, and a register read of peer_link_up
# while the core is in reset ends in ERROR.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_engine.u_ingress.held", "u_engine.u_ingress.ready_q", "u_engine.u_ingress.write_slot",
      "u_engine.u_ingress.g_slot[*].u_gate.u_icg",
      "u_engine.u_tracker.avoid", "u_engine.u_tracker.cpl_discard", "u_engine.u_tracker.cpl_held",
      "u_engine.u_tracker.cpl_ready_q", "u_engine.u_tracker.cpl_write_slot",
      "u_engine.u_tracker.g_cpl_slot[*].u_gate.u_icg", "u_engine.u_tracker.k0_status_bad",
      "u_engine.u_tracker.k0_tag", "u_engine.u_tracker.k0_tag_fits", "u_regs.reg_rdata"]
reason = "port gating by the asynchronously asserted core reset, cleared by the synchronized reset at the next edge"

# The AHB slave's record of an address phase taken in the two edges of the reset hold clears
# with the pin. The bus selects the block only while fab_rst_n is high, so at an edge close to
# the pin's release no address phase is sampled and the flop's input is low.
[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_ahb_slave.held"]
reason = "cleared at the assertion of fab_rst_n; its input is low at any edge near the release, because the block is selected only while fab_rst_n is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fab.bridge_req", "u_bridge_core.bridge_ack", "u_bridge_core.bridge_ready", "u_regs.irq"]
reason = "register bridge request, acknowledge and core-ready flag, and the interrupt, each through a two-flop ote_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.acc_addr", "u_ahb_slave.acc_write", "u_bridge_fab.bridge_wdata"]
reason = "held from before bridge_req rises until the acknowledge returns, and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata"]
reason = "held until the acknowledge, and captured on the synchronized acknowledge"

# FROZEN
# The late change may size and buffer, reroute the nets it changes, and refill the rows.
# Netlist, placement and base layers are not kept, since added buffers, legalized cells and
# new fill change them. M8, V8 and M9 hold only the power mesh, which no repair touches.
[frozen]
start = "build/ote/final/ote.odb"
keep = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "C0 is an ECO on B0's final database: the tree stays frozen, the logic stays that of the frozen RTL, and the block keeps B0's ports, pin shapes, pin order, outline and power mesh, so that it drops into B0's place in the chip"

# CHANGE BUDGET
# At most 5% of B0's instances may be added or resized, and sign-off counts a flavour swap as
# a resize. B0's count is that of its final database, cells and macros without taps and fill,
# as finishing prints it. make signoff passes it as -D b0_instances=N. Left at 0, the goal
# cannot be computed and fails.
[vars]
b0_instances = "0"

[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_resized) / $b0_instances"
max = 5.0
