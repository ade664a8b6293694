# Sign-off configuration of the flat block langen_ffs
include = ["signoff/langen_ffs.limits.toml", "signoff/langen_ffs.power.toml"]
design = "design.json"

# About 146,000 cells after layout: the tools get three times their time.
patience = 3

[files]
synth = "build/flow/synth/langen_ffs.v"
def = "build/backend/final.def"
gds = "build/backend/handoff/langen_ffs.gds"

# The kit's model ORs each write into the old word; ours replaces it.
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = "constraints/langen_ffs.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/langen_ffs.shift.sdc"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL ties scan_out low"

# Crossings between clk and ring_clk, and the reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
reason = "outside reset pins; each reaches only its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.cfg_req"]
to = ["u_ring.u_sync_req.meta"]
reason = "configuration request, a level held until the acknowledge, into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack"]
to = ["u_seq.u_sync_ack.meta"]
reason = "configuration acknowledge, a level held until the request falls, into clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.copy_*"]
gated_by = ["u_seq.u_sync_ack.q"]
reason = "frozen configuration copy, loaded before the acknowledge rises and held until the request falls; the core takes it only with the synchronized acknowledge high"

[[crossing]]
scheme = "qualified"
from = ["u_seq.status_*"]
gated_by = ["u_ring.u_sync_req.q"]
reason = "core status snapshot, loaded as the request rises and held until the next exchange; the ring takes it only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ring.rst_copy_n"]
to = ["u_sync_ring_up.meta"]
reason = "the ring's synchronized reset, a level, into clk so that the core restarts the exchange after a ring reset alone"

# The IR feed points are generated from the final DEF; the committed copy
# must match the layout.
[[rebuilt]]
committed = "signoff/langen_ffs.power.toml"
built = "build/backend/power_sources.toml"

# The pin table in the integration notes is generated from the final DEF
[[rebuilt]]
committed = "doc/pins.rst"
built = "build/backend/handoff/langen_ffs.pins.rst"
